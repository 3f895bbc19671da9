#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Gate-level scan shift simulation of the netlist
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOP = "bwe"
CHAINS = 8
CORE_CHAINS = 6
MARGIN_CYCLES = 32
HISTORY = 16384

TESTBENCH = os.path.join(REPOSITORY, "tb", "scan_shift_tb.sv")
ICG_MODEL = os.path.join(REPOSITORY, "tb", "scan_shift_cells.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "macros", "*.sv")))

LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

ICG_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_(R|L|SL)$")
SCAN_CELL = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")

# Direction and width of every port the testbench connects
PORTS = {
    "core_clk":       ("input",  1),
    "core_rst_n":     ("input",  1),
    "fabric_clk":     ("input",  1),
    "fabric_rst_n":   ("input",  1),
    "band_valid":     ("input",  1),
    "band_ready":     ("output", 1),
    "band_data":      ("input",  128),
    "pix_line_req":   ("input",  1),
    "pix_line_ready": ("output", 1),
    "pix_valid":      ("output", 1),
    "pix_ready":      ("input",  1),
    "pix_data":       ("output", 128),
    "pix_last":       ("output", 1),
    "ahb_hsel":       ("input",  1),
    "ahb_haddr":      ("input",  12),
    "ahb_htrans":     ("input",  2),
    "ahb_hwrite":     ("input",  1),
    "ahb_hsize":      ("input",  3),
    "ahb_hwdata":     ("input",  32),
    "ahb_hready":     ("input",  1),
    "ahb_hrdata":     ("output", 32),
    "ahb_hreadyout":  ("output", 1),
    "ahb_hresp":      ("output", 1),
    "scan_en":        ("input",  1),
    "scan_mode":      ("input",  1),
    "scan_in":        ("input",  CHAINS),
    "scan_out":       ("output", CHAINS),
}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"chain list {path} not found")
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["chain", "domain", "index", "flop"]:
        raise Failure(f"{path}: header must be chain, domain, index, flop (tab separated)")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        chain, domain, index, flop = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if chain >= CHAINS:
            raise Failure(f"{path}:{number}: chain {chain} out of range")
        expected_domain = "core_clk" if chain < CORE_CHAINS else "fabric_clk"
        if domain != expected_domain:
            raise Failure(f"{path}:{number}: chain {chain} is in {domain}, expected {expected_domain}")
        chains.setdefault(chain, {})
        if index in chains[chain]:
            raise Failure(f"{path}:{number}: chain {chain} index {index} given twice")
        chains[chain][index] = flop

    ordered = []
    for chain in range(CHAINS):
        if chain not in chains:
            raise Failure(f"{path}: chain {chain} missing")
        indices = sorted(chains[chain])
        if indices != list(range(len(indices))):
            raise Failure(f"{path}: chain {chain} indices are not 0..{len(indices) - 1}")
        if len(indices) >= HISTORY:
            raise Failure(f"{path}: chain {chain} has {len(indices)} flops, above {HISTORY - 1}")
        ordered.append([chains[chain][index] for index in indices])
    return ordered


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

STATEMENT_SLOW = re.compile(r"(?:\\\S*\s|[^;\\])*;", re.S)
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*((?:\\\S+\s+|[^()\\\s]+|\s+)*?)\s*\)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);\s*$", re.S)
KEYWORDS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "supply0", "supply1", "reg", "tri"}


def plain_name(name):
    return name.strip().replace("\\", "")


def statements(text, start, end):
    """Yield (offset, statement) for each statement between start and end."""
    body = text[start:end]
    # Escaped names may hold a semicolon, so the slow scan is kept for them
    if re.search(r"\\\S*;", body):
        for match in STATEMENT_SLOW.finditer(body):
            yield start + match.start(), match.group(0)
        return
    offset = 0
    for piece in body.split(";"):
        yield start + offset, piece + ";"
        offset += len(piece) + 1


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} not found")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = set(re.findall(r"^\s*module\s+(\\\S+|\w+)", self.text, re.M))
        header = re.search(r"^\s*module\s+" + TOP + r"\s*\(", self.text, re.M)
        if not header:
            raise Failure(f"{path}: module {TOP} not found")
        finish = self.text.find("endmodule", header.end())
        if finish < 0:
            raise Failure(f"{path}: module {TOP} has no endmodule")
        header_end = self.text.find(";", header.end())

        self.ports = {}
        self.instances = {}
        self.cell_count = {}
        for offset, statement in statements(self.text, header_end + 1, finish):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    self.ports[plain_name(name)] = (direction, width)
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in KEYWORDS:
                continue
            cell, name, body = instance.groups()
            body_offset = offset + instance.start(3)
            pins = {}
            for connection in CONNECTION.finditer(body):
                pins[plain_name(connection.group(1))] = (
                    connection.group(2),
                    body_offset + connection.start(2),
                    body_offset + connection.end(2),
                )
            self.instances[plain_name(name)] = (cell, pins)
            self.cell_count[cell] = self.cell_count.get(cell, 0) + 1

    def check_ports(self):
        problems = []
        for port, (direction, width) in PORTS.items():
            if port not in self.ports:
                problems.append(f"port {port} missing")
            elif self.ports[port] != (direction, width):
                found = self.ports[port]
                problems.append(f"port {port} is {found[0]} [{found[1]}], expected {direction} [{width}]")
        if problems:
            raise Failure(f"{self.path}: " + "; ".join(problems))

    def check_chains(self, chains):
        problems = []
        for chain, flops in enumerate(chains):
            for index, flop in enumerate(flops):
                entry = self.instances.get(plain_name(flop))
                if entry is None:
                    problems.append(f"chain {chain} index {index}: {flop} not in netlist")
                elif not SCAN_CELL.match(entry[0]):
                    problems.append(f"chain {chain} index {index}: {flop} is a {entry[0]}, not SDFH")
                elif "SI" not in entry[1]:
                    problems.append(f"chain {chain} index {index}: {flop} has no SI connection")
        if problems:
            shown = problems[:10]
            if len(problems) > 10:
                shown.append(f"{len(problems) - 10} more")
            raise Failure("chain list does not match the netlist: " + "; ".join(shown))


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def liberty_files(platform):
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*")))
            if not found:
                raise Failure(f"no TT Liberty file for {group} {threshold} under {platform}/lib/NLDM")
            files.append(found[0])
    return files


def build_liberty_models(platform, work, timeout):
    output = os.path.join(work, "cells_liberty.v")
    # ICG cells are described by a state table, so read_liberty must skip them
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files(platform))
    script += f"write_verilog -noattr {output}"
    run_tool(["yosys", "-q", "-l", os.path.join(work, "cells_liberty.log"), "-p", script],
             os.path.join(work, "cells_liberty.out"), timeout, "yosys cell model import")
    with open(output) as handle:
        models = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    if not models:
        raise Failure(f"{output} holds no cell models")
    return output, models


def macro_models():
    models = set()
    for path in MACRO_MODELS:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return models


def write_extra_models(netlist, liberty_models, work):
    known = liberty_models | macro_models() | netlist.modules
    icg_cells = []
    physical_cells = []
    unknown = []
    for cell in sorted(netlist.cell_count):
        if cell in known:
            continue
        if ICG_CELL.match(cell):
            icg_cells.append(cell)
        elif PHYSICAL_CELL.match(cell):
            physical_cells.append(cell)
        else:
            unknown.append(f"{cell} ({netlist.cell_count[cell]})")
    if unknown:
        raise Failure("no simulation model for: " + ", ".join(unknown))

    for name, (cell, pins) in netlist.instances.items():
        if cell in physical_cells and pins:
            raise Failure(f"physical-only cell {name} ({cell}) has connections")

    path = os.path.join(work, "cells_extra.v")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: clock gate and physical-only cell views\n\n")
        for cell in icg_cells:
            handle.write(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n"
                         "  input  ENA, SE, CLK;\n"
                         "  scan_shift_icg u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n\n")
        for cell in physical_cells:
            handle.write(f"module {cell} ();\nendmodule\n\n")
    return path, icg_cells, physical_cells


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

def run_tool(command, log, timeout, what):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Failure(f"{what}: time-out after {timeout} s, log {log}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        raise Failure(f"{what}: exit code {result.returncode}, log {log}\n" + "\n".join(tail))
    return seconds


def check_report(log, chains, cycles):
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("MISMATCH") or line.startswith("ERROR"):
            print(line)
    rows = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$", text, re.M):
        rows[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])

    failures = []
    print(f"{'chain':>5} {'domain':<10} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain, flops in enumerate(chains):
        domain = "core_clk" if chain < CORE_CHAINS else "fabric_clk"
        if chain not in rows:
            failures.append(f"chain {chain}: no result in {log}")
            continue
        length, compared, mismatches, unknown = rows[chain]
        print(f"{chain:>5} {domain:<10} {length:>6} {compared:>8} {mismatches:>10} {unknown:>7}")
        if length != len(flops):
            failures.append(f"chain {chain}: simulated length {length}, list has {len(flops)}")
        if compared != cycles - len(flops):
            failures.append(f"chain {chain}: compared {compared} cycles, expected {cycles - len(flops)}")
        if mismatches or unknown:
            failures.append(f"chain {chain}: {mismatches} mismatches, {unknown} unknown")
    if "SCAN SHIFT PASS" not in text and not failures:
        failures.append(f"no pass line in {log}")
    return failures


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_run(options):
    started = time.monotonic()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    chains = read_chains(options.chains)
    lengths = [len(flops) for flops in chains]
    cycles = 2 * max(lengths) + MARGIN_CYCLES
    print(f"chains: {options.chains}, lengths {' '.join(str(length) for length in lengths)}")

    netlist = Netlist(options.netlist)
    netlist.check_ports()
    netlist.check_chains(chains)
    print(f"netlist: {options.netlist}, {len(netlist.instances)} instances of {len(netlist.cell_count)} cell types")

    liberty_path, liberty_models = build_liberty_models(options.platform, work, options.timeout)
    extra_path, icg_cells, physical_cells = write_extra_models(netlist, liberty_models, work)
    print(f"models: {len(liberty_models)} from Liberty, {len(icg_cells)} clock gate types, "
          f"{len(physical_cells)} physical-only types")

    sources = [TESTBENCH, ICG_MODEL, liberty_path, extra_path] + MACRO_MODELS + [options.netlist]
    plusargs = [f"+cycles={cycles}", f"+seed={options.seed}", f"+fabric_rst_n={options.fabric_rst_n}"]
    plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    if options.simulator == "icarus":
        image = os.path.join(work, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources
        simulate_command = ["vvp", "-n", image] + plusargs
    else:
        # Two-state run: every register starts from a seeded random value, and
        # an X or Z on scan_out cannot be seen.
        objects = os.path.join(work, "verilator")
        compile_command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                           "-Mdir", objects, "-j", "2", "--build-jobs", "2",
                           "--x-assign", "unique", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + sources
        simulate_command = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                            f"+verilator+seed+{options.seed}"] + plusargs

    seconds = run_tool(compile_command, os.path.join(work, "compile.log"), options.timeout,
                       f"{options.simulator} compile")
    print(f"compile: {seconds:.1f} s ({options.simulator})")

    log = os.path.join(work, "simulation.log")
    seconds = run_tool(simulate_command, log, options.timeout, f"{options.simulator} simulation")
    print(f"simulation: {seconds:.1f} s, {cycles} shift cycles per clock")
    if options.simulator == "verilator":
        print("note: two-state simulation, X and Z on scan_out are not detected")

    failures = check_report(log, chains, cycles)
    total = time.monotonic() - started
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"SCAN SHIFT FAIL: {options.netlist} ({total:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS: {options.netlist}, {CHAINS} chains, {cycles} cycles ({total:.0f} s)")
    return 0


def command_break(options):
    chains = read_chains(options.chains)
    flops = chains[options.chain]
    if len(flops) < 3:
        raise Failure(f"chain {options.chain} is too short to break")
    netlist = Netlist(options.netlist)
    netlist.check_chains(chains)

    # The victim's SI is moved to the net on the SI of its predecessor, so the
    # predecessor drops out of the shift path and the chain is one stage short.
    index = len(flops) // 2
    victim = netlist.instances[plain_name(flops[index])][1]["SI"]
    source = netlist.instances[plain_name(flops[index - 1])][1]["SI"]
    text = netlist.text[:victim[1]] + source[0] + netlist.text[victim[2]:]
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"broken netlist {options.output}: chain {options.chain} flop {index} ({flops[index]}) "
          f"SI moved from '{victim[0].strip()}' to '{source[0].strip()}'")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist of bwe")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="shift a pattern through every chain")
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True)
    run.add_argument("--work", default=os.path.join("build", "scan_sim", "run"))
    run.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    # The AHB reset is held asserted to show that scan enable wins at every
    # fabric flop.
    run.add_argument("--fabric-rst-n", type=int, choices=(0, 1), default=0)
    run.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")

    broken = commands.add_parser("break", help="write a copy of the netlist with one chain broken")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, default=3, choices=range(CHAINS))
    broken.add_argument("--output", required=True)

    options = parser.parse_args()
    try:
        if options.command == "run":
            return command_run(options)
        return command_break(options)
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

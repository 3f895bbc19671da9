# ==============================================================================
# eco_patch.py
# Functional patch of the routed database from two netlists
# ==============================================================================

# Run under openroad -python, with the steps open and repair of
# flow/eco.tcl before and after the edits. The environment names the files:
#   ECO_OLD_NETLIST  synthesized netlist of the start database
#   ECO_NEW_NETLIST  synthesized netlist of the patched RTL
#   ECO_CHAINS_IN    scan chain table of the start database
#   ECO_CHAINS_OUT   scan chain table with the new flip-flops
#   ECO_REPORT_DIR   reports
#   ECO_ENDPOINTS    patterns of the endpoints that the RTL patch changes
#   ECO_BASE, BUILD_DIR and PLATFORM_DIR as flow/eco.tcl reads them

import collections
import glob
import hashlib
import os
import re
import sys

import numpy
import odb
import openroad
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

CELL_START = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")


def split_terms(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    terms = []
    position = 0
    while position < len(text):
        char = text[position]
        if char in " ,":
            position += 1
        elif char == "\\":
            end = text.find(" ", position)
            end = len(text) if end < 0 else end
            name = text[position + 1:end]
            position = end
            match = re.match(r"\s*(\[\d+\])", text[position:])
            if match:
                name += match.group(1)
                position += match.end()
            terms.append(name)
        else:
            match = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ]+)", text[position:])
            if match:
                width, base, digits = int(match.group(1)), match.group(2), match.group(3)
                value = int(digits, 2 if base == "b" else 16)
                for bit in reversed(range(width)):
                    terms.append("1'b%d" % ((value >> bit) & 1))
                position += match.end()
                continue
            match = re.match(r"[A-Za-z_][\w$]*(\[\d+\])?", text[position:])
            if not match:
                raise ValueError("eco_patch: cannot read connection '%s'" % text)
            terms.append(match.group(0))
            position += match.end()
    return terms


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                 # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                # net -> (cell, pin) or ("port", name)
        self.loads = collections.defaultdict(list)
        cell = None
        for line in open(path):
            if cell is None:
                match = PORT_LINE.match(line)
                if match:
                    kind, msb, lsb, name = match.groups()
                    bits = [name] if msb is None else ["%s[%d]" % (name, i)
                                                       for i in range(int(lsb), int(msb) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                match = CELL_START.match(line)
                if match:
                    master, name = match.groups()
                    cell = (name.lstrip("\\"), master, {})
                continue
            if line.strip() == ");":
                self.cells[cell[0]] = (cell[1], cell[2])
                cell = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise ValueError("eco_patch: unread line in %s: %s" % (path, line.rstrip()))
            pin, text = match.groups()
            terms = split_terms(text)
            if len(terms) == 1 and not text.strip().startswith("{"):
                cell[2][pin] = terms[0]
            else:
                for index, term in enumerate(terms):
                    cell[2]["%s[%d]" % (pin, len(terms) - 1 - index)] = term
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise ValueError("eco_patch: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def clean(name):
    return re.sub(r"[^\w.$]", "_", name).strip("_")


def db_name(name):
    """Netlist instance name as the database spells it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def sequential(master, outputs, macros):
    return master in macros or re.match(r"(DFF|SDF|ICG|DHL|DLL)", master) is not None


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

def structure(netlist, outputs, macros):
    """Structural signature of every net: sources by name, gates by master and inputs."""
    result = {}
    for net in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("1'b"):
                result[current] = "const:" + current[3]
            elif driver is None:
                result[current] = "undriven:" + current
            elif driver[0] == "port":
                result[current] = "port:" + current
            else:
                name, pin = driver
                master, pins = netlist.cells[name]
                if sequential(master, outputs, macros):
                    result[current] = "seq:%s/%s" % (name, pin)
                elif master.startswith("TIEHI"):
                    result[current] = "const:1"
                elif master.startswith("TIELO"):
                    result[current] = "const:0"
                else:
                    inputs = sorted((p, n) for p, n in pins.items() if p not in outputs[master])
                    missing = [n for p, n in inputs if n not in result]
                    if missing:
                        stack.extend(missing)
                        continue
                    text = master + "/" + pin + "(" + ",".join(p + "=" + result[n] for p, n in inputs) + ")"
                    result[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return result


def liberty_functions(paths):
    """Output functions of the kit's cells, as Python expressions of their pins."""
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def simulate(netlist, outputs, macros, functions, words=256, keep=False):
    """Digest of every net's values over random patterns, sources drawn by name."""
    values = {}
    digest = {}

    def source(key):
        seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        draws = generator.integers(0, 2**64, size=(3, words), dtype=numpy.uint64)
        mix = draws[0].copy()
        third = words // 3
        mix[third:2 * third] = draws[0][third:2 * third] | draws[1][third:2 * third] | draws[2][third:2 * third]
        mix[2 * third:] = draws[0][2 * third:] & draws[1][2 * third:] & draws[2][2 * third:]
        return mix

    ones = numpy.full(words, 2**64 - 1, dtype=numpy.uint64)
    zeros = numpy.zeros(words, dtype=numpy.uint64)
    for net in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("1'b"):
                values[current] = ones if current[3] == "1" else zeros
            elif driver is None:
                values[current] = source("undriven:" + current)
            elif driver[0] == "port":
                values[current] = source("port:" + current)
            else:
                name, pin = driver
                master, pins = netlist.cells[name]
                if sequential(master, outputs, macros):
                    values[current] = source("seq:%s/%s" % (name, pin))
                elif master.startswith("TIEHI"):
                    values[current] = ones
                elif master.startswith("TIELO"):
                    values[current] = zeros
                else:
                    inputs = {p: n for p, n in pins.items() if p not in outputs[master]}
                    missing = [n for n in inputs.values() if n not in values]
                    if missing:
                        if len(stack) > 200000:
                            raise ValueError("eco_patch: combinational loop near %s" % current)
                        stack.extend(missing)
                        continue
                    function = functions[master].get(pin)
                    if function is None:
                        raise ValueError("eco_patch: no function for %s/%s" % (master, pin))
                    values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()})
            digest[current] = hashlib.sha1(values[current].tobytes()).hexdigest()
            stack.pop()
    return (digest, values) if keep else digest


def endpoints(netlist, outputs, macros):
    """Inputs of registers, clock gates and macros, and output ports, with their nets."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if sequential(master, outputs, macros):
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    platform = os.environ["PLATFORM_DIR"]
    report_dir = os.environ["ECO_REPORT_DIR"]
    os.makedirs(report_dir, exist_ok=True)
    outputs = lef_outputs(glob.glob(os.path.join(platform, "lef", "*.lef")))
    macros = {"fakeregfile_128x64", "fakeram7_64x256"}

    old = Netlist(os.environ["ECO_OLD_NETLIST"], outputs)
    new = Netlist(os.environ["ECO_NEW_NETLIST"], outputs)
    functions = liberty_functions(glob.glob(os.path.join(os.environ["ECO_BASE"], "lib", "*.lib")))
    old_sig = simulate(old, outputs, macros, functions)
    new_sig, new_values = simulate(new, outputs, macros, functions, keep=True)
    words = 256
    constants = {hashlib.sha1(numpy.zeros(words, dtype=numpy.uint64).tobytes()).hexdigest(): 0,
                 hashlib.sha1(numpy.full(words, 2**64 - 1, dtype=numpy.uint64).tobytes()).hexdigest(): 1}
    old_points = endpoints(old, outputs, macros)
    new_points = endpoints(new, outputs, macros)

    old_struct = structure(old, outputs, macros)
    new_struct = structure(new, outputs, macros)

    # Nets of the old netlist by signature, sources first
    def by_signature(signatures):
        table = {}
        for net, sig in signatures.items():
            if sig not in table or old.driver.get(net, ("", ""))[0] == "port":
                table[sig] = net
        return table

    old_by_sig = by_signature(old_sig)
    old_by_struct = by_signature(old_struct)

    old_regs = {n for n, (m, p) in old.cells.items() if sequential(m, outputs, macros)}
    new_regs = {n for n, (m, p) in new.cells.items() if sequential(m, outputs, macros)}
    added_regs = sorted(new_regs - old_regs)
    lost_regs = sorted(old_regs - new_regs)

    # Each listed pattern names how its endpoints are compared: by structure
    # where the change shows only under rare inputs (a register decode), by
    # function over random patterns where it is datapath logic that
    # synthesis restructures.
    rules = []
    for line in open(os.environ["ECO_ENDPOINTS"]):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in ("structure", "function"):
            raise ValueError("eco_patch: unread line in %s: %s" % (os.environ["ECO_ENDPOINTS"], line.rstrip()))
        rules.append((words[0], re.escape(words[1]).replace("\\*", ".*")))

    def mode_of(point):
        name = point[0] + "/" + point[1]
        for mode, pattern in rules:
            if re.fullmatch(pattern, name):
                return mode
        return "function" if point[0] in added_regs else None

    def differs(point, net, mode):
        if point not in old_points:
            return True
        if mode == "structure":
            return old_struct[old_points[point]] != new_struct[net]
        return old_sig[old_points[point]] != new_sig[net]

    changed = []
    unlisted = []
    for point, net in sorted(new_points.items()):
        mode = mode_of(point)
        if differs(point, net, "function"):
            (changed if mode else unlisted).append(point)
        elif mode == "structure" and differs(point, net, "structure"):
            changed.append(point)
    modes = {point: mode_of(point) for point in changed}

    def grouped(points):
        return collections.Counter(re.sub(r"\[\d+\]", "[*]", name) + "/" + re.sub(r"\[\d+\]", "[*]", pin)
                                   for name, pin in points)

    groups = grouped(changed)
    if os.environ.get("ECO_LIST_ONLY"):
        for key, count in sorted(groups.items()):
            print("  %-60s %6d" % (key, count))
        print("registers added: %s" % ", ".join(added_regs))
        print("registers lost: %s" % ", ".join(lost_regs))
        print("changed %d, not listed %d" % (len(changed), len(unlisted)))
        for key, count in sorted(grouped(unlisted).items()):
            print("  not listed %-60s %6d" % (key, count))
        return
    if unlisted:
        raise ValueError("eco_patch: %d endpoints change that eco/endpoints.txt does not list, first %s"
                         % (len(unlisted), "/".join(unlisted[0])))

    # Database
    tech = Tech()
    design = Design(tech)
    design.evalTclString("set ::eco_step open; source flow/eco.tcl")
    db = openroad.get_db()
    block = db.getChip().getBlock()

    def db_net_of_old(net, depth=0):
        """The database net that carries an old netlist net, or None."""
        if net.startswith("1'b"):
            return None
        driver = old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            bterm = block.findBTerm(net)
            if bterm is None or bterm.getNet() is None:
                return None
            port_net = bterm.getNet()
            # A port's single load that is a buffer or a hold cell (run 012:
            # ahb_hwdata[7], [11], [13] and [14] enter through a hold cell)
            # carries the port to the patch, so that no patch gate hangs on
            # the port net itself.
            loads = [t for t in port_net.getITerms() if t.isInputSignal()]
            if len(loads) == 1 and re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
                out = loads[0].getInst().findITerm("Y")
                if out is None or out.getNet() is None:
                    raise ValueError("eco_patch: port buffer of %s has no output net" % net)
                return out.getNet()
            return port_net
        name, pin = driver
        inst = block.findInst(db_name(name))
        if inst is not None:
            term = inst.findITerm(pin)
            if term is not None and term.getNet() is not None:
                return term.getNet()
        master, pins = old.cells[name]
        if master.startswith("BUF") and depth < 20:
            return db_net_of_old(pins["A"], depth + 1)
        return None

    patch_cells = {}          # new netlist cell -> master
    outputs_opened = []
    xor_gates = {}            # new netlist net -> (master, database net, register output net)
    patch_modes = collections.Counter()
    new_outputs = sorted(net for net, driver in new.driver.items() if driver[0] in added_regs)
    resolved = {}             # new netlist net -> ("db", dbNet) | ("patch", name) | ("const", v)
    unresolved_old = 0

    def resolve(net, mode):
        nonlocal unresolved_old
        stack = [net]
        while stack:
            current = stack.pop()
            if current in resolved:
                continue
            # Constants by structure only: a rare decode reads as constant over
            # random patterns, and was tied off so in the first trials.
            sig = new_sig[current]
            if new_struct[current].startswith("const:"):
                resolved[current] = ("const", int(new_struct[current][6]))
                continue
            table, key = (old_by_struct, new_struct[current]) if mode == "structure" else (old_by_sig, sig)
            if key in table:
                found = db_net_of_old(table[key])
                if found is not None:
                    resolved[current] = ("db", found)
                    continue
                unresolved_old += 1
            driver = new.driver.get(current)
            if driver is None:
                raise ValueError("eco_patch: net %s of the new netlist has no driver" % current)
            if driver[0] == "port":
                raise ValueError("eco_patch: port net %s is not in the database" % current)
            name, pin = driver
            master, pins = new.cells[name]
            if sequential(master, outputs, macros):
                if name in added_regs:
                    resolved[current] = ("patch", current)
                    continue
                # An output that the start netlist leaves unused
                inst = block.findInst(db_name(name))
                term = inst.findITerm(pin) if inst is not None else None
                if term is None:
                    raise ValueError("eco_patch: output %s/%s is not in the database" % (name, pin))
                if term.getNet() is None:
                    term.connect(odb.dbNet.create(block, "eco_net_" + clean(current)))
                    outputs_opened.append("%s/%s" % (name, pin))
                resolved[current] = ("db", term.getNet())
                continue
            # A gate's net that equals an old net with a new register's
            # output added modulo 2 takes one XOR gate, however synthesis
            # built it. A constant is no such net: an inverter of a new
            # register would otherwise hang on a tie cell.
            if mode == "function":
                taken = False
                for register_net in new_outputs:
                    for gate, value in (("XOR2x1_ASAP7_75t_R", new_values[current] ^ new_values[register_net]),
                                        ("XNOR2x1_ASAP7_75t_R", ~(new_values[current] ^ new_values[register_net]))):
                        key = hashlib.sha1(value.tobytes()).hexdigest()
                        if key in constants or key not in old_by_sig:
                            continue
                        found = db_net_of_old(old_by_sig[key])
                        if found is not None:
                            resolved[current] = ("patch", current)
                            xor_gates[current] = (gate, found, register_net)
                            if register_net not in resolved:
                                stack.append(register_net)
                            taken = True
                            break
                    if taken:
                        break
                if taken:
                    continue
            resolved[current] = ("patch", current)
            patch_cells[name] = master
            patch_modes[mode] += 1
            for p, n in pins.items():
                if p not in outputs[master] and n not in resolved:
                    stack.append(n)

    for point in sorted(changed, key=lambda point: modes[point] != "structure"):
        resolve(new_points[point], modes[point])

    for point in changed:
        if point[0] == "port":
            raise ValueError("eco_patch: output port %s changes, which the stage does not handle" % point[1])

    # Nets and cells of the patch
    nets = {}

    def patch_net(net):
        kind, value = resolved[net]
        if kind == "db":
            return value
        if kind == "const":
            key = "const%d" % value
            if key not in nets:
                tie = odb.dbInst.create(block, db.findMaster("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"),
                                        "eco_tie_%d" % value)
                created = odb.dbNet.create(block, "eco_net_tie_%d" % value)
                tie.findITerm("H" if value else "L").connect(created)
                nets[key] = created
                cells_added.append(tie)
            return nets[key]
        if value not in nets:
            nets[value] = odb.dbNet.create(block, "eco_net_" + clean(value))
        return nets[value]

    cells_added = []
    for name in sorted(patch_cells):
        master = db.findMaster(patch_cells[name])
        if master is None:
            raise ValueError("eco_patch: no master %s" % patch_cells[name])
        inst = odb.dbInst.create(block, master, "eco_" + clean(name))
        for pin, net in new.cells[name][1].items():
            if pin in outputs[patch_cells[name]]:
                if resolved.get(net, ("", ""))[0] == "patch":
                    inst.findITerm(pin).connect(patch_net(net))
            else:
                inst.findITerm(pin).connect(patch_net(net))
        cells_added.append(inst)

    for net, (gate, found, register_net) in sorted(xor_gates.items()):
        inst = odb.dbInst.create(block, db.findMaster(gate), "eco_xor_" + clean(net))
        inst.findITerm("A").connect(found)
        inst.findITerm("B").connect(patch_net(register_net))
        inst.findITerm("Y").connect(patch_net(net))
        cells_added.append(inst)

    # New flip-flops: the scan twin of the mapped flop, clocked and chained
    # beside the register of their stage
    chain_rows = []
    for line in open(os.environ["ECO_CHAINS_IN"]):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        chain, domain, index, flop = line.rstrip("\n").split("\t")
        chain_rows.append([int(chain), domain, flop.replace("\\", "")])
    in_chain = {row[2]: position for position, row in enumerate(chain_rows)}

    flops_added = []
    for name in added_regs:
        master, pins = new.cells[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise ValueError("eco_patch: new register %s is a %s, which has no scan twin here" % (name, master))
        clock = pins["CLK"]
        siblings = [n for n, p in new.loads[clock] if n != name and n in in_chain and n in old_regs
                    and block.findInst(db_name(n)) is not None]
        if not siblings:
            raise ValueError("eco_patch: new register %s has no chained register on its clock %s" % (name, clock))
        stem = re.sub(r"[\[$].*", "", name)

        def common(other):
            length = 0
            while length < min(len(stem), len(other)) and stem[length] == other[length]:
                length += 1
            return length

        sibling = max(sorted(siblings), key=common)
        sibling_inst = block.findInst(db_name(sibling))
        flop = odb.dbInst.create(block, db.findMaster("SDFHx%s_ASAP7_75t_%s" % match.groups()), db_name(name))
        flop.findITerm("CLK").connect(sibling_inst.findITerm("CLK").getNet())
        flop.findITerm("SE").connect(sibling_inst.findITerm("SE").getNet())
        flop.findITerm("D").connect(patch_net(pins["D"]))
        output = pins["QN"]
        if output in resolved:
            flop.findITerm("QN").connect(patch_net(output))
        else:
            flop.findITerm("QN").connect(odb.dbNet.create(block, "eco_net_" + clean(output)))

        # Stitched right after the sibling: the new flop takes the sibling's
        # place on the next link, and the next flop or port buffer takes the
        # new flop's output.
        position = in_chain[sibling]
        chain = chain_rows[position][0]
        following = chain_rows[position + 1][2] if position + 1 < len(chain_rows) and \
            chain_rows[position + 1][0] == chain else None
        if following is not None:
            next_term = block.findInst(db_name(following)).findITerm("SI")
        else:
            next_term = block.findInst("scan_out_buffer_%d" % chain).findITerm("A")
        link = next_term.getNet()
        flop.findITerm("SI").connect(link)
        next_term.disconnect()
        next_term.connect(flop.findITerm("QN").getNet())
        chain_rows.insert(position + 1, [chain, chain_rows[position][1], name])
        in_chain = {row[2]: index for index, row in enumerate(chain_rows)}
        flops_added.append((flop, sibling, chain))

    # Changed endpoints onto the patch
    moved = []
    for inst_name, pin in changed:
        if inst_name in added_regs:
            continue
        inst = block.findInst(db_name(inst_name))
        if inst is None:
            raise ValueError("eco_patch: endpoint %s is not in the database" % inst_name)
        term = inst.findITerm(pin)
        if term is None:
            raise ValueError("eco_patch: endpoint %s/%s is not in the database" % (inst_name, pin))
        old_net = term.getNet()
        target = patch_net(new_points[(inst_name, pin)])
        if old_net is not None and old_net.getId() == target.getId():
            continue
        term.disconnect()
        term.connect(target)
        moved.append((inst_name, pin, old_net))

    # Gates left without a load
    def loadless(net):
        return net is None or (not any(t.isInputSignal() for t in net.getITerms()) and len(net.getBTerms()) == 0)

    removed = []
    work = [net for _, _, net in moved if net is not None]
    seen = set()
    while work:
        net = work.pop()
        if net.getId() in seen or not loadless(net):
            continue
        seen.add(net.getId())
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        for term in drivers:
            inst = term.getInst()
            master = inst.getMaster()
            if master.isBlock() or sequential(master.getName(), outputs, macros):
                continue
            if not all(loadless(t.getNet()) for t in inst.getITerms() if t.isOutputSignal()):
                continue
            inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
            outs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            removed.append((inst.getName(), master.getName()))
            odb.dbInst.destroy(inst)
            for gone in outs:
                if len(gone.getITerms()) == 0 and len(gone.getBTerms()) == 0:
                    odb.dbNet.destroy(gone)
            work.extend(inputs)

    # Every net of the patch has one driver
    for inst in cells_added + [flop for flop, _, _ in flops_added]:
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            drivers = [t for t in net.getITerms() if t.isOutputSignal()] + \
                      [t for t in net.getBTerms() if t.getIoType() == "INPUT"]
            if len(drivers) > 1:
                raise ValueError("eco_patch: net %s has %d drivers" % (net.getName(), len(drivers)))

    # Starting places: the mean of the placed cells on each new cell's nets,
    # then a few rounds that take the new cells' own places into account
    placed = {}
    new_insts = cells_added + [flop for flop, _, _ in flops_added]
    new_ids = {inst.getId() for inst in new_insts}

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    for round_number in range(8):
        for inst in new_insts:
            xs, ys = [], []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    owner = other.getInst()
                    if owner.getId() == inst.getId():
                        continue
                    if owner.getId() in new_ids:
                        if owner.getId() in placed:
                            xs.append(placed[owner.getId()][0])
                            ys.append(placed[owner.getId()][1])
                    else:
                        x, y = centre(owner)
                        xs.append(x)
                        ys.append(y)
            if xs:
                placed[inst.getId()] = (sum(xs) // len(xs), sum(ys) // len(ys))
    for inst in new_insts:
        if inst.getId() in placed:
            continue
        # A cell on wide nets only (a tie cell): the mean of all its pins
        xs, ys = [], []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst().getId() not in new_ids:
                    x, y = centre(other.getInst())
                    xs.append(x)
                    ys.append(y)
        if not xs:
            raise ValueError("eco_patch: no place found for %s" % inst.getName())
        placed[inst.getId()] = (sum(xs) // len(xs), sum(ys) // len(ys))
    for inst in new_insts:
        x, y = placed[inst.getId()]
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    # Scan chains with the new flip-flops
    with open(os.environ["ECO_CHAINS_OUT"], "w") as table:
        table.write("# Generated by scripts/eco_patch.py: scan chains in shift order, with the ECO's flip-flops\n")
        table.write("chain\tdomain\tindex\tflop\n")
        counts = collections.Counter()
        for chain, domain, flop in chain_rows:
            escaped = flop.replace("[", "\\[").replace("]", "\\]")
            table.write("%d\t%s\t%d\t%s\n" % (chain, domain, counts[chain], escaped))
            counts[chain] += 1

    # Patch lists for the later steps
    with open(os.path.join(report_dir, "eco_patch_nets.txt"), "w") as listing:
        names = set()
        for inst in new_insts:
            for term in inst.getITerms():
                net = term.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    names.add(net.getName())
        for inst_name, pin, _ in moved:
            names.add(block.findInst(db_name(inst_name)).findITerm(pin).getNet().getName())
        for flop, sibling, chain in flops_added:
            names.add(flop.findITerm("SI").getNet().getName())
        listing.write("\n".join(sorted(names)) + "\n")
    with open(os.path.join(report_dir, "eco_patch_cells.txt"), "w") as listing:
        listing.write("\n".join(sorted(inst.getName() for inst in new_insts)) + "\n")
    # Units of the patch cells for the bus plan and the layout picture: a
    # patch gate is the new netlist's cell of that name, and an XOR gate
    # belongs to the unit of the new netlist's driver of its net.
    new_units = {}
    for line in open(os.environ["ECO_NEW_UNIT_MAP"]):
        if line.startswith("#") or not line.strip():
            continue
        name, unit = line.rstrip("\n").rsplit(" ", 1)
        new_units[name] = unit
    with open(os.path.join(report_dir, "eco_unit_map.txt"), "w") as listing:
        listing.write("# Generated by scripts/eco_patch.py: units of the ECO's patch gates\n")
        for name in sorted(patch_cells):
            if name not in new_units:
                raise ValueError("eco_patch: patch cell %s is not in %s" % (name, os.environ["ECO_NEW_UNIT_MAP"]))
            listing.write("%s %s\n" % ("eco_" + clean(name), new_units[name]))
        for net in sorted(xor_gates):
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in new_units:
                raise ValueError("eco_patch: no unit for the XOR gate of net %s" % net)
            listing.write("%s %s\n" % ("eco_xor_" + clean(net), new_units[driver[0]]))
    with open(os.path.join(report_dir, "eco_removed_cells.txt"), "w") as listing:
        listing.write("\n".join("%s\t%s" % entry for entry in sorted(removed)) + "\n")

    # The frozen check of the ECO's sign-off reads the cells that the patch
    # removed and the clock sinks that it added from this file.
    import json
    with open(os.path.join(os.environ["BUILD_DIR"], "frozen_except.toml"), "w") as listing:
        listing.write("# Generated by scripts/eco_patch.py: start cells that the ECO swept, and its new flip-flops\n")
        listing.write("[frozen]\nexcept = [\n")
        for name in sorted([entry[0] for entry in removed] + [flop.getName() for flop, _, _ in flops_added]):
            listing.write("  %s,\n" % json.dumps(name))
        listing.write("]\n")

    with open(os.path.join(report_dir, "eco_patch.txt"), "w") as summary:
        rows = [
            ("registers added", len(added_regs)),
            ("registers lost", len(lost_regs)),
            ("endpoints changed", len(changed)),
            ("endpoints moved", len(moved)),
            ("patch gates", len(patch_cells)),
            ("patch gates, register file", patch_modes["structure"]),
            ("patch gates, datapath", patch_modes["function"]),
            ("XOR gates on old nets", len(xor_gates)),
            ("cells added", len(new_insts)),
            ("cells removed", len(removed)),
            ("old nets not in database", unresolved_old),
            ("unused outputs connected", len(outputs_opened)),
        ]
        for label, value in rows:
            summary.write("%-28s %8d\n" % (label, value))
        summary.write("\nnew flip-flops (stage register, chain)\n")
        for flop, sibling, chain in flops_added:
            summary.write("  %s  %s  %d\n" % (flop.getName(), sibling, chain))
        summary.write("\nchanged endpoints by register\n")
        for key, count in sorted(groups.items()):
            summary.write("  %-60s %6d\n" % (key, count))

    print(open(os.path.join(report_dir, "eco_patch.txt")).read())

    if lost_regs:
        raise ValueError("eco_patch: registers of the start netlist are gone: %s" % ", ".join(lost_regs[:20]))

    design.evalTclString("set ::eco_step repair; source flow/eco.tcl")


try:
    main()
except Exception as error:
    print("ERROR eco_patch: %s" % error)
    sys.exit(1)

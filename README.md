# Allerion-BWE bitmap warp engine

The bitmap warp engine (BWE) resamples the master bitmap of one exposure head
of a PCB direct-imaging ASIC through a per-panel distortion mesh. It takes
run-coded bands of 1-bit source rows on a 128-bit stream, keeps a rolling
window of 64 source rows in 16 register-file macros, maps every output pixel
back into the source through a bilinear mesh cell, and sends 4-bit grey
scanlines of 2,048 pixels to the head formatter on a 128-bit port. Software
loads the mesh and panel geometry over AHB-Lite. The block is hardened flat
in ASAP7 at 943 ps (1.06 GHz) as the level `bwe`, with 20 SRAM macros and
`LANES` = 24 smoothing lanes.

![Routed layout, run 003](doc/bwe_routed.png)

The picture shows the routed database of run 003 (commit ba9cb57) with one
color for each unit. SRAM macros are grey, and cells outside the units
(clock, hold and port buffers) dark grey. It is drawn by
`make picture PICTURE_DB=build/bwe/6_final.odb`.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## RTL freeze

The RTL is frozen at commit d23a7b2 with `LANES` = 24. The outline that its
synthesized area gives at 50% utilization is fixed in `flow/floorplan.tcl`:
core 292.03 x 131.76 um (38,478.1 um2) and die 296.35 x 136.08 um
(40,327.6 um2). An RTL change now needs a reason from a report, a review or
a failing test (doc/spec.rst, section 2.3).

## Targets and results

The table below sets each target against its measured figure, from the run
and commit named beside it. Run 003 is the first full pass to GDS, built
from commit ba9cb57; its sign-off run, with the configuration and shift
constraints of commit 9e1cb04, is recorded in `runs/signoff.csv`. **The block is not signed
off**: the verdict of `signoff run signoff/bwe.toml` is SIGNOFF OPEN
(25 checks pass; slack, clocks and electrical are open), with the misses
listed in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, extracted | >= 0 ps | -56.2 ps on 8 endpoints | sign-off, run 003, ba9cb57 |
| Hold at SS, TT and FF | >= 0 ps | -4.8, -1.4 and -3.4 ps on at most 6 endpoints | sign-off, run 003, ba9cb57 |
| Clock insertion delay at SS | <= 350 ps | 509.6 ps | make clock-tree, run 003, ba9cb57 |
| Clock skew at SS, all core_clk sinks | <= 80 ps | 82.9 ps | make clock-tree, run 003, ba9cb57 |
| Clock pin slew at TT | <= 60 ps | 94.4 ps on 17 of 11,636 pins | sign-off, run 003, ba9cb57 |
| Slew at SS | <= 320 ps | 419 ps on 1,184 scan enable pins | sign-off, run 003, ba9cb57 |
| Static IR drop | <= 3% per rail | 2.29% (16.0 mV) at 166.3 mW, macro power an estimate | sign-off, run 003, ba9cb57 |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off, run 003, ba9cb57 |
| Routing | no overflow, no marker | 0 overflow, 0 markers | run 003, ba9cb57 |
| Cycles per chunk, sustained workload | <= 1.01 | 6,535 / 6,536 = 0.9998 | sign-off bench, d23a7b2 |
| Chunk latency, coordinate register to port | <= 10 cycles | 9 cycles | sign-off bench, d23a7b2 |
| LANES | 24 to 32, nearest 50,000 cells | 24 | run 001, 06ceb2e |
| Standard cells | about 50,000 | 75,220 synthesized, 93,443 routed (18,019 hold buffers) | run 003, ba9cb57 |
| SRAM macros | 20 | 18 fakeregfile_128x64, 2 fakeram7_64x256 | run 003, ba9cb57 |
| Outline | 2.2:1 at 50% | core 292.03 x 131.76 um, 54.0% routed | run 003, ba9cb57 |
| SLVT share | <= 35% of cells | 10.0% | make vt-share, run 003, ba9cb57 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routed, M8 and M9 power only | run 003, ba9cb57 |
| Scan chains | one set for each domain | 6 x 1,874 on core_clk, 2 x 185 on fabric_clk, all shift | make scan-shift, run 003, ba9cb57 |
| Line and branch coverage | >= 90% | 99.51% lines, 98.12% branches | sign-off coverage, d23a7b2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, d23a7b2 |

## Closed and open

Closed: the specification, the reference model and its cases, the RTL of
every unit with all 20 macros, the bench (11 runs, all passing), the func
and shift constraints, the floorplan, scan stitching with its own shift
simulation, the clock trees with their own measurement, hold repair,
routing with no overflow and no marker, fill, GDS, the whole sign-off run
in both modes (recorded in `runs/signoff.csv`), the four-state reset run,
the bus plan, and the hand-off views. Sign-off passes lock, size,
structure, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, sdc, constrained, exceptions and goals.

Open, each listed in `signoff/pending` with its figure:

- Setup at SS misses by 56.2 ps on 8 endpoints and hold by up to 4.8 ps on
  a few. The repair stage on the routed database (`make eco`,
  `flow/eco.tcl`) rerouted the whole block in its detailed route and
  passed 33 GB of memory within a fifth of the die, so it was stopped and
  is kept out of the hand-off chain.
- Clock insertion delay (509.6 ps against 350 ps) and skew (82.9 ps
  against 80 ps). Tree trials gained at most 26 ps; splitting the largest
  clock gates and an own root tree remain (runs/003_first_full_pass.rst).
- Clock pin slew behind clock gates that drive more than eight flops
  directly, and the slew of the scan enable tree, which placement repair
  built as a chain of buffers.
- The cell count is 50% over the planned 50,000 at the smallest legal
  LANES, and hold repair adds another 18,019 buffers.
- Three mutants survive because no legal port sequence shows them
  (doc/spec.rst, section 17).

## Test command

```
make ci
```

`make ci` runs the sign-off checks lock, design, bench, coverage and
mutants, the four-state reset run with its bad-input copies, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. `.ci/run` calls it.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs
the own scripts and their bad-input twins (scan shift, four-state,
utilization, SLVT share, clock tree, bus plan, views read-back), and then
`signoff run signoff/bwe.toml`. It takes about three hours.

Flow targets, each restarting from the stage whose inputs changed:
`make synth floorplan gp scan place cts grt route final gds`, then
`make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/bwe/views`). Other targets: `make cases` (test cases from the
model), `make report`, `make picture`, `make check-floorplan-bad`.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check; only its SIGNOFF PASS is a sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11, KLayout
and its Python module,
and OpenROAD-flow-scripts' ASAP7 platform in `/opt/orfs/flow/platforms/asap7`
(read at run time, never copied).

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

![Final layout, release 1.1 (run 007)](doc/bwe_routed.png)

The picture shows the final database of release 1.1 (run 007, commit
fc053ba) with one color for each unit. Cells that synthesis renamed take
their unit from the synthesis unit map, clones of a clock gate take the
gate's unit, and repair buffers the unit of the cell that drives them. SRAM
macros are grey; clock tree, hold and port buffers have colors of their own
(`make picture`, `mk/picture.mk`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
contention cases are in [doc/interface.rst](doc/interface.rst), the
hand-off to the level above is [doc/integration.rst](doc/integration.rst),
the bus plan is [doc/bus_plan.rst](doc/bus_plan.rst), and the design review
table is [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Release 1.1

Release 1.1 is commit fc053ba, built from a clean checkout into an empty
build folder by `make signoff SIGNOFF_FLAGS=--record` (run 007,
[runs/007_release.rst](runs/007_release.rst)). Its one change to the flow
of release 1.0 (run 005, commit 87a7064) is the repair after global
routing, which now works 30% below the slew limit.

**Release 1.1 is not signed off.** The recorded sign-off of run 007 ended
in SIGNOFF FAIL for `bwe` (both modes): 26 checks passed, rtl is open, and
electrical failed only on its pending row from run 005, since every slew
and capacitance item passed (worst slew 0.280 ns at SS against 0.32 ns);
that row is now removed. The release check on that build gave no
result, because the machine stopped while it ran. Run 008
([runs/008_release_check.rst](runs/008_release_check.rst)) built commit
993244f (the flow of fc053ba with the bench run split_first) again from a
clean checkout, repeated every figure of run 007, recorded the four
split-first latency figures (commit 0daa0a6), and ran
`signoff run signoff/bwe.toml --release`, which ended in SIGNOFF FAIL: 28
checks passed and rtl failed, since a release allows nothing open. The
release bars that are not met, and why:

- **RTL match** (`rtl`): synthesis merged `u_coordgen.part_tail[0]` into
  `part_size[0]`, since both load equal table bits at 24 lanes, and the
  check cannot decide `u_coordgen.part_count[0]`, which reads it: from
  unmatched start states the next states differ, and with the register
  listed as retimed its random cycles never open that stage's clock gate.
  It is held as a limitation of the check (a 'tool:' row in
  `signoff/pending`). `make retimed-merge` stands in: it proves by
  induction on the RTL that `part_tail[0]` stays equal to `part_size[0]`
  once they agree, as they do from the first load (and fails at LANES =
  29, where the tables differ), and the sign-off's gate-level bench passes
  on the final netlist.
- **Clock insertion delay** (own script `make clock-tree`): 360.7 ps
  against 350 ps, after three structurally different trees (doc/spec.rst,
  section 16.6). Skew is 79.9 ps against 80 ps and passes.
- **Chunk latency of a split first chunk**: 13 and 18 cycles at split
  levels 2 and 3 against the 10-cycle bound, measured by the bench run
  split_first (doc/spec.rst, sections 3 and 17). The sign-off's bench
  figure, taken on unsplit chunks, is 9 cycles and passes.

Commits after fc053ba add the bench run split_first (commits 8da61b2 and
d6e564b), the records of runs 007 and 008 and documents; none changes the
RTL, constraints or flow. The figures below are those of run 007, which
run 008 repeated; doc/integration.rst reads the build of run 008.

Run 007's records are [runs/007_release.rst](runs/007_release.rst),
`runs/signoff.csv` (written by `--record`) and short excerpts of its
timing, clock, IR and slew reports in [runs/007_reports/](runs/007_reports/).
`runs/signoff.csv` now holds the record of run 008 (commit 0daa0a6), which
equals run 007's but for the four split-first figures that it adds.
Release 1.0 (run 005) is recorded in [runs/005_release.rst](runs/005_release.rst).

## RTL freeze

The RTL was frozen at commit d23a7b2 with `LANES` = 24. One change followed
with a report as its reason (commit f8cf55c, doc/spec.rst section 2.3): the
decompressor's clock gates open on registered state instead of straight from
the `band_valid` port. The outline is fixed in `flow/floorplan.tcl`: core
292.03 x 131.76 um (38,478.1 um2) and die 296.35 x 136.08 um (40,327.6 um2).

## Targets and results

Each target is set against its measured figure, from the run and commit
named beside it. Run 007 is the release build of commit fc053ba.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, extracted | >= 0 ps | +23.1 ps (TT +156.3, FF +210.6) | sign-off, run 007, fc053ba |
| Hold at SS, TT and FF | >= 0 ps | +12.1, +9.1 and +3.6 ps | sign-off, run 007, fc053ba |
| Clock insertion delay at SS, all core_clk sinks | <= 350 ps | **360.7 ps** (missed) | make clock-tree, run 007, fc053ba |
| Clock skew at SS, all core_clk sinks | <= 80 ps | 79.9 ps | make clock-tree, run 007, fc053ba |
| Clock pin slew at TT | <= 60 ps | 47.0 ps | sign-off, run 007, fc053ba |
| Slew at every pin | <= 320 ps | 280 ps at SS (`_124617_/B1`), no pin over | sign-off, run 007, fc053ba |
| Slew at the scan enable pins, SS | <= 320 ps | 207.7 ps | make scan-enable, run 007, fc053ba |
| Static IR drop | <= 3% per rail | VDD 2.64% (18.5 mV), VSS 2.22% (15.5 mV), at 162.8 mW; macro power an estimate | sign-off, run 007, fc053ba |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off, run 007, fc053ba |
| Routing | no overflow, no marker | 0 overflow, 0 markers after 6 iterations | run 007, fc053ba |
| Cycles per chunk, sustained workload | <= 1.01 | 6,535 / 6,536 = 0.9998 | sign-off bench, run 007, fc053ba |
| Chunk latency, coordinate register to port | <= 10 cycles | 9 cycles; **13 and 18** with a first chunk split at level 2 and 3 (missed) | sign-off bench, run 007, fc053ba; bench run split_first, d6e564b |
| LANES | 24 to 32, nearest 50,000 cells | 24 | run 001, 06ceb2e |
| Standard cells | about 50,000 | 75,677 synthesized, 79,265 routed (5,110 of them hold cells) | run 007, fc053ba |
| SRAM macros | 20 | 18 fakeregfile_128x64, 2 fakeram7_64x256 | run 007, fc053ba |
| Outline | die at most 40,328 um2, 2.2:1 at 50% | die 40,327.6 um2, core 292.03 x 131.76 um, 51.4% routed | run 007, fc053ba |
| SLVT share | <= 35% of cells | 12.5% | make vt-share, run 007, fc053ba |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routed, M8 and M9 power only | run 007, fc053ba |
| Scan chains | one set for each domain | 6 x 1,874 on core_clk, 2 x 185 on fabric_clk, all shift | make scan-shift, run 007, fc053ba |
| Line and branch coverage | >= 90% | 99.51% lines, 98.14% branches | sign-off coverage, run 007, fc053ba |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95.0%) | sign-off mutants, run 007, fc053ba |
| Power, sustained workload at TT | none | 162.8 mW, 137.6 mW of it in the macros (estimate) | sign-off, run 007, fc053ba |

## Chunk latency

The chunk latency is measured by the bench (`tb/bwe_tb.sv`, `FIGURE
chunk_latency_cycles`) at the ports, from the edge that takes a line
request, less the one edge of the request count, to the edge at which the
scanline's first beat loads the port register, with no other scanline
outstanding. The worst of the first streamed scanline and four idle
scanlines is 9 cycles against the bound of 10 (sign-off bench of run 007,
commit fc053ba). The bus plan counts no register station on any bus, so no
station adds to it. The stages, from the RTL's valid pipeline (doc/spec.rst,
section 3):

| Edge | Stage | Register loaded |
|---|---|---|
| -1 | request | `u_coordgen.pending`, line request taken |
| 0 | e0 | part register `u_coordgen.e0_*` |
| 1 | e1 | read addresses `u_rowbuf.even_addr`, `odd_addr` |
| 2 | e2 | macro address latch of the 16 row buffer macros |
| 3 | e3 | aligner capture `u_aligner.capture`, 1,024 bits |
| 4 | e4 | aligned window `u_aligner.window`, lane columns `u_coordgen.col` |
| 5 | e5 | column pairs `u_xbar.e5_pair` |
| 6 | e6 | 2x2 bits and fractions `u_xbar.e6_*` |
| 7 | e7 | grey levels `g_lane[i].u_lane.grey` |
| 8 | e8 | packer assembly `u_packer.assembly`, chunk 0 alone |
| 9 | e8 of chunk 1 | port register `u_outfifo.pix_data`, `pix_valid`: beat 0 needs pixels 24 to 31 of chunk 1 |

A first chunk that the split rule divides takes longer: 10 cycles at split
level 1, 13 at level 2 and 18 at level 3 at 24 lanes, as measured by the
bench run split_first at commit d6e564b (doc/spec.rst, section 17).

## Closed and open

Closed, with the run 007 figures above: the specification, the reference
model and its cases, the RTL of every unit with all 20 macros, the bench
(12 runs), the func and shift constraints, the floorplan at the frozen
outline, scan stitching with its own shift simulation, the scan enable
tree, the clock tree with cloned gates and a trunk (skew met), hold repair
by class with delay cells, the repair after global routing with its slew
margin, routing with no overflow and no marker, the final-stage flavor
swaps, fill, GDS, the hand-off views with their read-back, the bus plan,
the four-state reset run, the integration notes and the recorded sign-off
in both modes. In the sign-off of run 007 slack, clocks, electrical, IR
drop, DRC, LVS, routing, power, grid, macros, placement, parasitics,
corners, sdc, constrained, exceptions, crossings, structure, size, equiv,
gatesim, design, bench, coverage, mutants, goals and lock pass.

Open, each in `signoff/pending` or below with its figure:

- The RTL match of `u_coordgen.part_count[0]`, which the check cannot decide
  after synthesis merged the register it reads (a 'tool:' row); `make
  retimed-merge` proves the merge on the RTL in its place.
- Clock insertion delay, 360.7 ps against 350 ps, after three trees
  (doc/spec.rst, section 16.6).
- A first chunk that the split rule divides at level 2 or 3 takes 13 or 18
  cycles to the port, over the 10-cycle bound (doc/spec.rst, section 3),
  measured by the bench run split_first, which prints the miss without
  failing on it.
- The repair by rerouting on the routed database (`make eco`,
  `flow/eco.tcl`) is outside the hand-off chain: on the run-003 database it
  left 93 DRC markers beside wires that it held, and 169 scan enable pins
  above 320 ps. The last misses are fixed by flavor swaps in the final stage
  instead, which need no new wire.
- Hold repair pads every endpoint within its 15 ps margin: 5,110 hold cells
  in the final database of run 007, most on endpoints that were positive
  before repair.
- The cell count is 59% over the planned 50,000 at the smallest legal
  LANES (79,265 routed; the limit of the sign-off is 100,000).
- Two of 30 mutants and one of 20 in control logic survive, because no
  legal port sequence shows them (doc/spec.rst, section 17).
- Timing through the SRAM macros uses their typical view derated by 10% at
  every corner, so those paths, and power and IR drop that rest on the
  macro power of the limits, are estimates.

## Test command

```
make ci
```

`make ci` runs the sign-off checks lock, design, bench, coverage and
mutants, the four-state reset run and the proof of the merged register
with their bad-input copies, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check with its bad-input copy. `.ci/run` calls it.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
own scripts and their bad-input twins (scan shift, scan enable, four-state,
utilization, SLVT share, clock tree, bus plan, hold classes, views
read-back, the proof of the merged register), and then `signoff run
signoff/bwe.toml`. On this machine it took about 4 h 30 min in run 007:
2 h 49 min to GDS and the views (1 h 44 min of it in detailed routing), the
rest in the own scripts and the sign-off run.

Flow targets, each restarting from the stage whose input content changed:
`make synth floorplan gp scan place cts grt route final gds`, then
`make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC for both
modes in `build/bwe/views`, doc/integration.rst section 8). Other targets:
`make cases` (test cases from the model), `make report`, `make picture`,
`make bus-plan RUN=name` (rewrites doc/bus_plan.rst), `make clock-tree`,
`make hold-classes`, `make eco` (repair by rerouting on the routed database,
outside the hand-off chain).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check; only its SIGNOFF PASS is a sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11, KLayout
and its Python module, GNU make and `flock` (util-linux, which keeps
detailed routing sessions one at a time), and OpenROAD-flow-scripts' ASAP7
platform in `/opt/orfs/flow/platforms/asap7` (read at run time, never
copied).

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

![Final layout, release 1.2.1 (run 015)](doc/bwe_routed.png)

The picture shows the final database of release 1.2.1 (run 015, commit
79f3fd1) with one color for each unit (`make r121-picture
PICTURE_DB=build/r121/bwe/6_final.odb`). Cells that synthesis renamed take
their unit from the synthesis unit map, clones of a clock gate take the
gate's unit, and repair buffers the unit of the cell that drives them. SRAM
macros are grey; clock tree, hold and port buffers have colors of their own
(`mk/picture.mk`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
contention cases are in [doc/interface.rst](doc/interface.rst), the
hand-off to the level above is [doc/integration.rst](doc/integration.rst),
the bus plan is [doc/bus_plan.rst](doc/bus_plan.rst), and the design review
table is [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Release 1.2.1

Release 1.2.1 is release 1.2 with the row counter mend: an armed panel
switches in only while the end of its band lies at most 32,767 rows past
`rows_written` (doc/spec.rst sections 7.2 and 9, doc/interface.rst
sections 3 and 6.3, design review section 3). Without it, a run of panels
that read no band row moved `row_release` a whole `SOURCE_ROWS` ahead of
the writer each; after two blank panels of 32,767 rows the signed 16-bit
row compares saw the counters in the wrong order, the next panel read rows
that were never written, and the band writer stopped for good. The mend is
one registered compare and one clock gate in `bwe_coordgen`. A panel whose
band has room starts in the same cycle as in release 1.2, so release 1.2's
bench gives the same figures on the mended RTL.

Release 1.2's RTL, bench and flow stay as they are. The mend and the bench
run that shows the defect (`row_gap`, the sequence of two blank panels of
32,767 rows and a panel of 30 rows) are patches in `r121/`, which
`make r121-src` applies to a copy under `build/r121/src`. `make row-gap`
runs `row_gap` on the mended copy and passes; `make row-gap-bad` runs it on
release 1.2's RTL and passes only if that fails on the third panel's
pixels, which it does (every beat of its first scanline reads 0). The
patched bench keeps eleven of release 1.2's runs and adds `row_gap`;
release 1.2's bench, unchanged, runs all twelve of its runs on the mended
RTL as the extra bench of `signoff/bwe_r121.toml`.

The layout is a new run of release 1.2's flow on the patched copy into
`build/r121/bwe` (run 014, [runs/014_release.rst](runs/014_release.rst),
to detailed routing; run 015, [runs/015_release.rst](runs/015_release.rst),
from there), with two additions that the first build of it needed. A hold
ECO on the routed database (`flow/hold_eco.tcl`, `make hold-eco`) extracts
it, puts a delay cell ahead of each endpoint under 3 ps of hold at SS or
FF and reroutes only the changed nets: after detailed routing a row buffer
macro's write addresses missed hold by up to 12.8 ps at FF, because that
macro's clock chain came out slower than estimated, and 10 delay cells
lifted the 10 endpoints under 3 ps to 8.4 ps or more by the ECO's own
estimate. The final stage steps
the cells of a hold path under 3 ps to slower flavors while setup at SS
stays at 10 ps or more, which lifts the other branch of one rerouted
address net from -2.4 to +9.8 ps, and it slows macro clocks that arrive
more than 66 ps (72 ps in release 1.2) before the latest register by its
own measure, which keeps the skew at 75.5 ps (81.4 ps with 72 ps in run
014).

**Release 1.2.1 is signed off.** Its build was made in a clean checkout
with an empty build folder (run 014, to detailed routing, commit 1cb6724)
and finished by run 015: `make signoff` at commit 79f3fd1, on a copy of
run 014's build folder, reran the hold ECO, the final stage, GDS, views,
own scripts and sign-off, the stages whose input content had changed (the
hold thresholds of `flow/hold_eco.tcl` and `flow/final_swap.tcl`, which
had been read as 0 ps), and `make signoff SIGNOFF_FLAGS=--record` at the
same commit reran the own scripts and the sign-off. Every own script
passed, and the recorded sign-off ended in
`SIGNOFF PASS bwe-r121: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
Its record, `runs/signoff.csv`, is commit 658002f. The release check,
`signoff run signoff/bwe_r121.toml --release`, ran on the same build at
commit 54393bf and ended in
`SIGNOFF PASS bwe-r121: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (record included).
`make signoff` in a clean clone of commit 807ba43 with an empty build
folder then rebuilt it from synthesis in 2 h 15 min: the final DEF is byte
for byte the same, every sign-off figure but a simulation time is equal,
and it ended in SIGNOFF PASS with every own script passed. Short excerpts
of run 015's hold ECO, hold, clock tree and timing reports are in
[runs/015_reports/](runs/015_reports/).

## Release 1.3

Release 1.3 adds inverted panels: `PANEL_MODE.INVERT` at offset 0x00C marks
the next panel inverted, and every pixel of it leaves the port as 15 - g
(doc/spec.rst section 9.1, doc/interface.rst section 6.6). It is made as a
functional ECO on the routed database of release 1.2, which stays exactly
buildable: the RTL, bench and flow scripts of release 1.2 are unchanged,
and the RTL, bench and model changes are patches in `eco/` that
`make eco-src` applies to a copy under `build/eco/src`. The ECO stage
(`make eco`, doc/eco.rst section 3) synthesizes the patched RTL with
release 1.2's script, finds the changed endpoints (`eco/endpoints.txt`,
`scripts/eco_patch.py`), copies their cones into the final database with
one XOR gate for each bit of the packed beat, stitches the 10 new
flip-flops into the scan chains beside the register of their stage,
repairs only the patch nets, reroutes incrementally and writes fill, GDS
and views from `build/eco`. Release 1.2 has no spare cells, so the ECO
adds and removes standard cells and reroutes nets: it changes every layer,
base layers included. The design review of the change is section 2 of
doc/design_review.rst (E1 to E14). Its patches are built on release 1.2's
RTL and do not hold the row counter mend of release 1.2.1.

**Release 1.3 is not signed off.** The ECO stage was brought up and run on
the final database of run 011 (run 012, [runs/012_eco_development.rst](runs/012_eco_development.rst)),
with the flow of commit bfbf645; `signoff run signoff/bwe_eco.toml` on that
database ended in SIGNOFF FAIL, and the figures below are run 012's. The
flow of commit 10a7461 holds a fix for each of run 012's misses other than
the goals and the record: clocks defined before the ECO's global route, so
that clock leaf nets with new flip-flops route on the clock layers; slew
repaired 30% below the limit; a port's hold cell taken as its buffer; the
ECO's own swap step, which leaves the clock network as it was; and the
units of the patch gates for the bus plan.

The one uninterrupted `make signoff-1.2` (then `make signoff`) from a clean checkout (run 013,
commit 10a7461, [runs/013_release_attempt.rst](runs/013_release_attempt.rst))
rebuilt release 1.2 to GDS and views with run 011's final figures (setup
+11.1 ps at SS, hold +25.1 and +4.7 ps), and stopped after 236.9 minutes in
the ECO's repair step: the repair had resized a start cell wider, and with
every start cell locked, legalization failed on one overlap (DPL-0033). No
sign-off configuration and no own script ran in it. The repair now gives
such a cell its start master back (4 cells); with that change the patch and
repair step ran through on run 013's release 1.2 database (setup +12.2 ps
at SS and no slew violation on placement estimates, 2,054 nets to
reroute), but the ECO was not routed again, so none of the fixes has been
judged on a routed database. Detailed routing of release 1.2 took 123
minutes on this machine (47 in run 011), and the whole clean-checkout run
did not fit in the time left. `signoff run --release` was not run on
either configuration. Release 1.2 stays signed off (below); its record is
run 011's.

ECO figures (run 012, flow of commit bfbf645, on run 011's database; not yet repeated with the flow of commit 10a7461):

| Figure | Goal | Release 1.2 (run 011) | Release 1.3 ECO (run 012) |
|---|---|---|---|
| Cells added | at most 800 | | **1,192** (1,121 patch cells, 71 repair cells) |
| Cells removed | at most 500 | | **866** |
| Cells resized | at most 50 | | 12 |
| Start cells moved | 0 | | 0 |
| Nets rerouted | at most 3,000 | | **3,029** |
| Setup at SS, extracted | >= 0 ps | +11.1 ps | +13.2 ps |
| Setup at FF | >= 0 ps | +209.0 ps | +212.0 ps (final stage) |
| Hold at SS and FF | >= 0 ps | +25.1 and +4.7 ps | +24.8 and +5.0 ps |
| Clock insertion and skew, SS | <= 350 and 80 ps | 342.6 and 77.0 ps | 341.7 and 75.6 ps (make eco-clock-tree); sign-off skew 79.7 ps |
| Hold cells | none | 2,323 | 2,326 |
| DRC markers after routing, DRC deck | 0 | 0 | 0 after 4 iterations (27 min); deck 0 |
| Slew at every pin, SS | <= 320 ps | 291 ps | **344.2 ps, 4 pins over** |
| Clock pin slew, TT | <= 60 ps | 50.2 ps | **109.3 ps, 23 pins over** |
| Placed cells | about 50,000 | 77,380 | 77,706 |
| Static IR drop, worst rail | <= 3% | 2.76% (VDD) | 2.76% (19.3 mV) |
| Power, workload at TT | none | 164.0 mW | 164.1 mW |
| ECO stage wall time | none | | 34.6 min, 27.1 of it in detailed routing |

Sign-off of run 012's database (`signoff run signoff/bwe_eco.toml`, flow of
commit bfbf645): `SIGNOFF FAIL bwe-eco: 25 passed; failed: frozen, clocks,
electrical, goals, record`. Passed among others: equiv (the ECO database
against the resynthesized netlist), rtl (against the patched RTL), gatesim
(every run on both netlists), bench (the patched bench with its invert
run), coverage and mutants on the patched RTL (99.5% lines, 98.2% branches;
28 of 30 and 19 of 20, the same three survivors as release 1.2, none in the
new logic), crossings with the new `PANEL_MODE` entry, slack in both modes
at every corner, routing, DRC, LVS and IR. The own scripts on the ECO's
database passed: scan shift through all 8 chains with the new flip-flops
(3,890 cycles), scan enable, four-state on the patched RTL, utilization,
SLVT share, clock tree (341.7 and 75.6 ps), hold classes and the views
read-back; the bus plan did not (`signoff/pending`).

Release 1.2's bench, unchanged, passes 11 of its 12 runs on the patched RTL
(the extra bench of the ECO configuration). Its `ahb` run fails there by the
change itself: it writes all ones to 0x00C as an unmapped address and
expects 0 back, and 0x00C is `PANEL_MODE` now. The patched bench probes
0x050 instead (design review finding E8).

## Release 1.2

Release 1.2 is commit 431153a, built from a clean checkout into an empty
build folder by `make signoff SIGNOFF_FLAGS=--record` (run 011,
[runs/011_release.rst](runs/011_release.rst)). In that build the sign-off
command ended in SIGNOFF PASS, and three own scripts stopped on a race
between the content stamps of the parallel own checks. Commit 4b6f206
fixes only that Makefile rule; `make signoff SIGNOFF_FLAGS=--record` then
ran again on the same build folder, rebuilt no stage, and passed: every own
script passed and the sign-off ended in
`SIGNOFF PASS bwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
Its record, `runs/signoff.csv`, is commit 70e0718.

**Release 1.2 is signed off.** The release check,
`signoff run signoff/bwe.toml --release`, ran on the same build at commit
70e0718 and ended in
`SIGNOFF PASS bwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(record included), and again at commit 2adcf64, which adds the records and
documents of this release and empties `signoff/pending`, with the same
result. Every own script of `make signoff` passed, among them
`make clock-tree` (insertion 342.6 ps, skew 77.0 ps). `signoff/pending`
holds no row of `bwe`. What stays open beyond the sign-off is listed under "Closed and
open" below.

Against release 1.1 (run 007, commit fc053ba) release 1.2 changes:

- **RTL match closed at its cause.** Yosys's `opt_merge` had merged
  registers whose equality holds only by induction, such as
  `u_coordgen.part_tail[0]` into `part_size[0]`, and the rtl check, which
  compares from matching start states, could not pair them. Synthesis now
  keeps every RTL register apart (`flow/synth.tcl`, at a cost of 319
  flip-flops), and the part count of the coordinate generator reads the
  size register where the size and tail tables agree, decided at
  elaboration (an RTL change after freeze whose reason is the rtl report).
  The rtl check passes with no `[[retimed]]` entry; its 'tool:' row and
  `make retimed-merge` are removed ([runs/009_development.rst](runs/009_development.rst)).
- **Clock tree within its limits.** The tree builder's root buffer is
  removed, the trunk's last buffer stands halfway to the farthest first
  branch, far leaf groups get their buffer halfway to their gate, each
  balance chain ends in the buffer drive and flavor that lands its branch
  nearest the target, branches are balanced on their latest leaf group,
  and late gates move only to nets within 40 um. `make clock-tree`:
  insertion 342.6 ps (was 360.7 ps) and skew 77.0 ps (was 79.9 ps) against
  350 and 80 ps.
- **Hold cells 2,323 instead of 5,110.** Scan inputs are repaired to a
  12 ps margin, other endpoints to 15 ps as before; 4,035 scan links sat
  between 12 and 15 ps and each took a delay cell
  ([runs/010_release_attempt.rst](runs/010_release_attempt.rst)).

Run 010, the first build of these changes, stopped in the final stage on
-9.6 ps of hold at FF between two gates hung on 170 and 200 um clock wires;
the 40 um limit on moves removes that cause. Release 1.1 is recorded in
[runs/007_release.rst](runs/007_release.rst) and
[runs/008_release_check.rst](runs/008_release_check.rst), release 1.0 in
[runs/005_release.rst](runs/005_release.rst). Short excerpts of the timing,
clock, IR and slew reports of run 011 are in
[runs/011_reports/](runs/011_reports/).

## RTL freeze

The RTL was frozen at commit d23a7b2 with `LANES` = 24. Two changes followed,
each with a report as its reason: the decompressor's clock gates open on
registered state instead of straight from the `band_valid` port (commit
f8cf55c, doc/spec.rst section 2.3), and the coordinate generator's part
count reads the size register in every bit where the size and tail tables
agree, so that the part stage holds no register that always equals another
(commit ebb70d4, the rtl report of releases 1.0 and 1.1). The outline is fixed in `flow/floorplan.tcl`: core
292.03 x 131.76 um (38,478.1 um2) and die 296.35 x 136.08 um (40,327.6 um2).

## Targets and results

Each target is set against its measured figure for release 1.2.1, from run
015 (commit 79f3fd1: the final build from run 014's routed database, its
own scripts and its recorded sign-off through `make signoff
SIGNOFF_FLAGS=--record`, and the release check), with release 1.2's figure
from run 011 (commit 431153a) beside it.

| Target | Limit | Release 1.2.1, run 015 | Release 1.2, run 011 | Source |
|---|---|---|---|---|
| Setup at SS, extracted | >= 0 ps | +15.6 ps (TT +155.3, FF +215.3) | +11.1 ps (TT +152.4, FF +209.0) | sign-off |
| Hold at SS, TT and FF | >= 0 ps | +15.7, +12.3 and +2.6 ps | +25.1, +14.6 and +4.7 ps | sign-off |
| Clock insertion delay at SS, all core_clk sinks | <= 350 ps | 337.1 ps | 342.6 ps | make clock-tree |
| Clock skew at SS, all core_clk sinks | <= 80 ps | 75.5 ps | 77.0 ps | make clock-tree |
| Clock pin slew at TT | <= 60 ps | 53.6 ps | 50.2 ps | sign-off |
| Slew at every pin | <= 320 ps | 285.7 ps at SS (`_128326_/A3`), no pin over | 291 ps at SS, no pin over | sign-off |
| Slew at the scan enable pins, SS | <= 320 ps | 159.0 ps | 154.7 ps | make scan-enable |
| Static IR drop | <= 3% per rail | VDD 2.76% (19.3 mV), VSS 2.33% (16.3 mV), at 163.7 mW | VDD 2.76%, VSS 2.33%, at 164.0 mW | sign-off; macro power an estimate |
| DRC and LVS | no marker beyond a stock block's | pass | pass | sign-off |
| Routing | no overflow, no marker | 0 overflow, 0 markers after 7 iterations (run 014), and after the hold ECO's reroute (run 015) | 0 overflow, 0 markers after 9 iterations | flow, sign-off routing |
| RTL match | every register matched | 6 of 6 items, no `[[retimed]]` entry | the same | sign-off |
| Cycles per chunk, sustained workload | <= 1.01 | 6,535 / 6,536 = 0.9998 | the same | sign-off bench |
| Chunk latency, coordinate register to port | <= 10 cycles | 9 cycles; **13, 18, 23 and 39** with a first chunk split at level 2, 3, 4 and 5 (missed; levels 4 and 5 from the split rule, doc/spec.rst section 3) | the same | sign-off bench |
| LANES | 24 to 32, nearest 50,000 cells | 24 | 24 | run 001, 06ceb2e |
| Standard cells | about 50,000 | 76,390 synthesized, 77,491 placed, 2,413 of them HB delay cells | 76,288 synthesized, 77,380 placed, 2,323 hold cells | sign-off, make vt-share |
| SRAM macros | 20 | 18 fakeregfile_128x64, 2 fakeram7_64x256 | the same | final database |
| Outline | die at most 40,328 um2, 2.2:1 at 50% | die 40,327.6 um2, core 292.03 x 131.76 um, 51.1% routed | the same | make utilization |
| SLVT share | <= 35% of cells | 13.7% | 13.8% | make vt-share |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routed, M8 and M9 power only | the same | sign-off |
| Scan chains | one set for each domain | 6 of 1,926 or 1,927 on core_clk, 2 x 185 on fabric_clk, all shift (3,886 cycles) | the same | make scan-shift |
| Line and branch coverage | >= 90% | 99.51% lines, 98.47% branches | 99.51% lines, 98.13% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95.0%) | the same | sign-off mutants |
| Power, sustained workload at TT | none | 163.7 mW (macro power an estimate) | 164.0 mW | sign-off |

## Chunk latency

The chunk latency is measured by the bench (`tb/bwe_tb.sv`, `FIGURE
chunk_latency_cycles`) at the ports, from the edge that takes a line
request, less the one edge of the request count, to the edge at which the
scanline's first beat loads the port register, with no other scanline
outstanding. The worst of the first streamed scanline and four idle
scanlines is 9 cycles against the bound of 10 (sign-off bench of run 011,
commit 431153a). The bus plan counts no register station on any bus, so no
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

Closed for release 1.2.1, with the run 015 figures above: the row counter
mend with its bench run (`row_gap`, and `make row-gap-bad` on release
1.2's RTL), the specification, the reference model and its cases, the RTL
of every unit with all 20 macros, the bench (12 runs, and release 1.2's
bench as the extra bench), the func and shift constraints, the floorplan at
the frozen outline, synthesis that keeps every register of the RTL, scan
stitching with its own shift simulation, the scan enable tree, the clock
tree with cloned gates, a trunk and trimmed balance chains (insertion and
skew met), hold repair by class with delay cells, the repair after global
routing with its slew margin, routing with no overflow and no marker, the
hold ECO on the routed database, the final-stage flavor swaps, fill, GDS,
the hand-off views with their read-back, the bus plan (doc/bus_plan.rst,
from run 015), the four-state reset run, the integration notes and the
recorded sign-off in both modes, which passed: lock, size, structure,
placement, bench, design, crossings, coverage, grid, equiv, rtl, lvs,
power, macros, parasitics, electrical, slack, corners, gatesim, ir,
exceptions, clocks, constrained, sdc, routing, drc, mutants and goals
(frozen, antenna, rebuilt, levels and faults do not apply to this block).
`signoff/pending` holds no row of `bwe` or `bwe-r121`; its rows are the
release 1.3 ECO's.

Open, with their figures:

- Hold at FF has a small margin: +2.6 ps at sign-off, at
  `u_regfile.mesh_staging[191]` from `ahb_hwdata[31]`; the worst core_clk
  endpoint is a write address of a row buffer macro of bank 4 at +4.8 ps
  (`runs/015_reports/hold_ff.txt`). The final stage's own worst hold at
  FF is +3.9 ps (`reports/final.txt`), so its 3 ps threshold does not
  reach every endpoint that the sign-off reads under 3 ps. Flat timing at a top can read hold a few ps worse than
  the block alone (doc/integration.rst, section 11.2).
- Release 1.2 (`make signoff-1.2`) runs the same final-stage script,
  whose hold section now acts under 3 ps; release 1.2 has not been
  rebuilt since run 011 (sign-off hold at FF +4.7 ps), so no run shows
  whether its final database would come out the same.
- A first chunk that the split rule divides at level 2, 3, 4 or 5 takes
  13, 18, 23 or 39 cycles to the port, over the 10-cycle bound
  (doc/spec.rst, section 3). Levels 2 and 3 are measured by the bench run
  split_first and recorded by the sign-off as
  `bench_chunk_latency_split_k2_cycles` and `_k3_cycles`; the bench prints
  the miss without failing on it.
- The balance chains are not kept off the launch side of setup-critical
  paths (`runs/011_reports/timing.txt`, run 011).
- Release 1.3 (the ECO on release 1.2) is not signed off and does not hold
  the row counter mend: its sign-off of run 012 failed on frozen, clocks,
  electrical, goals (1,192 cells added, 866 removed and 3,029 nets
  rerouted against 800, 500 and 3,000) and record, and its bus plan does
  not trace through the ECO's XOR gates. The flow of commit 10a7461 holds
  fixes for all but the goals and the record, not yet run through routing,
  and the clean-checkout run of release 1.2 and the ECO (run 013) stopped
  in the ECO's repair step. Each stands in `signoff/pending` with its
  cause.
- Hold repair still pads every endpoint other than a scan input to 15 ps,
  so most of the 2,408 delay cells sit on endpoints that were positive
  before repair.
- The cell count is 55% over the planned 50,000 at the smallest legal
  LANES (77,486 placed; the limit of the sign-off is 100,000), 319
  flip-flops of it from keeping every register of the RTL.
- Two of 30 mutants and one of 20 in control logic survive, because no
  legal port sequence shows them (doc/spec.rst, section 17).
- The `row_gap` run simulates 133 us, against at most 9 us for any other
  run, and gate-level simulation repeats it eight times (5 s a run on the
  synthesized netlist). Its bands A and B are all zeros, so the pixels do
  not tell which panel served the first two scanlines; their order, count
  and the final bank are checked instead.
- Timing through the SRAM macros uses their typical view derated by 10% at
  every corner, so those paths, and power and IR drop that rest on the
  macro power of the limits, are estimates.

## Test command

```
make ci
```

`make ci` runs the sign-off checks lock, design, bench, coverage and
mutants of release 1.2, of the release 1.3 ECO configuration
(`signoff/bwe_eco.toml`, on the patched copy that `make eco-src` applies
under `build/eco/src`) and of release 1.2.1 (`signoff/bwe_r121.toml`, on
the copy that `make r121-src` applies under `build/r121/src`), the
`row_gap` run on the mended RTL and on release 1.2's (`make row-gap
row-gap-bad`), the four-state reset run with its bad-input copies, the
flow through global placement, `signoff run --early` on the placed
database and the floorplan check with its bad-input copy. `.ci/run` calls
it; it took 28 minutes on this machine.

`make signoff` builds release 1.2.1 to GDS and the hand-off views in
`build/r121/bwe`, then runs its own scripts three at a time, each with its
log in `build/r121/own`, beside `signoff run signoff/bwe_r121.toml`, and
fails if any of them fails. The own scripts are scan shift, scan enable,
four-state, utilization, SLVT share, clock tree, bus plan, hold classes,
views read-back and `row_gap`, with their bad-input twins. In run 014 the
layout took 1 h 20 min to the end of detailed routing; in run 015 the hold
ECO took 34 min, the final stage 5 min and the views 7 min, and the own
scripts and the sign-off 23 min side by side.
`make signoff-1.2` does the same for release 1.2 and its ECO (release
1.3), as `make signoff` did in runs 011 and 013.

Flow targets, each restarting from the stage whose input content changed:
`make synth floorplan gp scan place cts grt route hold-eco final gds`, then
`make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC for
both modes, doc/integration.rst section 8). These build release 1.2 into
`build/bwe`; `make r121-STAGE` builds the same stage of release 1.2.1 into
`build/r121/bwe` (`make r121-layout` to GDS and views). The ECO: `make
eco-src eco-synth eco eco-gds eco-views` (results in `build/eco`). Other
targets: `make cases` (test cases from the model), `make report`, `make
picture`, `make bus-plan RUN=name`, `make clock-tree`, `make hold-classes`.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check; only its SIGNOFF PASS is a sign-off), Yosys 0.69 with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11, KLayout
and its Python module, GNU make and `flock` (util-linux, which keeps
detailed routing sessions one at a time), and OpenROAD-flow-scripts' ASAP7
platform in `/opt/orfs/flow/platforms/asap7` (read at run time, never
copied).

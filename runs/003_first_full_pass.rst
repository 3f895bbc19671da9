.. ============================================================================
.. 003_first_full_pass.rst
.. Scan, clock trees, routing and the first whole sign-off
.. ============================================================================

Run 003: first full pass to GDS
===============================

The frozen RTL (commit d23a7b2) was taken through every stage of the flow:
``make synth floorplan gp scan place cts grt route eco final gds``. Timing
in the flow is at SS and FF with the func SDC, 5% OCV derates and 10% on
the macros. The figures below name the report that gave them, under
``build/bwe/reports``.

Scan
----

``flow/scan.tcl`` stitched six chains of 1,874 flops on ``core_clk`` and
two of 185 on ``fabric_clk`` after global placement, and removed 11,614 of
the 11,634 tie cells of the scan swap. The 20 synchronizer flops keep theirs.
Placed timing after the stitching was +26.2 ps at SS (``summary.txt``),
against +69.6 ps in run 002e without chains. The scan enable loads the
flops' SE pins, and the worst endpoint is again the main clock gate of the
decompressor.

Clock tree
----------

The stock tree was tried first on the placed database. Its own latency
balancing pads the branches of small clock gates with delay buffers in
front of the gate, but it overshoots: the registers spread from 352 to
500 ps at SS with placement parasitics, the gates' clock pins from 230 to
413 ps. Macros hung on the nearest leaf of the ungated tree had up to
3.2 ns, because that tree has only eight register sinks and its leaves lay
up to 330 um away.

``flow/balance.tcl`` therefore removes the tree builder's padding (70
delay buffers) and feeds every clock gate, every group of free registers on
a leaf of the ungated tree and every macro through a chain of LVT BUFx4,
which grows one buffer a round until the branch's mean register arrival
meets the latest branch. The target is fixed in the first round, and a
chain grows only while the next buffer, at the delay that its last one
added, lands nearer to it. The run settled in 14 rounds
(``clock_branches.txt``).

=====================================  ================  =============
Tree                                   Latest branch     Register span
=====================================  ================  =============
Stock tree, latency balancing on       500 ps            352 to 500 ps
Stock tree, own balancing (trial)      435 ps            397 to 474 ps
Frozen RTL, own balancing (run 003)    467 ps            see below
=====================================  ================  =============

The latest branches are the large clock gates of the coordinate generator
and the aligner (384 to 1,024 registers). Their gates' clock pins arrive at
about 300 ps, and three or four buffer levels below the gate add about
150 ps. The root tree spends 146 ps from the southwest pin to its first
buffer in the centre and another 120 ps on its longest leaf wire, because
the tree builder takes the 98 gates of the ungated tree for macros and
spreads them over 25 long leaves. Four tree trials on the placed database
of this run set the latest branch as follows.

=========================================================  =============
Trial                                                      Latest branch
=========================================================  =============
Defaults, BUFx12 (run 003)                                 467.2 ps
Macro clusters of 10 within 60 um                          470.3 ps
Macro clusters of 6 within 40 um, registers within 40 um   445.9 ps
The same with BUFx24 at the root and BUFx16f               441.0 ps
The same with BUFx12 and buffers every 60 um               443.8 ps
Own BUFx24 trunk and H to eight taps                       547.3 ps
=========================================================  =============

The trunk trial failed because the tree builder then built three levels
below each tap for its twelve gates. None of the trials comes near the
350 ps limit, which would need the root stage under 200 ps and one level
less below the largest gates. The settings of run 003 were kept, since the
best trial gained only 26 ps.

Repair
------

``flow/repair.tcl`` repairs setup with the scan controls at 0. With them
free, the 11,600 scan enables were timed against the 943 ps period: a chain
of 30 BUFx24 that placement repair built on ``scan_en`` gave -2,499.6 ps at
the SE pins, and the first repair run stopped on it. Hold is repaired in
the func mode and then once more with the scan controls free and the SE
pins left out, for the QN to SI shift paths.

==========================  ==================  ======================
After                       Setup at SS         Hold at SS and FF
==========================  ==================  ======================
Tree and balancing          -131.1 ps           -69.8 ps
Repair (``cts.txt``)        -69.9 ps, 2 ends    +15.2 ps and +12.5 ps
Global route (``grt.txt``)  -40.6 ps            +0.4 ps and -2.5 ps
==========================  ==================  ======================

Hold repair inserted 12,968 buffers in the func mode and 5,051 for the
shift paths, which is why the cell count grows by a fifth. The two setup
misses after repair are clock gate enables. The main gate of the
decompressor takes ``band_valid`` from its port, whose 470 ps budget counts
from the mean register arrival, while the gate's own clock arrives 146 ps
before that mean, since its branch lies below it:

.. code-block:: text

   band_valid (in)                       1072.1  (470.0 input delay at 490.3)
   u_decomp.u_main_icg.u_cell/ENA        1270.2  arrival
   u_decomp.u_main_icg.u_cell/CLK        1286.9  clock, 3 chain buffers
   library setup time                     -56.6
   slack                                  -69.9

Global route
------------

Global routing on M2 to M7 with a layer adjustment of 0.25 had no overflow
and used 22.6% of the resources (``grt.log``), with 821,149 um of wire.

Detailed route and final stage
------------------------------

The first detailed route stopped at once: ``-bottom_routing_layer`` is
deprecated in this OpenROAD (DRT-0509), so the layers now come from
``set_routing_layers``. The second took 1 h 21 min on 12 threads, with a
peak of 34 GB, and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37319.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 7050.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 6327.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)

The final stage first stopped on a gap between SLVT cells that no R filler
may take (DPL-0050), so fillers now come in all three flavors. The scan port
buffers of ``flow/scan.tcl`` carry brackets in their names, which the SPEF
reader took for bus indices (STA-1648 and STA-1650 on 140 lines), so their
nets went without parasitics. The final stage renames them before writing.
With extracted parasitics the final stage reports setup at SS -56.2 ps and
hold at SS -4.8 ps and at FF -3.4 ps (``final.txt``).

Sign-off
--------

The first whole run (21 min on 8 cores) passed every check whose pending
row said it could not run yet, and showed five with real misses. Two were
configuration: three AHB inputs that the slave never decodes
(``ahb_haddr[1:0]``, ``ahb_htrans[0]``) are now listed under
``[[allow]]``, and 69 registers that synthesis merged with equal ones are
listed under ``[[retimed]]``, after which the rtl check has partners for
every register. A third came from the shift mode, which timed the removal
of ``core_rst_n`` at the reset synchronizer (-35.3 ps at SS) although the
tester holds the reset inactive while the chains shift; the shift SDC now
says so by case analysis. The second run, on the same database, is the one
recorded in ``runs/signoff.csv``. Its result is in the README.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` reads the final database and its SPEF, upsizes the clock
gates that drive more than eight flops directly, repairs the scan enable
slew with the scan controls free, then setup and hold (193 hold buffers,
47 slew buffers, 6 resized cells), legalizes only the changed cells and
routes incrementally. Its first version extracted parasitics in the same
session, and its detailed route reported 1,316,739 markers at 30% with
40 GB in use. The second reads the SPEF instead, but its detailed route
again took up the whole block and passed 33 GB at 20%, so it was stopped
before the machine ran out of memory. The incremental global route most
likely rewrote the guides of every net. The stage is kept as ``make eco``
outside the hand-off chain, and its misses stay in ``signoff/pending``.

Own scripts
-----------

==========================  =====================================================
Script                      Result on the routed database
==========================  =====================================================
``make scan-shift``         PASS, 8 chains, 3,780 cycles, 0 mismatches (593 s)
``make scan-shift-bad``     the copy with chain 3 a stage short fails on chain 3
``make four-state``         PASS, no control output unknown after reset
``make utilization``        54.0% of the core (50% at the start)
``make vt-share``           PASS, SLVT 10.0% of 93,443 cells
``make clock-tree``         FAIL, insertion 509.6 ps and skew 82.9 ps at SS
``make bus-plan``           16 buses wider than 64 bits, worst slack -56.2 ps (col)
==========================  =====================================================

The recorded sign-off run (19 min 23 s on 8 cores) ended as follows:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed   slew at 1,184 SE pins, 0.419 ns at SS
   OPEN  slack        32 of 39 items passed  setup/func/SS -0.056178 ns, 8 of 25333 endpoints
   OPEN  clocks       14 of 16 items passed  slew/func/TT 94.402 ps (at most 60), 17 of 11636 pins
   PASS  ir           ir_drop_pct 2.29, ir_drop_mv 16.0
   PASS  drc          drc_violations 0 (46948 markers in 18 rules that stock blocks break too)
   PASS  rtl          80 of 39690 compare points rest on 20000 random cycles
   SIGNOFF OPEN bwe (not signed off): 25 passed; open: slack, clocks, electrical

.. ============================================================================
.. 015_release.rst
.. Release 1.2.1: hold ECO and final hold swaps with their thresholds in ps
.. ============================================================================

Run 015: release 1.2.1, hold thresholds in ps
=============================================

``flow/hold_eco.tcl`` and the hold part of ``flow/final_swap.tcl`` gave
their 3 ps thresholds to ``find_timing_paths -slack_max`` as 3e-12, while
the tool reads the SDC's unit, ps, so both acted only on endpoints under
0 ps. The setup guard of the hold swaps compared ``worst_slack`` (ps) with
10e-12 in the same way, so it allowed a swap down to 0 ps of setup at SS
rather than to 10 ps. Commit 79f3fd1 passes all three in ps. Nothing else
changed in the flow, the RTL, the bench or the constraints.

Run 015 rebuilt release 1.2.1 from run 014's routed database. The build
folder was a copy of run 014's (clean checkout, commit 1cb6724), and ``make
signoff`` at commit 79f3fd1 reran only the stages whose input content had
changed: the hold ECO, the final stage, GDS, views, the own scripts and the
sign-off. Synthesis to detailed routing were not rerun; their inputs are
the same in content at both commits (the commits between them change only
documents, records and the two scripts above). Release 1.2 (``make
signoff-1.2``) runs the same final stage script; its database of run 011
was not rebuilt here.

Hold ECO
--------

The ECO's find step listed 10 endpoints under 3 ps at SS or FF on the
extracted routed database (run 014: the 5 under 0 ps). The five new ones
are two mesh staging registers behind ``ahb_hwdata`` (+2.3 and +1.2 ps at
FF), two read address pins of the even row buffer macro of bank 4 (+1.1,
+0.4 ps) and a write address pin of its odd macro (+0.1 ps). Each took one
delay cell, HB1xp67 nine times and HB2xp67 once, in RVT; 19 nets were
rerouted and the 2 nets of ``flow/hold_eco_release.txt`` taken up, and the
route ended with 0 markers in its first pass (1,688 s)
(``runs/015_reports/hold_eco.txt``).

The final stage stepped five macro clock chain buffers to slower flavors
(run 014: four) and, for hold, ``place7868`` and ``u_decomp.wr_addr[34]``
to RVT as in run 014, and ended at setup +15.6 ps and hold +15.7 and
+3.9 ps at SS and FF by its own measure (run 014: +0.4 ps at FF).

The sign-off's worst hold at FF is 1.3 ps under the final stage's: its
worst endpoint is ``u_regfile.mesh_staging[191]`` from ``ahb_hwdata[31]``
at +2.6 ps, which the final stage measured above 3 ps and so left alone
(``runs/015_reports/hold_ff.txt``). The worst core_clk endpoint is the
write address of the even row buffer macro of bank 4 at +4.8 ps.

==========================  ==================================================
Stage                       Time (wall clock, this machine)
==========================  ==================================================
Hold ECO                    34 min, 28 min of it routing (peak 32.9 GB)
Fill, swaps and GDS         5 min
Views                       7 min
Own scripts and sign-off    20 min side by side (first run), 23 min (recorded run)
==========================  ==================================================

Own scripts
-----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 79f3fd1, on the final
database of run 015:

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
``make scan-shift``         PASS, 8 chains, 3,886 cycles, 0 mismatches (576 s)
``make scan-shift-bad``     the netlist with a broken chain is rejected
``make scan-enable``        PASS, worst slew at a test enable 159.0 ps at SS
``make scan-enable-bad``    the database with enables cut from ``scan_en`` is rejected
``make four-state``         PASS on the mended RTL, and the four bad copies are rejected
``make utilization``        51.1% of the core (50.0% at the start)
``make vt-share``           PASS, SLVT 13.7% of 77,491 cells
``make clock-tree``         PASS, insertion 337.1 ps (limit 350 ps), skew 75.5 ps (limit 80 ps)
``make bus-plan``           PASS, 15 buses (doc/bus_plan.rst written from this database)
``make bus-plan-bad``       both bad inputs are rejected
``make hold-classes-bad``   both bad databases are rejected
``make measure-bad``        every measurement script rejects its bad input
``make views-check``        every view read back, setup 15.6 ps and hold 15.1 ps at SS
``make views-check-bad``    each bad copy is rejected
``make row-gap``            BENCH PASS on the mended RTL
``make row-gap-bad``        release 1.2's RTL fails ``row_gap`` on the third panel's pixels
==========================  ===========================================================

Sign-off
--------

First sign-off of the build (``make signoff``, commit 79f3fd1):

.. code-block:: text

   SIGNOFF PASS bwe-r121: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Recorded run (``make signoff SIGNOFF_FLAGS=--record``, commit 79f3fd1,
23 min), whose figures are in ``runs/signoff.csv`` from commit 658002f:

.. code-block:: text

   SIGNOFF PASS bwe-r121: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release check (``signoff run signoff/bwe_r121.toml --release``, commit
54393bf, same build, 18 min):

.. code-block:: text

   SIGNOFF PASS bwe-r121: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack of each mode and corner from its timing reports:
``runs/015_reports/timing.txt``.

Clean-checkout rebuild
----------------------

``make signoff`` then ran in a clean clone of commit 807ba43 with an empty
build folder, from synthesis on, in 2 h 15 min (synthesis 05:03, detailed
routing 05:31 to 06:17, hold ECO to 06:49, final database 06:52, sign-off
and own scripts to 07:18). Every stage report up to the final stage
(synthesis, floorplan, scan, tree, global route, routing markers, hold ECO
endpoints and cells, final swaps and figures) is equal to run 014's and
run 015's; the final DEF is byte for byte run 015's (the GDS differs only in
its header's date). The sign-off ended in

.. code-block:: text

   SIGNOFF PASS bwe-r121: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record compared, and of its 110 figures only
``rtl_simulation_s`` (2.9 s against 4.9 s) differs from the recorded
run's. Every own script passed.

Before and after
----------------

"Before" is run 014 (commit 1cb6724). Sign-off figures unless named
otherwise.

==================================  ===========================  ===========================
Figure                              Run 014                      Run 015
==================================  ===========================  ===========================
Placed cells (make vt-share)        77,486                       77,491
HB delay cells (final netlist)      2,408                        2,413
Hold ECO endpoints and cells        5 and 5                      10 and 10
Setup at SS, TT and FF (func)       +15.6, +156.0, +217.3 ps     +15.6, +155.3, +215.3 ps
Hold at SS, TT and FF (func)        +15.7, +10.3, +0.1 ps        +15.7, +12.3, +2.6 ps
Hold at FF, final stage's measure   +0.4 ps                      +3.9 ps
Insertion delay (make clock-tree)   333.8 ps                     337.1 ps
Skew (make clock-tree)              74.9 ps                      75.5 ps
Clock pin slew, worst (TT)          53.6 ps                      53.6 ps
Worst slew, func, SS                0.286 ns                     0.286 ns
Power at TT, sustained workload     163.7 mW                     163.7 mW
Static IR drop, VDD and VSS         2.76% and 2.33%              2.76% and 2.33%
Wire length                         666,363 um                   666,366 um
DRC                                 0                            0
==================================  ===========================  ===========================

Weakness found in the run: the final stage's worst hold at FF (+3.9 ps)
lies 1.3 ps above the sign-off's (+2.6 ps), so its 3 ps threshold does not
reach every endpoint that the sign-off reads under 3 ps. It is listed in
the README.

.. ============================================================================
.. 007_release.rst
.. Release 1.1: the slew margin at global route, routed and signed off
.. ============================================================================

Run 007: release 1.1
====================

Commit fc053ba was checked out into a new folder with an empty build folder
and built by ``make signoff SIGNOFF_FLAGS=--record``: every stage to GDS,
the hand-off views, the own scripts with their bad-input twins, and the
recorded sign-off run. Its only change to the flow of release 1.0 (run 005,
commit 87a7064) is the slew margin of the repair after global routing
(commit 0b6e049), and its other changes are the final stage's SPEF date and
the checks added since. The figures below name the report that gave them,
under ``build/bwe/reports`` of that build, or the sign-off check.

Flow
----

Up to the tree and its repair the run repeated run 005 exactly
(``cts.txt``: setup +0.2 ps, hold +29.6 and +14.2 ps). At global route the
repair, now working 30% below the slew limit, found 40 slew misses,
inserted 56 buffers in 34 nets and resized 6 cells, as in the trial of
runs.csv 006b, and timing after it was unchanged at +20.1 ps setup and
+10.2 ps hold at FF (``grt.txt``).

Detailed routing started with 36,627 markers (run 005: 35,714) and ended
with none after the sixth iteration, in 1 h 35 min at a peak of 33.3 GB on
12 threads. The final stage measured +3.7 ps of setup at SS before its
swaps and +23.1 ps after them (``final_unswapped.txt``, ``final.txt``): 9
data cells took their SLVT twins and 6 clock chain buffers a slower flavor.
The flow's own electrical report after the swaps lists no violator
(``final_electrical.txt``; run 005 listed 172 slew pins there).

==========================  =====================================
Stage                       Time (wall clock, this machine)
==========================  =====================================
Synthesis                   5 min
Floorplan and placement     14 min
Clock tree and repair       16 min
Global route and repair     8 min
Detailed route              1 h 44 min, 1 h 35 min of it routing
Fill, swaps and GDS         9 min
Views                       13 min
==========================  =====================================

Own scripts
-----------

==========================  ===========================================================
Script                      Result on the final database of run 007
==========================  ===========================================================
``make scan-shift``         PASS, 8 chains, 3,780 cycles, 0 mismatches (1,351 s)
``make scan-shift-bad``     the netlist with a broken chain is rejected (1,186 s)
``make scan-enable``        PASS, 11,867 test enables, worst slew 207.7 ps at SS
``make scan-enable-bad``    the database with enables cut from ``scan_en`` is rejected
``make four-state``         PASS, and the three bad copies (a reset removed) are rejected
``make utilization``        51.4% of the core (50.0% at the start)
``make vt-share``           PASS, SLVT 12.5% of the cells
``make clock-tree``         FAIL, insertion 360.7 ps (limit 350 ps); skew 79.9 ps passes
``make bus-plan``           PASS, 15 buses, no register station
``make bus-plan-bad``       both bad inputs are rejected
``make hold-classes-bad``   both bad databases are rejected
``make measure-bad``        every measurement script rejects its bad input
``make views-check``        every view read back, setup +23.1 ps and hold +12.1 ps at SS
``make views-check-bad``    each of the four bad copies is rejected
``make retimed-merge``      PASS, and its bad twin at 29 lanes fails
==========================  ===========================================================

Sign-off
--------

The recorded run (``make signoff SIGNOFF_FLAGS=--record``) ended as
follows; it rewrote ``runs/signoff.csv`` with the figures of run 007.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed   pending/*: nothing fails under the pending row bwe:electrical: remove the row
   OPEN  rtl          5 of 6 items passed     registers: 1 of 12232 registers' next states differ from the RTL: u_coordgen.part_count[0]
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bwe (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew and capacitance item of the electrical check passed in both
modes at all three corners (worst slew 0.280 ns at SS on ``_124617_/B1``,
against 0.32 ns), so the check failed only on its pending row from run 005,
which is now removed. The sign-off's figures (``runs/signoff.csv`` and
``report.json``) are set against run 005 below.

==================================  ========================  ========================
Figure                              Run 005                   Run 007
==================================  ========================  ========================
Setup at SS, TT and FF (func)       +8.7, +160.2, +213.2 ps   +23.1, +156.3, +210.6 ps
Hold at SS, TT and FF (func)        +12.3, +9.2, +3.7 ps      +12.1, +9.1, +3.6 ps
Setup at SS (shift, 10 ns)          +6,038.3 ps               +6,034.3 ps
Worst slew, func, SS                0.378 ns (172 pins over)  0.280 ns (none over)
Clock pin slew, worst (TT)          46.7 ps                   47.0 ps
Clock skew (sign-off's measure)     92.2 ps                   92.1 ps
Mean clock arrival, core_clk, SS    310.5 ps                  310.9 ps
Power at TT, sustained workload     162.8 mW                  162.8 mW (macros 137.6)
Static IR drop, VDD and VSS         2.64% and 2.22%           2.64% and 2.22%
Placed cells                        79,210                    79,265
Wire length                         660,091 um                660,035 um, 963,285 vias
DRC                                 0 violations              0 violations (45,955 stock markers)
Bench, coverage, mutants            pass                      pass, unchanged figures
==================================  ========================  ========================

Short excerpts of the timing, clock, IR and slew reports are in
``runs/007_reports/``.

The RTL match stays open on ``u_coordgen.part_count[0]``, as in run 005
(``runs/005_release.rst``): synthesis merged ``u_coordgen.part_tail[0]``
into ``part_size[0]``, and the check can decide the register neither from
unmatched start states nor with the merged register listed under
``[[retimed]]``. Both forms were run again with signoff 1.6d on the
database of run 005, with the same results ("nothing behind [[retimed]]
changed in the random cycles" for the second), so the 'tool:' row stays.
``make retimed-merge`` passed in this run and its bad twin failed.

Release check
-------------

The release check (``signoff run signoff/bwe.toml --release``) was started
on this build after the record had been committed (commit b544fca), and the
machine stopped before it ended, taking the build folder with it; it gave
no result. The build was repeated from a clean checkout and the release
check run on it as run 008 (``runs/008_release_check.rst``).

.. ============================================================================
.. 014_release.rst
.. Release 1.2.1: row counter mend, new run of release 1.2's flow
.. ============================================================================

Run 014: release 1.2.1
======================

Release 1.2.1 is release 1.2 with one RTL change in ``bwe_coordgen``: an
armed panel switches in only while the end of its band lies at most 32,767
rows past ``rows_written`` (specification sections 7.2 and 9, design review
section 3). Without it, panels that read no band row moved ``row_release``
a whole ``SOURCE_ROWS`` ahead of the writer each, and after two blank
panels of 32,767 rows the signed 16-bit row compares read the counters in
the wrong order: the next panel read rows never written and the writer
stopped for good. The change and the bench run that shows the defect
(``row_gap``) are patches in ``r121/`` on copies of release 1.2's RTL and
bench, which stay as they were.

The layout is a new run of release 1.2's flow on the patched copy, in a
clean checkout with an empty build folder. ``make r121-layout`` at commit
c0444ed ran synthesis to detailed routing and stopped in the final stage
on its own hold check: -12.8 ps at FF. Three fixes followed, each pulled
into the same checkout, and ``make signoff SIGNOFF_FLAGS=--record`` then
reran only the stages whose inputs had changed:

1. Commits 4b8a0d4 and 7bc2550 add the hold ECO on the routed database
   (below). A trial of its first two steps by hand on the same database
   came first and was stopped during its route. Its first detailed route stopped in its third iteration on
   DRT-1231 at two scan inputs of nets that the ECO had not touched, as
   the release 1.3 ECO's had (run 012). Their nets are taken up before the
   route now (``flow/hold_eco_release.txt``), and the route retries on any
   further such pin.
2. Commit 9b9ecb3: the reroute shortened the shared address net of the
   macro, and its other branch came out at -2.4 ps at FF. The final stage
   now steps the cells of such a path to slower flavors.
3. Commit 1cb6724: the first sign-off of the build failed on crossings (the
   band-room flag takes ``SOURCE_ROWS`` from the register file in the cycle
   of a START, a path with no ``[[crossing]]`` entry), and ``make
   clock-tree`` measured 81.4 ps of skew at SS against 80 ps: the mesh
   macro ``u_bank_b`` was 71.6 ps early by the final stage's own measure,
   under its 72 ps threshold. The entry is added (qualified, like the
   next-panel registers), and release 1.2.1's threshold is 66 ps.

Changes against release 1.2 (run 011):

* RTL (``r121/rtl.patch``): the band-room flag ``band_room`` in
  ``bwe_coordgen``, a registered compare of base + ``SOURCE_ROWS`` -
  ``rows_written`` against 32,767, formed one cycle ahead; 1 flip-flop, 1
  clock gate.
* Bench (``r121/tb.patch``): run ``row_gap``, the twelfth run of the
  patched bench in place of the second stall run, which runs with release
  1.2's unchanged bench as the extra bench of ``signoff/bwe_r121.toml``.
  ``make row-gap-bad`` shows release 1.2's RTL failing it on the pixels of
  the third panel.
* Flow: the hold ECO on the routed database (``flow/hold_eco.tcl``, ``make
  hold-eco``) between detailed routing and the final stage; in the final
  stage, flavor steps for hold and the early macro clock threshold at
  66 ps (``FINAL_MACRO_EARLY_PS``; release 1.2 keeps 72 ps).

Flow
----

Synthesis gave 76,370 cells and 12,023 flip-flops (release 1.2: 76,288).
After the tree and its repair: setup +10.7 ps at SS, hold +15.8 and +5.3 ps
at SS and FF (``cts.txt``). After the repair at global route: +23.0 ps,
+20.5 and +10.0 ps (``grt.txt``), no overflow. Detailed routing started
with 36,631 markers and ended with none after its seventh iteration.

The first final stage measured setup +13.4 ps at SS and hold +13.6 and
-12.8 ps at SS and FF. The five endpoints under 0 ps were write address
pins of the row buffer macros of bank 4 and two mesh staging registers
behind ``ahb_hwdata``. The worst path (``runs/014_reports/hold_ff.txt``)
launches at 170.3 ps and reaches ``waddr_in[5]`` at 242.2 ps, while the
macro's write clock arrives at 197.0 ps through a BUFx16f that drives 50 fF
with a 37 fF wire ahead of it (99.3 ps). The global route's estimate had
that chain faster, so the repair at global route (10 ps margin) left the
path at +10.0 ps.

The hold ECO (``reports/hold_eco.txt``) put one delay cell ahead of each
endpoint (HB1xp67 four times and HB2xp67 once, RVT), 9 nets to reroute and
2 more taken up for the DRT-1231 pins; the route ended with 0 markers in
1,491 s (4 iterations, each over the whole die). The final stage then
measured setup +15.6 ps and hold +15.7 and -2.4 ps; its swaps stepped
``place7868`` and ``u_decomp.wr_addr[34]`` to RVT (-2.4 to +9.8 ps at that
endpoint) and four macro clock chain buffers to slower flavors, and ended
at setup +15.6 ps and hold +15.7 and +0.4 ps.

==========================  ==================================================
Stage                       Time (wall clock, this machine)
==========================  ==================================================
Synthesis                   3 min
Floorplan and placement     4 min
Clock tree and repair       10 min
Global route and repair     5 min
Detailed route              59 min, 54 min 56 s of it routing, peak 32.4 GB
Hold ECO                    28 min, 25 min of it routing
Fill, swaps and GDS         4 min
Views                       7 min
Own scripts and sign-off    21 min, side by side
==========================  ==================================================

Weakness found in the closing work: ``flow/hold_eco.tcl`` and the hold
part of ``flow/final_swap.tcl`` pass their 3 ps thresholds to
``find_timing_paths -slack_max`` in seconds (3e-12), while the tool reads
the value in the SDC's unit, ps. Both therefore act on endpoints under
0 ps, not under 3 ps, as their comments say; run 014 was built so, and its
worst hold at FF is the +0.4 ps above. Correcting the unit changes the
result, so it is left for the next build of the release and listed in
the README.

Own scripts
-----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 1cb6724, on the final
database of run 014:

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
``make scan-shift``         PASS, 8 chains, 3,886 cycles, 0 mismatches (622 s)
``make scan-shift-bad``     the netlist with a broken chain is rejected
``make scan-enable``        PASS, 12,191 test enables, worst slew 159.0 ps at SS
``make scan-enable-bad``    the database with enables cut from ``scan_en`` is rejected
``make four-state``         PASS on the mended RTL, and the four bad copies are rejected
``make utilization``        51.1% of the core (50.0% at the start)
``make vt-share``           PASS, SLVT 13.7% of 77,486 cells
``make clock-tree``         PASS, insertion 333.8 ps (limit 350 ps), skew 74.9 ps (limit 80 ps)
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

Recorded run (``make signoff SIGNOFF_FLAGS=--record``, commit 1cb6724,
19 min):

.. code-block:: text

   SIGNOFF PASS bwe-r121: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release check (``signoff run signoff/bwe_r121.toml --release``, commit
4411131, same build):

.. code-block:: text

   SIGNOFF PASS bwe-r121: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first sign-off of the build (commit 9b9ecb3, stopped once the failures
were read) failed on crossings and passed every other check that had run
by then, clocks and slack among them; ``make clock-tree`` failed on
81.4 ps of skew.

Before and after
----------------

"Before" is release 1.2 (run 011, commit 431153a). Sign-off figures unless
named otherwise.

==================================  ===========================  ===========================
Figure                              Release 1.2 (run 011)        Release 1.2.1 (run 014)
==================================  ===========================  ===========================
Synthesized cells (sign-off)        76,288                       76,390
Placed cells                        77,380                       77,486
Hold cells                          2,323                        2,408 HB delay cells
Setup at SS, TT and FF (func)       +11.1, +152.4, +209.0 ps     +15.6, +156.0, +217.3 ps
Hold at SS, TT and FF (func)        +25.1, +14.6, +4.7 ps        +15.7, +10.3, +0.1 ps
Insertion delay (make clock-tree)   342.6 ps                     333.8 ps
Skew (make clock-tree)              77.0 ps                      74.9 ps
Clock pin slew, worst (TT)          50.2 ps                      53.6 ps
Worst slew, func, SS                0.291 ns                     0.286 ns
Power at TT, sustained workload     164.0 mW                     163.7 mW
Static IR drop, VDD and VSS         2.76% and 2.33%              2.76% and 2.33%
Wire length                         662,800 um                   666,363 um
DRC                                 0                            0
``row_gap`` run                     fails (third panel)          passes
==================================  ===========================  ===========================


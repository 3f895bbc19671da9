.. ============================================================================
.. 011_release.rst
.. Release 1.2: RTL match closed at its cause, clock tree within its limits
.. ============================================================================

Run 011: release 1.2
====================

Commit 431153a was checked out into a new folder with an empty build folder
and built by ``make signoff SIGNOFF_FLAGS=--record``: every stage to GDS,
the hand-off views, the own scripts with their bad-input twins, and the
recorded sign-off run. The sign-off command ended in SIGNOFF PASS, but
three own scripts (``scan-shift``, ``scan-enable``, ``scan-enable-bad``)
stopped before they ran: the own checks, now three at a time, each checked
the content stamps of the stages and raced on one temporary file name.
Commit 4b6f206 changes only that stamp rule in the Makefile. It was pulled
into the same checkout and ``make signoff SIGNOFF_FLAGS=--record`` ran
again on the same build folder: no stage ran again, since no input's
content had changed, and every own script and the sign-off command passed.
Its record is ``runs/signoff.csv`` (commit 70e0718). The release check,
``signoff run signoff/bwe.toml --release``, then ran on the same build at
commit 70e0718 and passed (below).

Changes against release 1.1 (runs 009 and 010 decided them):

* RTL (commit ebb70d4): in the coordinate generator's part stage, the part
  count reads the size register in every bit where the size and tail
  tables agree, decided at elaboration.
* Synthesis (commit 66ee59b): every RTL register keeps a flip-flop of its
  own; ``[[retimed]]``, the rtl 'tool:' row and ``make retimed-merge`` are
  removed.
* Clock tree (commits 235ca4a and 6cfcd27): no root buffer below the trunk,
  the trunk's last buffer halfway to the farthest first branch, far leaf
  groups' buffers halfway to their gate, chain heads trimmed by drive and
  flavor, branches balanced on their latest leaf group less 5 ps, and late
  gates moved only to nets within 40 um.
* Hold repair (commit 431153a): scan inputs to 12 ps, other endpoints to
  15 ps.
* ``make signoff`` runs the own checks three at a time beside the sign-off
  command (commit b5e1a0e), with race-free stamps (commit 4b6f206).

Flow
----

After the tree and its repair: setup +19.8 ps at SS, hold +31.1 and +9.7 ps
at SS and FF (``cts.txt``), 2,312 hold cells. After the repair at global
route: +20.8 ps and +31.4 and +10.1 ps (``grt.txt``), no overflow. Detailed
routing started with 36,998 markers and ended with none after the ninth
iteration. The final stage measured -8.3 ps of setup at SS before its swaps
and +11.1 ps after them (``final_unswapped.txt``, ``final.txt``): 22 data
cells took their SLVT twins and one macro clock chain buffer a slower
flavor.

==========================  =====================================
Stage                       Time (wall clock, this machine)
==========================  =====================================
Synthesis                   2 min
Floorplan and placement     5 min
Clock tree and repair       9 min
Global route and repair     3 min
Detailed route              47 min, 42 min 53 s of it routing, peak 32.6 GB
Fill, swaps and GDS         4 min
Views                       2 min
Own scripts and sign-off    about 20 min, side by side (second make signoff)
==========================  =====================================

Own scripts
-----------

Second ``make signoff`` (commit 4b6f206), on the final database of run 011:

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
``make scan-shift``         PASS, 8 chains, 3,886 cycles, 0 mismatches (496 s)
``make scan-shift-bad``     the netlist with a broken chain is rejected
``make scan-enable``        PASS, 12,188 test enables, worst slew 154.7 ps at SS
``make scan-enable-bad``    the database with enables cut from ``scan_en`` is rejected
``make four-state``         PASS, and the four bad copies (a reset removed) are rejected
``make utilization``        51.1% of the core (50.0% at the start)
``make vt-share``           PASS, SLVT 13.8% of the cells
``make clock-tree``         PASS, insertion 342.6 ps (limit 350 ps), skew 77.0 ps (limit 80 ps)
``make bus-plan``           PASS, 15 buses (doc/bus_plan.rst rewritten with the run's name)
``make bus-plan-bad``       both bad inputs are rejected
``make hold-classes-bad``   both bad databases are rejected
``make measure-bad``        every measurement script rejects its bad input
``make views-check``        every view read back, setup +11.1 ps and hold +25.1 ps at SS
``make views-check-bad``    each bad copy is rejected
==========================  ===========================================================

Sign-off
--------

Recorded run (``make signoff SIGNOFF_FLAGS=--record``, commit 4b6f206):

.. code-block:: text

   SIGNOFF PASS bwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release check (``signoff run signoff/bwe.toml --release``, commit 70e0718,
same build, 20 min):

.. code-block:: text

   SIGNOFF PASS bwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release check ran again at commit 2adcf64 (records, documents and the
empty ``signoff/pending``) on the same build, with the same result, and
``.ci/run`` passed from a clean clone of that commit with an empty HOME in
11 min.

The rtl check passed (6 of 6 items) with no ``[[retimed]]`` entry, and
equiv, gatesim, bench, coverage and mutants passed on the changed RTL and
netlist. ``signoff/pending`` holds a row for the clock tree only; nothing
fails under it, so it is removed.

Before and after
----------------

"Before" is release 1.1 (run 007, commit fc053ba; runs 008 repeated it).
Sign-off figures unless named otherwise.

==================================  ===========================  ===========================
Figure                              Release 1.1 (run 007)        Release 1.2 (run 011)
==================================  ===========================  ===========================
RTL match (rtl)                     5 of 6 items: ``registers``  6 of 6 items, no
                                    fails on part_count[0]       ``[[retimed]]`` entry
Insertion delay (make clock-tree)   360.7 ps                     342.6 ps
Skew (make clock-tree)              79.9 ps                      77.0 ps
Clock skew (sign-off's measure)     92.1 ps                      78.1 ps
Mean core_clk arrival, SS           310.9 ps                     304.9 ps
Clock pin slew, worst (TT)          47.0 ps                      50.2 ps
Setup at SS, TT and FF (func)       +23.1, +156.3, +210.6 ps     +11.1, +152.4, +209.0 ps
Hold at SS, TT and FF (func)        +12.1, +9.1, +3.6 ps         +25.1, +14.6, +4.7 ps
Hold cells, final database          5,110                        2,323
Synthesized cells                   75,677                       76,288
Placed cells                        79,265                       77,380
Registers                           11,636                       11,950
Worst slew, func, SS                0.280 ns                     0.291 ns
Power at TT, sustained workload     162.8 mW (macros 137.6)      164.0 mW (macros 137.6)
Static IR drop, VDD and VSS         2.64% and 2.22%              2.76% and 2.33%
Wire length                         660,035 um                   662,800 um, 965,442 vias
DRC                                 0 (45,955 stock markers)     0 (46,894 stock markers)
==================================  ===========================  ===========================

Hold cells by the first cell of each chain (run 009's classification),
release 1.1's tree on the development netlist after the tree stage, and
run 011 in its final database: to scan inputs 3,202 and 358, to scan
inputs and logic on one net 1,105 and 0, register to logic 619 and 1,814,
port to logic 136 and 141, other 7 and 10. The padding moved from the
scan links to the data paths that had shared their cells; 2,787 fewer in
all. The register count at release 1.1 is the number of register clock
pins of its ``make clock-tree`` report.

Short excerpts of the timing, clock, IR and slew reports are in
``runs/011_reports/``.

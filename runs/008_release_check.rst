.. ============================================================================
.. 008_release_check.rst
.. Release 1.1 built again from a clean checkout, recorded and release-checked
.. ============================================================================

Run 008: release check of release 1.1
=====================================

The release check of run 007 gave no result, because its machine stopped
while it ran and the build folder went with it. Commit 993244f, whose RTL,
constraints and flow are those of release 1.1 (commit fc053ba) and which
adds the bench run split_first, was therefore checked out into a new folder
with an empty build folder and built by ``make gds views``. On that build
the following ran, in this order:

1. ``signoff run signoff/bwe.toml --release``, at commit 993244f;
2. the own scripts of ``make signoff`` with their bad-input twins, and
   ``signoff run signoff/bwe.toml --record``, which added the four
   split-first latency figures of the bench to ``runs/signoff.csv``
   (commit 0daa0a6);
3. ``signoff run signoff/bwe.toml --release`` again, at commit 0daa0a6.

Flow
----

Every figure of the flow repeated run 007 exactly, at the same fixed
thread counts: setup +0.2 ps and hold +29.6 and +14.2 ps after the tree
and its repair (``cts.txt``), +20.1 ps and +10.2 ps after the repair at
global route (``grt.txt``), 36,627 markers at the first detailed-route
iteration and none after the sixth, +3.7 ps before the final stage's swaps
and +23.1 ps after them (``final_unswapped.txt``, ``final.txt``). This
machine was faster than that of run 007.

==========================  =====================================
Stage                       Time (wall clock, this machine)
==========================  =====================================
Synthesis                   2 min
Floorplan and placement     5 min
Clock tree and repair       7 min
Global route and repair     3 min
Detailed route              46 min, 43 min of it routing, peak 32.5 GB on 12 threads
Fill, swaps and GDS         5 min
Views                       6 min
Release check               16 min (first), 15 min (second)
==========================  =====================================

Own scripts
-----------

==========================  ===========================================================
Script                      Result on the final database of run 008
==========================  ===========================================================
``make scan-shift``         PASS, 8 chains, 3,780 cycles, 0 mismatches (413 s)
``make scan-shift-bad``     the netlist with a broken chain is rejected (422 s)
``make scan-enable``        PASS, 11,867 test enables, worst slew 207.7 ps at SS
``make scan-enable-bad``    the database with enables cut from ``scan_en`` is rejected
``make four-state``         PASS, and the bad copies (a reset removed) are rejected
``make utilization``        51.4% of the core (50.0% at the start)
``make vt-share``           PASS
``make clock-tree``         FAIL, insertion 360.7 ps (limit 350 ps); skew 79.9 ps passes
``make bus-plan``           PASS
``make bus-plan-bad``       both bad inputs are rejected
``make hold-classes-bad``   both bad databases are rejected
``make measure-bad``        every measurement script rejects its bad input
``make views-check``        every view read back, setup +23.1 ps and hold +12.1 ps at SS
``make views-check-bad``    each of the four bad copies is rejected
``make retimed-merge``      PASS, and its bad twin at 29 lanes fails
==========================  ===========================================================

Sign-off
--------

The first release check, at commit 993244f, ended as follows.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 684 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
           bench_chunk_latency_split_cycles, bench_chunk_latency_split_k1_cycles,
           bench_chunk_latency_split_k2_cycles, bench_chunk_latency_split_k3_cycles
   SIGNOFF FAIL bwe (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record of run 007 predates the bench run split_first, whose figures the
release requires in ``runs/signoff.csv``. The recorded run on the same
build ended in ``SIGNOFF OPEN bwe (not signed off): 27 passed; open: rtl``
and wrote the four figures (10, 13, 18 and 18 cycles); every other figure
equals run 007's. The second release check, at commit 0daa0a6, ended as
follows.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 536 s
           fail registers: 1 of 12232 registers' next states differ from the RTL: u_coordgen.part_count[0]
           [open: tool: runs 005 and 007 (releases 1.0 and 1.1): ...]
   SIGNOFF FAIL bwe (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, record among them. A release allows nothing
open, so the 'tool:' row of the RTL match (``signoff/pending``,
``runs/007_release.rst``) fails it. Release 1.1 is not signed off: the
RTL match stays open under that row with ``make retimed-merge`` standing
in, and the own clock-tree script misses the insertion delay by 10.7 ps.

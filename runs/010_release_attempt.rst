.. ============================================================================
.. 010_release_attempt.rst
.. First release build of release 1.2, stopped by hold at FF in the final stage
.. ============================================================================

Run 010: first release build of release 1.2 (failed)
=====================================================

Commit b5e1a0e (the RTL change, the synthesis that keeps registers apart,
the first clock tree changes of run 009 and the parallel own checks) was
checked out into a new folder with an empty build folder and built by
``make signoff SIGNOFF_FLAGS=--record``. The final stage stopped it: after
detailed routing, hold at FF was -9.6 ps, and ``flow/final_swap.tcl`` ends
with an error when hold is below 0 ps. No GDS, views, own scripts or
sign-off run followed. The figures below are from its reports and from
scripts run on its databases afterwards, each named.

Flow
----

==========================  ======================================================
Stage                       Result (report under ``build/bwe/reports`` of the run)
==========================  ======================================================
Synthesis                   76,268 cells, 11,950 flip-flops
Tree stage, estimate        insertion 364.8 ps, mean 339.3 ps, skew 63.8 ps [1]_
Tree and repair             setup +10.5 ps at SS, hold +34.0 and +4.4 ps at SS and FF (``cts.txt``)
Hold cells after the tree   5,153 (instances named ``hold*`` in ``4_cts.odb``)
Global route and repair     setup +13.2 ps, hold +34.0 and +9.7 ps (``grt.txt``)
Detailed route              no marker after the last iteration, 46 min 20 s, peak 32.3 GB
Fill, extracted             setup +6.2 ps at SS, hold +28.3 ps at SS and **-9.6 ps at FF** (``final_unswapped.txt``)
Clock tree, extracted       insertion 363.4 ps, mean 317.9 ps, skew 100.2 ps [2]_
==========================  ======================================================

.. [1] ``make clock-tree MEASURE_PARASITICS=estimate`` on a copy of its
   ``4_2_balance.odb``.
.. [2] ``make clock-tree`` on its ``5_3_fill.odb`` (the routed and filled
   database before the final stage's swaps), with OpenRCX extraction.

Causes
------

The tree stage was about 15 ps later than on the development build of
run 009, although the tree code was the same: on this placement the tree
builder moved the trunk's last buffer to the tap at the end of a 137 um
wire, and the slew sizing made it a BUFx24 there (40.8 ps with 94 ps of
input slew). Scratch timing on the balanced database put the register
mean 15 ps earlier with that buffer halfway along its wire, and a leaf
group of two registers 91 um from its gate was the latest group, 13.5 ps
after the next (``reports/clock_tail.txt``).

The hold miss at FF is on a shift path, ``u_aligner.capture[895]`` to
``u_aligner.capture[696]/SI``, between two clones of the aligner's capture
gate that the balance stage had moved to the trunk's first net: their
BUFx4 wire drivers stood at the clock pin and drove 170 and 200 um of wire
to the gates. Balanced at SS with placement estimates, the two gates
arrived 70 ps apart at FF after extraction (clock arrivals 179.0 and
249.2 ps at the registers), more than the path's three hold buffers cover.
The same long wires made the aligner's capture registers the latest sinks
(363.4 ps), while the register mean fell from 339.3 ps in the estimate to
317.9 ps after extraction.

The scan inputs' hold slack was compared between ``4_cts.odb`` (placement
estimate) and the filled database (extracted), with the func constraints
and the scan controls free, as in the repair: at FF it changed by -0.3 ps
at the median, -1.9 ps at the 5th percentile, -4.4 ps at the 1st and
-18.1 ps at the 0.1st; the 95 inputs that lost more than 5 ps lie in
branches fed through long wires (coordinate generator row gates, the next
line registers and the aligner). The 15 ps hold margin of the repair had
put a delay cell on 4,373 of 11,928 scan inputs, 4,035 of them at 12 ps or
more before the repair.

The RTL match passed on this build: ``signoff run --only rtl,equiv`` with a
copy of the configuration whose ``files.odb`` named the filled database
gave rtl PASS (6 of 6 items, 87 s) and equiv PASS (6 of 6 items, 36 s),
with no ``[[retimed]]`` entry.

Fixes (commits 6cfcd27 and 431153a)
-----------------------------------

* ``flow/cts.tcl``: the trunk's last buffer stands halfway between the
  buffer before it and the farthest first branch of the tree; a leaf group
  more than 40 um from its gate gets its buffer halfway to the gate.
* ``flow/balance.tcl``: a late gate moves only to a net whose driver is
  within 40 um; branches are balanced on the mean of their latest leaf
  group less 5 ps where that is later than their mean.
* ``flow/repair.tcl``: scan inputs are repaired to 12 ps, all other
  endpoints to 15 ps as before.

On the development build of run 009 with the release netlist, and with
these fixes but for the 40 um limit on moves, the tree stage estimated
342.0 ps of insertion, a mean of 329.9 ps and 58.3 ps of skew, with no
leaf group more than 9.6 ps after the target, and the repair with a 10 ps
scan margin left 2,001 hold cells (setup +5.6 ps, hold +30.3 and +6.0 ps
after repair). The limit on moves and the 12 ps scan margin were not
tried before run 011, the release build with all of them.

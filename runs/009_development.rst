.. ============================================================================
.. 009_development.rst
.. RTL match and clock tree tail: trials on a development build
.. ============================================================================

Run 009: RTL match and clock tree tail, development build
=========================================================

Release 1.1 (runs 007 and 008) missed two bars: the RTL match (``rtl``)
failed on ``u_coordgen.part_count[0]``, held as a 'tool:' row, and the own
script ``make clock-tree`` measured 360.7 ps of insertion delay against
350 ps. This run decided the fixes on a development build of the working
tree, restarted from synthesis, and judged each at the earliest stage that
shows it: the RTL match on a database of the new netlist, the tree at the
tree stage with placement parasitics. The release build that took them is
run 010 (``runs/010_release.rst``).

RTL match
---------

Cause
~~~~~

The rtl check compares next states register by register from matching
start states (``signoff help logic``, section "equiv, rtl"). Yosys's
``opt_merge``, which runs inside every ``opt`` of the ``synth`` script,
merges flip-flops whose inputs are the same cells. At 24 lanes the part
stage's size and tail tables are equal in every entry, so ``part_tail``
loaded the same bits as ``part_size`` and was merged into it; the check
then had no partner for ``part_tail[0]`` and could not prove
``part_count[0]``, which reads it when a chunk's last part is next.

Two changes remove the cause:

1. RTL (commit ebb70d4). Where the size and tail tables agree in a bit for
   every entry, decided at elaboration by the constant function
   ``tail_differs`` over the same sums as the tables, the part count is the
   size register's own bit, and no count or tail register is built for it.
   At 24 lanes that is every bit, so the part stage holds no register that
   always equals another. At 29 lanes the registers of the differing bits
   are built (checked by elaborating ``bwe_coordgen`` at ``LANES = 29``).
   This is an RTL change after freeze; its reason is the rtl report of
   releases 1.0 and 1.1.
2. Synthesis (commit 66ee59b). The keep attribute is put on every
   flip-flop after ``proc`` and taken off after mapping, so ``opt_merge``
   merges no register with another, while ``opt_dff`` and ``opt_clean``
   still remove constant and unread ones. This also covers merges that
   other netlists may bring: the RTL change alone moved ``opt_merge`` to
   other pairs (below).

Trials
~~~~~~

Each trial ran ``signoff run --only rtl`` with a copy of ``signoff/bwe.toml``
whose ``files`` named the trial's netlist and database (the copies were
not kept).

==  =========================================  ====================  ===============================================
#   Netlist and database                       ``[[retimed]]``       rtl check
==  =========================================  ====================  ===============================================
a   RTL change only; placed database           release 1.1 list      FAIL: 72 registers differ, 21 macro inputs
b   same                                       none                  FAIL: the same 72 and 21 points
c   same                                       the 76 "only in the   FAIL: the same 72 and 21 points
                                               RTL" points of a
d   RTL change and keep; floorplan database    none                  PASS, 6 of 6 items, 80 s
==  =========================================  ====================  ===============================================

With the RTL change alone, synthesis merged other pairs than in release
1.1: read address bits 0, 2 and 3 of the odd row buffer macros of banks 1
to 7 (release 1.1: bits 0 and 1), besides the sign-extension bits of
``sum_slope`` and low bits of the e1 and e2 multiples. The check's
``points.txt`` of trials a to c read, in part::

   unmatched macros u_rowbuf.g_bank[7].u_odd.u_macro/raddr_in[0]
   unmatched macros u_rowbuf.g_bank[7].u_odd.u_macro/raddr_in[2]
   differs registers u_coordgen.sum_span_u[10]
   undecided registers g_lane[0].u_lane.grey[0]
   only in the RTL: u_coordgen.sum_slope_u[38]

(72 ``differs``, 68 ``undecided``, 21 ``unmatched macros`` and 76 ``only
in`` lines). A list of the new merges under ``[[retimed]]`` (trial c)
changed none of them, so the list was given up for the keep attribute.
In trial d the 55 lines of ``points.txt`` are all "only in the RTL":
registers that nothing reads (``sum_slope`` bits 30 to 38, e1 and e2
multiple bits), which synthesis removes and the check passes. The
``[[retimed]]`` list is therefore empty: no register needs an entry, so
there is none to give a reason for. The 'tool:' row of ``signoff/pending``
and ``make retimed-merge``, which stood in for the check, are removed.

The keep attribute costs 319 flip-flops and 696 cells at synthesis (11,631
to 11,950 flip-flops and 75,572 to 76,268 cells, ``synth_stat.txt`` of the
two netlists); the size check passed on the new netlist (76,288 cells
counted). Bench, coverage and mutants ran on the changed RTL and passed:
16 of 16 bench items, coverage 3 of 3, mutants 28 of 30 and 19 of 20, the
same counts as before.

Clock tree tail
---------------

Cause
~~~~~

The tree of release 1.1 was measured again at the tree stage
(``make clock-tree MEASURE_PARASITICS=estimate`` on ``4_cts.odb`` of the
development build with the changed RTL, before the keep attribute):
insertion 366.9 ps, mean 343.1 ps, skew 61.9 ps. Two causes showed in the
stage arrivals of the latest sinks:

* The balance chains grow one LVT BUFx4 (about 35 ps) at a time, and a
  branch takes another buffer while the target is more than half a step
  away, so a branch could land up to about 17 ps after the target. The
  latest 1% of the sinks (113 of 11,285) all sat behind one such buffer,
  in four branches (table below).
* The tree builder roots its tree in a buffer of fanout two right beside
  the trunk's last buffer, and moves that last buffer from its planned
  place to the tap. The root buffer adds a stage to every register:
  without it the mean arrival fell by 16 ps. The trunk's slow stage
  (``clock_trunk_2``, 29 ps with
  92.5 ps of input slew after a 137 um wire) was tried at BUFx24, and
  split by a repeater halfway along that wire. The larger input on the
  long wire made the mean 6 ps later; a BUFx12f or BUFx24 repeater made it
  12 or 16 ps later (the repeater's own delay exceeds what the wire and
  the slew lose). The stage therefore stays as the tree builder left it.

Changes (commit 235ca4a)
~~~~~~~~~~~~~~~~~~~~~~~~

* ``flow/cts.tcl`` removes the root buffer; the trunk drives the tree's
  first branches itself.
* ``flow/balance.tcl`` trims each chain after growing: the buffer at its
  head takes the drive and flavor (BUFx4, BUFx4f, BUFx5 and BUFx6f in
  SLVT, LVT and RVT, 15.3 to 34.6 ps in the measured ladder) that lands the
  branch mean nearest the target and at most 2 ps after it. A swap that
  leaves its branch further from the target than before is undone. A first
  trial whose ladder also held BUFx2 and BUFx3 left some branches 13 ps
  late (its weak heads were slower on large clock gates than on the probe),
  so those drives were dropped and the undo was added.
* The stage writes ``reports/clock_tail.txt``, the latest 1% of the sinks
  by branch and driving buffer.

Results at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Placement parasitics at SS, late derate, development build (changed RTL,
no keep attribute). "Before" is the tree of release 1.1 on this netlist.

======================================  ================  ================  ================
Figure                                  Before            First trial       Committed
======================================  ================  ================  ================
Insertion delay (``make clock-tree``)   366.9 ps          345.8 ps [1]_     336.0 ps
Register and macro mean                 343.1 ps          324.1 ps [1]_     324.2 ps
Skew                                    61.9 ps           62.7 ps [1]_      52.9 ps
99th percentile                         362.6 ps [1]_     336.3 ps [1]_     331.9 ps [1]_
Setup at SS after repair (``cts.txt``)  +12.0 ps          not run           +10.5 ps
Hold at SS and FF after repair          +34.3, +7.4 ps    not run           +26.6, +11.2 ps
Hold cells after the tree               5,069             not counted       4,973
======================================  ================  ================  ================

.. [1] From a scratch timing session on the balanced database with the
   same parasitics and derates, not from ``make clock-tree``.

Hold cells are counted as the instances named ``hold*`` in ``4_cts.odb``;
by the first cell of each chain, 3,195 feed scan inputs (3,202 before),
1,107 scan inputs and logic (1,105), 525 register-to-logic paths (619),
136 port paths (136) and 10 others (7). The latest 1% of the sinks, by
clock gate and the buffer that drives them, with their balance chain:

.. code-block:: text

   Before: 113 sinks, 362.7 to 366.9 ps
     u_aligner.u_icg_capture.u_cell_15   clock_leaf_438   BUFx4 LVT    26   366.9
     u_aligner.u_icg_capture.u_cell_15   clock_leaf_440   BUFx4 LVT    21   365.6
     u_decomp.u_walk_icg.u_cell          clock_leaf_640   BUFx4 LVT    17   365.5
     u_decomp.u_walk_icg.u_cell          clock_leaf_639   BUFx4 LVT    15   364.5
     u_aligner.u_icg_capture.u_cell_15   clock_leaf_439   BUFx4 LVT    17   364.2
     u_decomp.u_write_icg.u_cell         clock_leaf_641   BUFx4 LVT     7   364.2
     u_coordgen.u_icg_e4.u_cell_5        clock_leaf_207   BUFx4 LVT    10   363.0

   Committed: 113 sinks, 331.9 to 336.0 ps
     u_decomp.u_header_icg.u_cell_1      (gate)           BUFx6f RVT    9   336.0
     u_coordgen.u_icg_flow.u_cell        clock_leaf_586   BUFx4 RVT    11   334.4
     u_decomp.u_control_icg.u_cell       clock_leaf_621   BUFx4 LVT     2   333.6
     u_decomp.u_control_icg.u_cell       clock_leaf_622   BUFx4 LVT     1   333.6
     u_rowbuf.u_icg_addr.u_cell_1        (gate)           BUFx4f LVT    3   333.1
     u_xbar.u_icg_data5.u_cell_2         clock_leaf_41    BUFx4f LVT   18   332.6
     u_coordgen.u_icg_bound.u_cell_1     clock_leaf_323   BUFx4 SLVT   11   332.6
     ... 8 more branches, 331.9 to 332.3 ps

Second development build: release netlist
------------------------------------------

The first release build (run 010) showed a tree stage about 15 ps later
than above, on the netlist that keeps registers apart. Its placed database
was copied to a second development build, where the tree stage was run
again with each further change. Placement parasitics at SS, late derate,
``make clock-tree MEASURE_PARASITICS=estimate`` on ``4_2_balance.odb``:

=============================================================  ==========  ========  ========  ==========
Tree                                                           Insertion   Mean      Skew      Target [2]_
=============================================================  ==========  ========  ========  ==========
Run 010 (commit b5e1a0e)                                       364.8 ps    339.3 ps  63.8 ps   317.8 ps
Trunk's last buffer halfway to the farthest first branch       349.2 ps    329.3 ps  66.2 ps   304.3 ps
Same, far leaf groups' buffers halfway to their gate           344.4 ps    329.8 ps  60.4 ps   304.5 ps
Same, branches balanced on their latest leaf group less 5 ps   342.0 ps    329.9 ps  58.3 ps   304.5 ps
=============================================================  ==========  ========  ========  ==========

.. [2] The balance stage's own figure, without the late derate.

Before the halfway rule, scratch timing on run 010's balanced database
placed the trunk's last buffer at several points of its wire: the register
mean was 333.2 ps at the tap (146 um), 326.9 ps at 60 um, 319.7 ps at
85 um, 318.1 ps at 100 um, 318.0 ps at 115 um and 323.5 ps at 130 um, all
with a BUFx12f there. The rule puts it at 99.9 um. The far leaf group
(two registers 91 um from their gate) came 13.4 ps earlier with its buffer
halfway, but its branch then grew a longer chain, so it stayed the latest
group until branches were balanced on their latest leaf group.

With the scan inputs repaired to 10 ps and the others to 15 ps, the repair
left 2,001 hold cells (run 010: 5,153), setup +5.6 ps at SS and hold
+30.3 and +6.0 ps at SS and FF (``cts.txt``). The limit of 40 um on the
moves of late gates came from the hold miss of run 010 and was not run
here.

Not done: the balance chains are not yet kept off the launch side of
setup-critical paths. With the tighter landing the chain on the launch
branch of the worst path of run 007 (``clock_chain_294``) is no longer
late by a whole buffer, and setup after repair stayed positive, so this
was left for a later release.

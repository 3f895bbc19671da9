====================================
Bitmap Warp Engine (BWE) Integration
====================================

1 Block
=======

The bitmap warp engine is delivered as the hard block ``bwe``, hardened flat
in ASAP7, and the chip places one instance for each exposure head. The band
DMA and the AHB-Lite fabric connect at the west edge and the head formatter
abuts the east edge. The block has its own power mesh on M8 and M9, whose
M9 straps are its supply pins.

Release 1.2.1 (runs 014 and 015) is the release for integration. It is release 1.2
with the row counter rule of specification section 9, laid out by a new run
of the same flow, so its ports, registers, outline, pin regions, clocks and
port budgets are those of release 1.2. Section 11 gives its figures and
views. Its own views, not release 1.2's, describe its pins and timing.

The measured figures of sections 1 to 9 come from run 011
(``runs/011_release.rst``): release 1.2, commit 431153a, built from a clean
checkout, whose own scripts and recorded sign-off ran through ``make
signoff`` at commit 4b6f206 on the same build. Its views, sign-off and own
scripts are the ones read here. The RTL is the frozen RTL of commit d23a7b2
with two changes after freeze: the clock gates of the decompressor open on
registered state (commit f8cf55c), and the part count of the coordinate
generator reads the size register where the size and tail tables agree
(commit ebb70d4).

Release 1.2 passed its recorded sign-off (SIGNOFF PASS, 28 checks) and
every own script. A first chunk that the split rule divides still misses
the latency bound; section 9 lists it with the other open items. Timing
that passes through a macro uses the macros' typical view, derated by 10%
at every corner, and is marked as an estimate. So is every figure that
rests on the macro power of the limits file.

The main figures are listed below.

=========================  ==================================================  ========================================================
Item                       Value                                               Source
=========================  ==================================================  ========================================================
Die                        296.352 x 136.08 um (40,327.6 um2)                  ``bwe.lef``, run 011
Core                       292.032 x 131.76 um, 2.16 um inside every die edge  ``flow/floorplan.tcl``
Signal pins                371 on M4, at the west and east edges               ``bwe.lef``, run 011
Supply pins                ``VDD`` and ``VSS``, 27 M9 straps each              ``bwe.lef``, run 011
Routing layers             signals M2 to M7, clocks M4 to M7                   ``flow/floorplan.tcl``
Power mesh                 M8 and M9, which carry no signal wire               ``flow/pdn.tcl``
Clocks                     ``core_clk`` 943 ps, ``fabric_clk`` 2.5 ns          ``constraints/bwe_func.sdc``
Standard cells             77,380, of them 2,323 hold cells                    sign-off and ``6_final.odb``, run 011
Utilization                51.1% (cells, taps and macros in the core)          ``utilization.txt``, run 011
Routing                    0 overflow, 0 markers after 9 iterations            ``grt.log``, ``drt.log``, run 011
Macros                     18 ``fakeregfile_128x64``, 2 ``fakeram7_64x256``    ``6_final.def``, run 011
Setup at SS, extracted     +11.1 ps                                            sign-off, run 011
Hold at SS, TT and FF      +25.1, +14.6 and +4.7 ps                            sign-off, run 011
Power, sustained workload  164.0 mW at TT (estimate)                           sign-off, run 011
=========================  ==================================================  ========================================================

2 Outline and Pins
==================

2.1 Outline
-----------

The origin of the abstract is the southwest corner of the die. The core
starts 2.16 um inside every die edge. The 20 macros sit flush with the
north or south core edge, each with a halo of 2.16 um, as derived in the
specification (section 16.2). Their places in die coordinates
(``6_final.def`` of run 011) are listed below.

================  ======  ==================  =================
Macros            Count   x (um)              Edges
================  ======  ==================  =================
Mesh banks        2       51.878 to 85.128    north and south
Row buffer        16      111.760 to 235.160  north and south
Output FIFO       2       285.832 to 294.192  north and south
================  ======  ==================  =================

2.2 Pins by interface
---------------------

The pins are grouped by interface on the edge that faces each partner
(``pin_constraints`` in ``flow/setup.tcl``). Within its region the pin
placer sets every pin on an M4 track (``place_pins``). The regions and the
pins that run 011 placed in them (``bwe.lef``) are listed below, with y
measured from the south die edge to the centre of the pin.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 20 20 16

   * - Interface
     - Edge
     - Pins
     - Region y (um)
     - Placed y (um)
     - Clock
   * - Core clock and reset
     - west
     - 2
     - 0 to 8.16
     - 7.98 to 8.08
     - ``core_clk``
   * - Band stream
     - west
     - 130
     - 8.16 to 61.24
     - 48.78 to 61.16
     - ``core_clk``
   * - Scan
     - west
     - 18
     - 61.24 to 74.84
     - 73.16 to 74.80
     - both
   * - AHB-Lite, fabric clock and reset
     - west
     - 88
     - 74.84 to 136.08
     - 107.82 to 135.28
     - ``fabric_clk``
   * - Pixel output
     - east
     - 133
     - 0 to 136.08
     - 2.51 to 112.04
     - ``core_clk``

The AHB group takes ``fabric_clk`` (y = 133.45 um) and ``fabric_rst_n``
(y = 133.36 um), because its pattern includes every port whose name begins
with ``fabric_``. Only ``core_clk`` (y = 7.98 um) and ``core_rst_n``
(y = 8.08 um) enter at the southwest corner. Every signal pin is a
0.084 x 0.024 um shape on M4 at the die edge.

2.3 Pin order
-------------

From south to north the west edge carries the core clock and reset, the
band stream, the scan ports and the AHB port. The east edge carries the
pixel port alone, with ``pix_ready`` (y = 54.64 um), ``pix_valid``
(54.92 um) and ``pix_last`` (55.79 um) near its middle and
``pix_line_req`` (70.19 um) and ``pix_line_ready`` (70.38 um) above them.
Inside an interface the pin placer assigns the bits to tracks for the
shortest wires, not by bit index, so ``band_data[35]`` sits next to
``band_data[0]``. The pin placer runs again in every build, so the
location of every bit is taken from the ``bwe.lef`` that is handed off.

3 Clocks
========

``core_clk`` enters at the southwest corner, next to the clock generator of
the chip. A trunk of three buffers carries it towards the centre of the
sinks in about 100 ps, and the tree reaches every sink through 6 to 13
levels (specification, section 16.6). The tree was measured by ``make
clock-tree`` (``scripts/clock_tree.tcl``, SS, extracted parasitics, late
derate) on the final database of run 011, after the final stage's swaps.
Its figures are listed below beside those of runs 003 and 008.

======================================  ===================  ===================  ===================  =========
Figure, SS                              Run 003              Run 008              Run 011              Limit
======================================  ===================  ===================  ===================  =========
``core_clk`` sinks                      11,290 (38 macro)    11,290 (38 macro)    11,604 (38 macro)    none
``core_clk`` tree buffers               2,148                1,020                1,315                none
``core_clk`` insertion delay, latest    509.6 ps             360.7 ps             342.6 ps             350 ps
``core_clk`` earliest and mean          426.7 and 477.1 ps   280.8 and 335.6 ps   265.6 and 328.3 ps   none
``core_clk`` skew                       82.9 ps              79.9 ps              77.0 ps              80 ps
Macro clock pins (estimate)             456.3 to 494.4 ps    280.8 to 311.2 ps    265.6 to 310.3 ps    none
``fabric_clk`` sinks                    384                  384                  384                  none
``fabric_clk`` latest and skew          251.6 and 140.3 ps   181.4 and 101.8 ps   166.7 and 85.7 ps    none
======================================  ===================  ===================  ===================  =========

Both limits are met in run 011, the skew by 3.0 ps. The macro clock pins
count in both figures, and their load comes from the typical macro view.
The tree stage aims the macros 30 ps ahead of the registers; the final
stage then steps the clock chain buffers of every macro that arrives more
than 72 ps before the latest register, by its own measure, to slower
flavors (one buffer in run 011, ``final_swap.log``). The earliest sink is
a macro clock pin, so the macros set the skew. The sign-off measures the
clock pin slew at TT at 50.2 ps at most (limit 60 ps).

The port budgets of section 4 count from the mean clock arrival at the
registers that connect to ports. The sign-off of run 011 measured it, for
the ``func`` mode, as listed below.

==============  ========  ========  ========
Mean arrival    SS        TT        FF
==============  ========  ========  ========
``core_clk``    304.9 ps  242.6 ps  209.8 ps
``fabric_clk``  139.6 ps  105.1 ps  87.6 ps
==============  ========  ========  ========

The timing views carry the clock insertion of each clock as a clock tree
arc. The level above balances its clock to the block with these arcs,
which are listed below for the rising edge from the Liberty views of run
011 (``min_clock_tree_path`` and ``max_clock_tree_path``).

=======================  ========  ========  ========  ========
Clock tree arc, run 011  SS min    SS max    FF min    FF max
=======================  ========  ========  ========  ========
``core_clk``             240.3 ps  316.6 ps  153.8 ps  229.5 ps
``fabric_clk``           50.3 ps   134.8 ps  37.0 ps   90.2 ps
=======================  ========  ========  ========  ========

The written SDC views tie every budget to a reference register of the
tree, near the mean arrival.

The two clocks are asynchronous. ``core_clk`` must run while
``core_rst_n`` is low and ``fabric_clk`` while ``fabric_rst_n`` is low,
because the registers of both domains reset at clock edges.

4 Port Budgets
==============

Each budget is the time that the level above may use outside the block,
given as the input or output delay of the port. It counts from the mean
arrival of the port's clock at the block's registers (``at_mean_arrival``
in ``constraints/bwe_func.sdc``), which the written SDC view turns into a
reference pin on a register near that mean. The same budgets stand in
``signoff/bwe.limits.toml`` as ``[[timing.port]]`` entries, against which
the sign-off checks the SDC. The time left inside the block is derived in
the specification (section 16.3). The budgets of the ``func`` mode are
listed below.

=================  ================================  ==============  =========  ==========
Interface          Ports                             Clock           Input max  Output max
=================  ================================  ==============  =========  ==========
Band stream        ``band_*``                        ``core_clk``    470 ps     470 ps
Pixel output       ``pix_*``                         ``core_clk``    380 ps     380 ps
AHB-Lite           ``ahb_*``, ``fabric_rst_n``       ``fabric_clk``  1,125 ps   1,125 ps
Scan chains 0-5    ``scan_in``, ``scan_out`` [5:0]   ``core_clk``    282.9 ps   282.9 ps
Scan chains 6-7    ``scan_in``, ``scan_out`` [7:6]   ``fabric_clk``  750 ps     750 ps
Scan controls      ``scan_en``, ``scan_mode``        ``core_clk``    282.9 ps
=================  ================================  ==============  =========  ==========

Every minimum delay is 0 ps. The scan budgets are 30% of the period, and
``scan_en`` and ``scan_mode`` are held at 0 by case analysis in this mode.
The inputs are driven by ``BUFx2_ASAP7_75t_R``, the clocks by
``BUFx4_ASAP7_75t_R``, and every output carries 4 fF. The clock
uncertainty is 30 ps for setup and 10 ps for hold.

``core_rst_n`` has no budget. It reaches only the reset synchronizer and is
bounded to one ``core_clk`` period (``set_max_delay -ignore_clock_latency``)
without a hold check. The crossings between the clocks are bounded to one
period of the receiving clock, 943 ps into the core and 2.5 ns into the
fabric.

In the ``shift`` mode (``constraints/bwe_shift.sdc``) both clocks run at
10 ns, every port has a budget of 3,000 ps on its own domain's clock, and
``scan_en``, ``scan_mode`` and ``core_rst_n`` are held at 1.

The scan stage of run 011 builds the ``scan_en`` fan-out as a tree by
location (specification, section 15). It has 404 BUFx4 at level 1, 32
BUFx8 at level 2 and 4 BUFx12 on the spine, and drives 12,188 test
enables of scan flops and clock gates (``scan.txt``). On the routed
database at SS with extracted parasitics, its insertion delay runs from
219.7 to 471.3 ps after the port buffer and its worst slew at an enable
pin is 154.7 ps (``scan_enable.txt``).

The pixel port's ``pix_ready`` reaches the read enable of the FIFO macros,
so its setup arc in the timing views is an estimate.

5 Resets
========

5.1 Reset inputs
----------------

The block has one reset for each clock domain, as listed below.

================  ======  ==========================================  ==================================================
Reset             Active  Assertion                                   Release
================  ======  ==========================================  ==================================================
``core_rst_n``    low     asynchronous, ``core_reset`` rises at the   through ``bwe_rst_sync`` and two more flops,
                          second ``core_clk`` edge. ``core_rst_n``    ``core_reset`` falls at the fourth ``core_clk`` edge
                          must stay low for at least eight
                          ``core_clk`` cycles.
``fabric_rst_n``  low     synchronous to ``fabric_clk``               synchronous, as AMBA requires
================  ======  ==========================================  ==================================================

In ``scan_mode`` the synchronizer is bypassed, so the pin drives the two
flops of the reset pipeline.

5.2 Order
---------

Both resets are asserted with both clocks running. ``fabric_rst_n`` is
released first, and ``core_rst_n`` while or after it rises. The block
works with either order, but ``STATUS.CORE_RESET_SEEN`` is set only when
the register file is out of reset while ``CORE_IN_RESET`` is still 1.
``CORE_IN_RESET`` clears ten ``core_clk`` edges after ``core_rst_n`` rises
and shows in STATUS two to three ``fabric_clk`` cycles later.

Software then waits for ``STATUS.CORE_IN_RESET`` to read 0, commits the
mesh into bank 0, writes the geometry and START, and starts the band DMA at
a row header. ``pix_line_ready`` rises at the edge that arms the panel and
``band_ready`` one edge later.

5.3 Each reset alone
--------------------

Either reset can be applied while the other domain runs. What each one
returns to reset and what it keeps is listed below, from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Returns to reset
     - Keeps
   * - Core
     - Panel state (``armed``, ``running``, active bank 1, ``enabled``,
       base row, ``row_release``), the coordinate pipeline, outstanding
       line requests and output credits, the decompressor and
       ``rows_written``, the FIFO pointers and ``pix_valid``, the core side
       of both handshakes. ``band_ready`` and ``pix_line_ready`` stay low
       until the next START. ``STATUS.CORE_IN_RESET`` and
       ``CORE_RESET_SEEN`` are set.
     - Macro contents (not trusted after the reset), the handshake ok bits,
       the geometry copies of the core, and every register of the fabric
       domain.
   * - Fabric
     - The AHB slave (ready, OKAY, ``ahb_hrdata`` 0), both handshake
       requests, and the sticky STATUS bits. Payload writes, START and
       commit are held for three cycles after the reset. The core takes no
       request while it sees the fabric in reset.
     - The geometry, staging and ``MESH_ADDR`` registers, and the whole
       core domain, which finishes the running panel and starts an armed
       one.

A core reset drops the scanlines in flight, and the head formatter must
drop its partial scanline and its outstanding requests with it. The
outcome of every transfer that meets a reset is given in the interface
specification (section 7.4).

6 Power
=======

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are each 27 vertical straps on M9, 1.6 um wide at a
pitch of 10.8 um, from y = 2.151 um to 133.929 um (``VDD``) and to
134.56 um (``VSS``), as written in ``bwe.lef`` of run 011. The first
``VSS`` strap is at x = 3.36 um and the first ``VDD`` strap at
x = 6.56 um. The level above connects its grid to every strap on M9.
Inside the block the straps feed an M8 mesh of the same pitch, M7 straps
at 21.6 um, M5 and M6 straps at 5.4 um, and the M1 and M2 rails
(``flow/pdn.tcl``).

6.2 Power at the sustained workload
-----------------------------------

The sign-off of run 011 computed power at TT from the activity of the
workload run of the bench on its final netlist (8,540 ns, 1,400.7 nJ). The
macro share is the macros' typical Liberty power plus the fixed 1.2 mW for
each ``fakeregfile_128x64`` and 2.5 mW for each ``fakeram7_64x256`` of
``signoff/bwe.limits.toml``, so every figure below is an estimate. Run 003,
with 93,443 cells and the stock tree, had 166.3 mW.

====================  ========
Group, run 011        Power
====================  ========
Macros                137.6 mW
Clock network         9.9 mW
Sequential            9.8 mW
Combinational         6.7 mW
Total                 164.0 mW
Of it leakage         2.8 mW
====================  ========

At the 0.70 V typical supply the block draws about 234 mA, or 8.7 mA for
each strap of a rail.

6.3 Static IR drop
------------------

Static IR drop must be at most 3% for each rail at the 0.70 V typical
supply, which is 21 mV. The sign-off of run 011 fed both nets at their M9
pins and found the drops listed below. They rest on the power of section
6.2 and are estimates.

====  ==============  ==========================================  ====================
Rail  Drop, run 011   Worst point, run 011                        Left for level above
====  ==============  ==========================================  ====================
VDD   2.76%, 19.3 mV  M1 rail at (155.1, 132.0 um)                0.24%, 1.7 mV
VSS   2.33%, 16.3 mV  M1 rail at (155.0, 132.3 um)                0.67%, 4.7 mV
====  ==============  ==========================================  ====================

Both worst points lie near the north edge above the row buffer macros, in
the middle of the die, where run 003 had its worst point too (2.29% and
2.19%). The block takes 2.76% of the 3% from its pins down. If the 3% is to
hold from the chip supply to the cells, the grid of the level above may
drop at most the remainder between its supply and the M9 straps at the
block's current.

7 Abstract
==========

``bwe.lef`` is written from the final database by ``flow/views.tcl``
(``write_abstract_lef -bloat_occupied_layers``). Every layer that the block
uses is obstructed as a whole, so the level above can neither route over
the block nor pass its own mesh across it. The abstract of run 011 is
listed below.

=================  ==========================================================
Item               Content
=================  ==========================================================
Size               296.352 x 136.08 um, class BLOCK
Obstructions       M1 to M9 and the six threshold layers, one rectangle from
                   x = 0 to 296.352 um and y = 0.337 to 135.288 um each
Signal pins        371 on M4, at x = 0 (west) and x = 296.352 um (east)
Supply pins        ``VDD``, ``VSS`` on M9 (section 6.1)
=================  ==========================================================

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7
(``set_routing_layers`` in ``flow/floorplan.tcl``), and M8 and M9 carry the
power mesh only. The obstruction on M8 and M9 follows from that mesh, and
the level above reaches the block's supply only at the M9 pins. The strips
of 0.34 um along the south edge and 0.79 um along the north edge are not
obstructed. ``core_clk`` and ``fabric_clk`` are marked ``USE SIGNAL`` like
every other pin.

8 Views
=======

``make views`` (``mk/views.mk``) writes every view from the final database
``build/bwe/6_final.odb`` and its GDS into ``build/bwe/views``, and rebuilds
first any flow stage whose inputs have changed. The views of run 011 are
written from its final database, after the final stage's swaps. Every view but the GDS and the SPEF names ``flow/views.tcl`` as
its generator on its first line. ``make views-check`` reads every view back
and fails on any warning. The views are listed below with the way to read
them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - File
     - Content
     - Reading
   * - ``bwe.gds``
     - copy of ``6_final.gds``, top cell ``bwe`` with the standard cells
       merged in. The kit has no layout of the SRAM macros, so their 20
       cells are empty, and the chip assembly must supply them.
     - KLayout, or the stream-in of the chip assembly
   * - ``bwe.lef``
     - abstract of section 7
     - ``read_lef`` after the ASAP7 technology LEF
   * - ``bwe_ss.lib``, ``bwe_ff.lib``
     - interface timing models (``write_timing_model``) at SS (0.63 V,
       100 C) and FF, each written with its own corner alone, from the
       ``func`` constraints without driving cells
       (``constraints/bwe_views.sdc``) and the extracted parasitics
     - ``read_liberty``, one file for each corner of the level above
   * - ``bwe.v``
     - routed netlist without supply pins and without taps, fillers and
       decaps
     - ``read_verilog`` and ``link_design bwe`` with the ASAP7 and macro
       Liberty
   * - ``bwe_ss.spef``
     - OpenRCX extraction of the routed database. ASAP7 has one rule set,
       so this file serves both corners.
     - ``read_spef`` after the netlist
   * - ``bwe_func.sdc``, ``bwe_shift.sdc``
     - both modes as plain SDC from ``write_sdc``, with the port budgets
       tied to their reference pins
     - ``read_sdc`` after the netlist and the SPEF

``make views-check`` read back the views of run 011 as listed below
(``build/bwe/views/logs``). ``make views-check-bad`` makes a bad copy of
each kind of view (a LEF pin removed, a port renamed in the FF Liberty and
in the netlist, a second top cell in the GDS) and requires the read-back to
reject each; on the views of run 011 it rejected all four.

=================  ==========================================================================
Check, run 011     Result
=================  ==========================================================================
``check_lef``      296.352 x 136.08 um, 371 signal pins, obstructions on M1 to M9 and the threshold layers
``check_lib``      382 pins and buses, 176 clock arcs, FF arcs a median of 0.645 of SS
``check_lib``      ``core_clk`` tree arc 316.6 ps at SS and 229.5 ps at FF
``check_netlist``  77,400 instances, 371 ports as in ``bwe.lef``, parasitics on every loaded net
``check_netlist``  ``bwe_func.sdc``, setup +11.1 ps and hold +25.1 ps at SS; ``bwe_shift.sdc`` read
``check_gds``      one top cell ``bwe`` of 296.352 x 136.080 um inside the abstract's outline
=================  ==========================================================================

9 Open Items
============

Release 1.2 (run 011, commit 431153a) passed its recorded sign-off and
every own script; the result of its release check is in the README. The
items that stay open are listed below; ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Item
     - Figure
     - Limit
   * - Latency of a split first chunk
     - At 24 lanes a first chunk split at level 1, 2, 3, 4 or 5 takes 10,
       13, 18, 23 or 39 cycles to the port. The figures of levels 1 to 3
       are measured by the bench run split_first (specification, sections
       3 and 17; sign-off figures ``bench_chunk_latency_split_k1_cycles``
       to ``_k3_cycles`` of run 011).
     - 10 cycles
   * - ``core_clk`` skew at SS
     - Run 011, ``make clock-tree``: 77.0 ps, 3.0 ps under the limit. The
       earliest sinks are the macro clock pins (265.6 ps).
     - 80 ps
   * - Release 1.3 (the ECO)
     - Sign-off of run 012 failed on frozen, clocks, electrical, goals and
       record (section 10.2); the hand-off views of this document are
       release 1.2's.
     - SIGNOFF PASS
   * - Standard cells
     - Run 011: 76,288 synthesized and 77,380 placed, 2,323 of them hold
       cells (release 1.1: 5,110). Keeping every register of the RTL costs
       319 flip-flops.
     - about 50,000 planned
   * - Surviving mutants
     - Sign-off of run 011: 28 of 30 and 19 of 20 in control logic caught.
       No legal port sequence shows the three survivors.
     - 26 of 30 and 14 of 20

The items that run 003 missed and release 1.2 meets are listed below with
the figures of both sign-off runs and of the own scripts.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Run 003
     - Run 011
   * - Setup at SS, limit 0 ps
     - -56.2 ps on 8 of 25,333 endpoints
     - +11.1 ps
   * - Hold at SS, TT and FF, limit 0 ps
     - -4.8, -1.4 and -3.4 ps
     - +25.1, +14.6 and +4.7 ps
   * - Clock pin slew at TT, limit 60 ps
     - 94.4 ps on 17 of 11,636 register clock pins
     - 50.2 ps
   * - Slew at the scan enable pins, limit 320 ps
     - 0.419 ns on 1,184 pins
     - 154.7 ps at SS (``make scan-enable``)
   * - ``core_clk`` insertion delay at SS, limit 350 ps (``make clock-tree``)
     - 509.6 ps
     - 342.6 ps
   * - ``core_clk`` skew at SS, limit 80 ps (``make clock-tree``)
     - 82.9 ps
     - 77.0 ps

10 Release 1.3
==============

10.1 New register
-----------------

Release 1.3 adds ``PANEL_MODE`` at offset 0x00C, which release 1.2 left
unmapped (interface specification, section 6.6). Its bit 0 ``INVERT``
marks the next panel inverted: every pixel of that panel leaves the pixel
port as 15 - g, for negative-working resists such as solder mask. The
register is listed below.

======  ============  ======  ======  ==========================================================
Offset  Register      Bits    Access  Behavior
======  ============  ======  ======  ==========================================================
0x00C   PANEL_MODE    [0]     RW      reset to 0 by ``fabric_rst_n``, at the end of the settle after it
0x00C   PANEL_MODE    [31:1]  RO      read 0, writes ignored
======  ============  ======  ======  ==========================================================

The driver writes ``PANEL_MODE`` with the geometry, before START, and a
write during a START is held like a geometry write. START copies the value,
so a write while a panel runs or is armed changes neither panel, and every
START after a core reset takes the value again. Panels of either polarity
run back to back with no idle scanline; the switch comes exactly at the
first beat of the new panel. A driver that never writes 0x00C sees release
1.2 bit for bit. A driver that wrote 0x00C as an unmapped address (allowed
by release 1.2) now sets ``INVERT``. Release 1.2 reads the register as 0,
so a driver that needs inverted panels reads it back after writing it.

No port, pin, clock, reset or timing budget changes. The block's outline,
pins, pin order, placement of every release 1.2 cell that the ECO kept and
its clock tree are those of release 1.2, as the frozen check of the ECO's
sign-off compares them. Release 1.2 has no spare cells, so the ECO adds and
removes standard cells and reroutes nets: every layer of the GDS changes,
and the LEF, Liberty, netlist, SPEF and SDC views are written anew from the
ECO's database (``build/eco/views``).

10.2 Status
-----------

The ECO's database (run 012, ``runs/012_eco_development.rst``, flow of
commit bfbf645 on run 011's database) is not signed off, so the views of
sections 7 and 8 stay those of release 1.2 for integration. Its sign-off
passed equiv, rtl, gatesim, slack in both modes at every corner, routing,
DRC, LVS and IR (2.76%, 164.1 mW), and failed on two clock buffers that its
final swaps changed, 23 clock pins at up to 109.3 ps of slew at TT, 4 data
pins at up to 344.2 ps at SS, 4 ``ahb_hwdata`` ports that reach patch gates
without a buffer, and its goals for cells and nets. Setup is +13.2 ps at SS
and hold +5.0 ps at FF. ``signoff/pending`` lists each miss with its cause.

11 Release 1.2.1
================

11.1 Change
-----------

An armed panel now switches in only while the end of its band lies at most
32,767 rows past the rows written (specification sections 7.2 and 9). A
panel whose band has room starts in the same cycle as in release 1.2, so a
driver and a band DMA that served release 1.2 need no change. A run of
panels that read no band row and whose bands together run more than 32,767
rows ahead of the band DMA now waits for it with STATUS reading ARMED 1 and
RUNNING 0, where release 1.2 read unwritten rows and stopped taking band
beats for good. No port, pin, register, clock, reset or timing budget
changes.

11.2 Figures and views
----------------------

The views are written by ``make r121-layout`` into ``build/r121/bwe/views``
(the same set as section 8). Run 014 built it to detailed routing and run
015 from its routed database on; the main figures are listed below.

=========================  ========================================================  ===============================================
Item                       Value                                                     Source
=========================  ========================================================  ===============================================
Standard cells             77,491, of them 2,413 HB delay cells                      ``make vt-share``, run 015
Utilization                51.1%                                                     ``make utilization``, run 015
Routing                    0 overflow and 0 markers (run 014), 0 after the hold ECO  ``drt.log``, run 014; ``hold_eco.txt``, run 015
Setup at SS, extracted     +15.6 ps                                                  sign-off, run 015
Hold at SS, TT and FF      +15.7, +12.3 and +2.6 ps                                  sign-off, run 015
``core_clk`` at SS         insertion 337.1 ps, skew 75.5 ps                          ``make clock-tree``, run 015
Power, sustained workload  163.7 mW at TT (estimate)                                 sign-off, run 015
Static IR drop             VDD 2.76% (19.3 mV), VSS 2.33% (16.3 mV)                  sign-off, run 015
=========================  ========================================================  ===============================================

Hold at FF inside the block has 2.6 ps of margin at the mesh staging
registers behind ``ahb_hwdata`` and 4.8 ps at the write address pins of the
row buffer macros of bank 4. Flat timing at a top can read hold a few ps
worse than the block alone, so the top should time these pins flat before
its own hold repair.


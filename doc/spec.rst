=======================================
Bitmap Warp Engine (BWE) Specification
=======================================

1 Design
========

The bitmap warp engine (BWE) resamples the master bitmap of one exposure
head through a distortion mesh. It receives bands of 1-bit source rows on a
128-bit stream and keeps a rolling window of 64 source rows of 2,048 bits.
For every output pixel it computes the source position from a bilinear mesh
cell, gathers the 2x2 source bits around that position and weighs them by
4-bit subpixel fractions into a 4-bit grey level. Scanlines of 2,048 grey
pixels leave on a 128-bit port, one scanline for each line request of the
head formatter. Software loads the mesh and the panel geometry over a
32-bit AHB-Lite port on its own clock.

The block is hardened flat in ASAP7 as the level ``bwe`` (top module
``bwe``). The chip carries six engines, one for each exposure head.

The main figures are listed below.

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
Core clock               ``core_clk``, 943 ps (1.06 GHz)
Fabric clock             ``fabric_clk``, 2.5 ns (400 MHz), asynchronous to ``core_clk``
Lanes                    parameter ``LANES``, legal 24 to 32, set to 24
Chunk                    ``LANES`` adjacent output pixels of one scanline
Scanline                 2,048 pixels of 4 bits, 64 beats of 128 bits
Throughput               one chunk per cycle while its source footprint fits 8 rows by 65 columns
Scanline time            ceil(2,048 / ``LANES``) cycles, 86 at 24 lanes
Chunk latency            9 cycles measured (bench, run 007), bound 10
Source window            64 rows of 2,048 bits in 16 ``fakeregfile_128x64`` macros
Mesh                     2 banks of 64 cells, at most 16 cells across a scanline
Panel                    1 to 32,767 scanlines and 1 to 32,767 source rows
Output FIFO              128 beats of 128 bits in 2 ``fakeregfile_128x64`` macros
Standard cells           75,677 after synthesis, 79,265 routed (run 007)
Core outline             292.03 x 131.76 um, 51.4% utilization routed (run 007)
Die                      296.35 x 136.08 um, 40,327.6 um2, fixed at RTL freeze
Modes                    ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
=======================  ==========================================================

2 Units
=======

Each unit is one module in one file. Macros, clock gates and synchronizers
are instantiated only through the wrappers at the end of the table. The
simulation views of the two macros (``rtl/macros/``) are not synthesised,
because synthesis reads their LEF and Liberty views as black boxes.

=================  =====================================================================  ======
Module             Function                                                               Clock
=================  =====================================================================  ======
``bwe``            top level, instances and wiring only                                   both
``bwe_regfile``    AHB-Lite slave, geometry and status registers, mesh word staging       fabric
``bwe_cdc``        START, commit and status crossings, core reset pipeline                both
``bwe_decomp``     band decompressor, writes source rows into the row buffer              core
``bwe_rowbuf``     16 row buffer macros, write and read addressing, even/odd word swap    core
``bwe_mesh``       two mesh macros used ping-pong, mesh write port                        core
``bwe_coordgen``   mesh walk, incremental coordinates, split, row check, panel control    core
``bwe_aligner``    1,024-bit capture, 128-to-65-bit shift for each bank                   core
``bwe_xbar``       gather crossbar, 2x2 source bits for each lane                         core
``bwe_lane``       bilinear coverage, 4-bit grey level (``LANES`` instances)              core
``bwe_packer``     grey levels into 128-bit beats, flush at the scanline end              core
``bwe_outfifo``    128 x 128-bit FIFO on two macros, bypass when empty, port register     core
``bwe_rf128x64``   wrapper of ``fakeregfile_128x64``                                      core
``bwe_sp64x256``   wrapper of ``fakeram7_64x256``                                         core
``bwe_icg``        clock gate wrapper (``ICGx1_ASAP7_75t_R``), enable ORed with reset     any
``bwe_sync``       two-flop synchronizer for a level                                      any
``bwe_rst_sync``   reset synchronizer, asynchronous assertion, synchronous release        core
=================  =====================================================================  ======

The floorplan finds the macros by instance name. The top level holds
``u_regfile``, ``u_cdc``, ``u_rst_sync``, ``u_decomp``, ``u_rowbuf``,
``u_mesh``, ``u_coordgen``, ``u_aligner``, ``u_xbar``, ``g_lane[i].u_lane``,
``u_packer`` and ``u_outfifo``. The row buffer banks are
``g_bank[b].u_even`` and ``g_bank[b].u_odd`` (b = 0 to 7), the FIFO halves
are ``u_lo`` (bits 63:0) and ``u_hi`` (bits 127:64), the mesh banks are
``u_bank_a`` (bank 0) and ``u_bank_b`` (bank 1), and the macro inside every
wrapper is ``u_macro``. A flattened macro name is therefore, for example,
``u_rowbuf.g_bank[3].u_odd.u_macro``.

2.1 Unit interfaces
-------------------

Every unit has ``clk``, ``reset`` (active high, synchronous) and
``scan_en``, which drives the test enable of its clock gates. The buses
between the units are summarised in the following table. All are on
``core_clk`` except the fabric side of ``bwe_cdc``.

=================================  ====================================================================================
Between                            Signals and timing
=================================  ====================================================================================
``bwe_regfile``, ``bwe_cdc``       START and commit request, acknowledge and ok bit, geometry (52 bits, 53 with ``PANEL_MODE`` from release 1.3) and commit payload (256 + 6 + 1 bits) from the fabric registers, status bits back
``bwe_cdc``, ``bwe_coordgen``      ``cfg_start`` pulse with the four geometry fields, ``armed``, ``running``, ``active_bank``, ``window_error`` pulse
``bwe_cdc``, ``bwe_mesh``          ``mesh_we`` pulse, bank, cell address and 256-bit word
``bwe_coordgen``, ``bwe_mesh``     ``mesh_rd_en``, ``mesh_rd_addr[5:0]``, ``active_bank``, ``mesh_rd_data[255:0]`` one cycle after the read
``bwe_decomp``, ``bwe_rowbuf``     ``wr_en[7:0]`` (one per bank), a 7-bit address per bank, one 128-bit segment for all banks
``bwe_decomp``, ``bwe_coordgen``   ``rows_written[15:0]`` out, ``row_release[15:0]`` and ``enabled`` in
``bwe_coordgen``, ``bwe_rowbuf``   issue, absolute first row, signed word index (-1 to 32), row mask by bank and word mask, combinational from the e0 register and registered at e1
``bwe_rowbuf``, ``bwe_aligner``    ``rd_valid`` and 8 x 128 bits (word w+1 over word w, masked parts zero), captured at e3
``bwe_coordgen``, ``bwe_aligner``  valid and shift (``col0`` mod 64), aligned to e3. The aligner returns 8 x 65 bits at e4
``bwe_coordgen``, ``bwe_xbar``     aligned to e4, for each lane the column offset, physical row bank, ``fu``, ``fv`` and a valid bit
``bwe_xbar``, ``bwe_lane``         the four bits, ``fu``, ``fv`` and valid of each lane at e6. The lane returns 4 bits at e7
``bwe_coordgen``, ``bwe_packer``   chunk index, first lane and lane count of the part, last part of the chunk and last chunk of the scanline, aligned to e7
``bwe_packer``, ``bwe_outfifo``    combinational beat valid and 128-bit data
``bwe_outfifo``, ``bwe_coordgen``  ``beat_sent`` and ``line_sent``, registered pulses in the cycle after the transfer at the port
=================================  ====================================================================================

2.2 Size
--------

``LANES`` is the sizing parameter. The first synthesis (run 001, commit
06ceb2e) gave 72,451 standard cells at 32 lanes, 70,151 at 28 and 65,702 at
24. Every legal value lands above the planned 50,000 cells, so ``LANES`` is
set to 24 in ``rtl/bwe.sv``, the value nearest to it.

The counts below are from the synthesis of commit 986143a, in which the
coordinate generator is pipelined for the 943 ps period, with the ABC delay
target of 550 ps of ``flow/synth.tcl`` (``reports/synth_units.txt``). They
are standard cells before the scan swap, macros excluded, with each unit's
clock gates and wrappers counted in the unit. The last row holds the top
level and ``u_rst_sync``.

================  =======  ======  ========
Unit              Cells    Flops   Area um2
================  =======  ======  ========
``u_coordgen``     31,760   7,558   4,569.0
``u_xbar``         15,392     986   1,889.6
``u_aligner``       9,447   1,544   1,205.1
``g_lane`` (24)     6,408      96     731.3
``u_decomp``        5,868     737     698.0
``u_regfile``       1,922     369     240.9
``u_rowbuf``        1,551      93     193.9
``u_packer``        1,329     128     147.4
``u_outfifo``         680     155      86.3
``u_mesh``            606       1      52.3
``u_cdc``             127      39      18.3
other                   8       2       1.1
Total              75,098  11,708   9,833.2
================  =======  ======  ========

The coordinate generator holds 42% of the cells, and the aligner and the
crossbar together 33%. At 24 lanes the generator had 23,038 cells in run
001. It grew because the mesh word is now registered ahead of the row-state
adders, and because the look-ahead stages ahead of e0 (section 3.1) form the
stride, span and part steps with one add per stage. Its flops include the
row state array of 2,048 flops for 16 cells across.

The synthesis of the frozen RTL (commit d23a7b2) has 75,200 cells, 11,708
flops and 9,849.2 um2. The only RTL change between the two removed the
reset of the handshake ok bits (section 11), and the count moved by 102
cells.

2.3 RTL Freeze
--------------

The RTL is frozen at commit d23a7b2, with ``LANES`` = 24 and the outline of
section 16.1 (core 292.03 x 131.76 um, die 296.35 x 136.08 um). From then
on an RTL change needs a reason from a report, a review or a failing test,
and is recorded in ``runs/`` with that reason. The changes since the freeze
are listed below.

=======  ==================================================  =====================================
Commit   Change                                              Reason
=======  ==================================================  =====================================
f8cf55c  Decompressor input gates enabled from registered    Run 004 repair report: setup -33.6 ps
         state; registers load only on a taken beat          at gate enables fed by ``band_valid``
=======  ==================================================  =====================================

3 Pipeline
==========

The pipeline is counted in ``core_clk`` edges from the edge that loads the
part register of the coordinate generator. The address latch of the row
buffer macros is one of the stages. Every stage is listed below with the
register it loads and the work done ahead of that edge.

====  ======================================  ==============  ===================================================
Edge  Register loaded                         Unit            Work ahead of the edge
====  ======================================  ==============  ===================================================
e0    part register                           bwe_coordgen    look-ahead stages (3.1), row check flags
e1    read address register (16 addresses)    bwe_rowbuf      addresses from the e0 registers
e2    macro address latch                     macro           address wires to the 16 macros
e3    aligner capture, 1,024 bits             bwe_aligner     macro access, even/odd swap, masks, wire
e4    aligned window, 8 banks x 65 bits       bwe_aligner     shift of each bank by ``col0`` mod 64
e5    column pairs, ``LANES`` x 8 x 2 bits    bwe_xbar        column pair select in every row, for each lane
e6    2x2 bits and fractions of each lane     bwe_xbar        row pair select
e7    grey levels                             bwe_lane        bilinear coverage
e8    port register, or FIFO write            bwe_outfifo     packing into the 128-bit beat (``bwe_packer``)
====  ======================================  ==============  ===================================================

Only e0 and the look-ahead stages ahead of it can stall. From e1 on every
stage advances on every edge and carries a valid bit. A part waits at e0
while its rows are not yet written or while the output could not take every
beat already in flight. The first part of a scanline waits in the stage
ahead of e0 while no line request is pending, and the look-ahead stages
stay empty while no panel runs. The coordinate generator issues only while
the output has room for every beat in flight, so no beat is ever dropped
and e1 to e8 need no stall.

The packer is combinational into the e8 register. The beat goes into the
port register when the FIFO is empty and into the FIFO otherwise. The
coordinate generator holds 128 beat credits. It takes one for every beat
that a part completes and gets one back, one cycle late, for every beat
sent at the port. The output holds 130 beats (128 FIFO entries, the macro
output and the port register), so the credits can never overflow it.
``pix_last`` is made at the port from a count of beats, on every 64th beat
after a core reset, because every scanline has exactly 64 beats.

A chunk therefore takes 8 cycles from e0 to e8. The beat that a chunk
completes is loaded into the port register at the e8 of the part that
completes it. At 24 lanes beat 0 needs pixels 24 to 31 of chunk 1, so the
first beat of every scanline reaches the port one edge after the e8 of
chunk 0, which makes 9 cycles from the edge that loads chunk 0 at e0. The
bound is 10 cycles with no contention, so one edge is kept in reserve. The
bus plan (``doc/bus_plan.rst``) counts no register station on any bus, so
no station adds to the figure.

The first chunk of a scanline at 24 lanes passes the stages listed below,
with the edge at which each register loads it, counted from the edge that
loads it at e0. The edges follow the RTL's valid pipeline; the bench
measures only the total at the ports (section 17).

=====  =================================================  =============================================================  ====
Stage  Register loaded                                    RTL                                                            Edge
=====  =================================================  =============================================================  ====
       request count, line request taken                  ``u_coordgen.pending``                                         -1
e0     part register                                      ``u_coordgen.e0_*``, ``e0_valid``                              0
e1     read address register, odd multiples of the slope  ``u_rowbuf.even_addr``, ``odd_addr``, ``u_coordgen.e1_*``      1
e2     macro address latch, swap selects, group origins   row buffer macros, ``u_rowbuf.e2_valid``, ``u_coordgen.e2_*``  2
e3     aligner capture, lane coordinates                  ``u_aligner.capture``, ``u_coordgen.e3_*``                     3
e4     aligned window, lane column, bank and fractions    ``u_aligner.window``, ``u_coordgen.col``, ``lane_valid``       4
e5     column pairs                                       ``u_xbar.e5_pair``                                             5
e6     2x2 bits and fractions                             ``u_xbar.e6_p00`` to ``e6_p11``, ``e6_fu``, ``e6_fv``          6
e7     grey levels                                        ``g_lane[i].u_lane.grey``, ``u_coordgen.e7_*``                 7
e8     packer assembly, chunk 0 alone                     ``u_packer.assembly``                                          8
e8     port register, beat 0 with chunk 1 (its e8)        ``u_outfifo.pix_data``, ``pix_valid``                          9
=====  =================================================  =============================================================  ====

The first beat bypasses the FIFO macros into the empty port register.
Splits lengthen the first beat of a scanline, because every part takes its
own edge at e0. When chunks 0 and 1 are both split at level k, beat 0 is
complete only with the part of chunk 1 that holds pixel 31, so at 24 lanes
it takes 10 cycles at k = 1, 13 at k = 2, 18 at k = 3, 23 at k = 4 (parts
of 2 lanes) and 39 at k = 5 (parts of 1 lane). The 10-cycle bound
therefore holds only for a first chunk that is not split or split once.
The bench run split_first measures exactly the figures of k = 1 to 3
(section 17), and a first chunk split at level 2, 3, 4 or 5 misses the
bound by 3, 8, 13 and 29 cycles.

At 24 lanes a scanline of 86 chunks takes 86 cycles when no chunk is
split, and the port sends its 64 beats within them. At 32 lanes 64 chunks
take 64 cycles, which matches the port rate of one beat per cycle. The
target for the sustained workload is at most 1.01 cycles per issued chunk,
which leaves less than one idle cycle between consecutive scanlines.

3.1 Coordinate look-ahead
-------------------------

The coordinate generator prepares every part in a chain of registered
stages ahead of e0, so that no stage holds more than one 40-bit add of two
or three operands. The stages are listed below in order. The stages from
the walk to the chunk stage advance together, and so do the span and bound
stages behind the part stage.

======  ==========================================================================
Stage   Register contents
======  ==========================================================================
walk    chunk, cell column and cell address, mesh read with a cell's first chunk
read    mesh macro access
fetch   mesh word and stored row state of the cell
cell    row values A and B of the chunk's cell, row state update
scale   slope B and its negation, split level k, digits of the three factors
sum     first two digits of ``LANES`` x B, n x B and q x B added
origin  third digit added, which completes the three multiples
chunk   chunk start, reach (n-1) x B of the last lane and (q-1) x B of a part's last lane
part    one part per cycle, coordinates of its first and last lane
span    first and last lane compared, absolute rows
bound   window (``col0``, ``row0``), clipped row range, row mask and word index
======  ==========================================================================

Each multiple of B is the sum of at most three signed digits of its
constant factor. A negative digit takes the negated slope of the scale
stage, so it needs no carry of its own. The row state is written back one cycle
after the cell stage, so that the adders do not drive all 16 entries.

The stages run on across chunk, cell, scanline and cell-row boundaries, so
there is no bubble between chunks, cells, scanlines or cell rows. Latency
from e0 does not depend on them. Only a panel start sees their depth. The
fetch, scale, sum and span stages exist only for timing, and they account
for 4 of the cycles between a panel start and its first part at e0.

The lane coordinates are formed behind e0, beside the row buffer read.
Lane i = 8g + k lies at the part origin plus 8g x B plus k x B. The odd
multiples 3B, 5B and 7B are formed at e1, the group origins at e2, and
each lane takes one add at e3. The column offset, physical bank, ``fu``,
``fv`` and valid bit of every lane are registered at e4 for the crossbar.

4 Coordinate Arithmetic and Number Formats
==========================================

The mapping is inverse. For every output pixel the engine computes the
position of its source in the band and samples the band there, as in "A
Parallel Architecture for the Real Time Correction of Stereoscopic Images",
Section II. Each mesh cell is the bilinear function of "Real-Time Keystone
Correction of Video Image Using FPGA", Section 2 (equations 2 and 3),
applied to both source coordinates, and it is evaluated by the incremental
sums of its Section 3 (equation 6). The arithmetic below is bit-exact, and
the reference model uses the same integer operations.

4.1 Mesh word
-------------

A mesh word has 256 bits, eight fields of 32 bits. Field k is at bits
[32k+31:32k], as listed below.

=====  =======  =============  ======================================================
Field  Name     Format         Meaning
=====  =======  =============  ======================================================
0      u.c0     signed Q16.16  u offset at the cell origin
1      u.c1     signed Q8.24   u slope per output column
2      u.c2     signed Q16.16  u offset step per output row
3      u.c3     signed Q8.24   u slope step per output row
4      v.c0     signed Q16.16  v offset at the cell origin
5      v.c1     signed Q8.24   v slope per output column
6      v.c2     signed Q16.16  v offset step per output row
7      v.c3     signed Q8.24   v slope step per output row
=====  =======  =============  ======================================================

4.2 Cells and chunks
--------------------

A scanline has 2,048 output columns and C = ceil(2,048 / ``LANES``) chunks.
Chunk m holds lanes i = 0 to n-1, with n = ``LANES`` except in the last
chunk, which holds 2,048 - (C-1) x ``LANES`` lanes (8 at 24 lanes). The
output column of lane i is m x ``LANES`` + i.

A cell is ``CELL_CHUNKS`` (MCC) chunks wide and ``CELL_LINES`` (MCL)
scanlines tall, so a chunk never straddles two cells. A panel has
cells_across = ceil(C / MCC) cell columns, at most 16, and
cells_across x ceil(``PANEL_LINES`` / MCL) cells, at most 64. For scanline
``line`` of a panel the cell row is cr = line / MCL and the row inside the
cell is dy = line mod MCL. Chunk m lies in cell column j = m / MCC, at cell
address cr x cells_across + j, and its lanes have the column
x = m x ``LANES`` + i - j x MCC x ``LANES`` inside the cell.

4.3 Row state and pixel coordinates
-----------------------------------

For every cell column the engine keeps a row offset A and a row slope B for
u and for v, 32 bits each (2,048 flops for 16 cell columns). At dy = 0 they
are taken from the cell's word (A = c0, B = c1). At dy > 0 the stored
values are used. After use the stored values advance by A = A + c2 and
B = B + c3, with 32-bit wrap. Hence A(dy) = c0 + dy x c2 and
B(dy) = c1 + dy x c3, modulo 2^32, and no multiplier is needed. The cell's
word is read again each time a scanline enters the cell, one cell ahead of
need, to supply c2 and c3.

The source coordinate of a pixel is a signed Q16.24 value of 40 bits,
computed modulo 2^40::

    U = (sext40(A_u) << 8) + x * sext40(B_u)
    V = (sext40(A_v) << 8) + x * sext40(B_v)

The hardware advances the chunk start by ``LANES`` x B and adds i x B for
lane i, by shifts and adds of constant multiples (section 3.1). This is exact in modulo
2^40 arithmetic and equals the formula above. The integer part is
iu = signed U[39:24] (16 bits) and the fraction is fu = U[23:20] (4 bits,
truncated towards minus infinity). iv and fv are taken from V alike. A
coordinate that wraps is not detected.

4.4 Sampling and coverage
-------------------------

The source bit src(r, c) is bit c of band row r of the panel when
0 <= r < ``SOURCE_ROWS`` and 0 <= c <= 2,047, and 0 otherwise. The four
bits of a pixel are p00 = src(iv, iu), p01 = src(iv, iu+1),
p10 = src(iv+1, iu) and p11 = src(iv+1, iu+1). The lane forms::

    S    = (16-fu)(16-fv) p00 + fu (16-fv) p01 + (16-fu) fv p10 + fu fv p11
    grey = (15 S + 128) >> 8

S lies in 0 to 256 and grey in 0 to 15. A pixel whose part has a window
error is grey 0, like every background pixel.

5 Split Rule
============

A chunk is issued as one or more parts, each in one cycle at e0, so that
the 2x2 bits of every lane of a part lie in one window of 8 rows by 65
columns. A chunk of n lanes is cut into parts of q = ceil(n / 2^k) lanes.
Part p holds lanes p x q to min((p+1) x q, n) - 1, so the last part may be
shorter and no part is empty. k is the smallest value of 0 or more for which
both of the following hold, with B the slopes of the chunk's cell at the
current dy and \|B\| the magnitude of the signed 32-bit value taken as an
unsigned 32-bit number.

* (q-1) x \|B_u\| < 63 x 2^24
* (q-1) x \|B_v\| < 6 x 2^24

The test always holds for q = 1. A part then spans at most 63 integer
columns and 6 integer rows. Its window starts at col0 = min(iu of its first
lane, iu of its last lane) and row0 = min(iv of its first lane, iv of its
last lane), and every lane's bits lie in columns col0 to col0 + 64 and rows
row0 to row0 + 7. Parts are issued in ascending lane order. For example, at
32 lanes and a u slope of 2.5 columns per output column, a chunk spans 77.5
columns and is issued as two parts of 16 lanes.

6 Band Format
=============

A band is a sequence of source rows sent as 128-bit beats on ``band_data``
with ``band_valid`` and ``band_ready``. Each row is one header beat followed
by the beats of its segments. A row has 16 segments of 128 pixels, and
segment s holds columns 128s to 128s + 127. The header fields are listed
below.

==========  ==========  ==================================================================
Bits        Field       Meaning
==========  ==========  ==================================================================
[31:0]      forms       form of segment s at bits [2s+1:2s]
[34:32]     repeat      R, the row is written to R+1 consecutive source rows (0 to 7)
[127:35]    reserved    written 0, ignored
==========  ==========  ==================================================================

The segments follow in order 0 to 15. Each segment has one of the four
forms below, and only runs and raw segments take a beat.

====  ========  =====  ==================================================================
Form  Name      Beats  Content
====  ========  =====  ==================================================================
0     zeros     0      all 128 pixels 0
1     ones      0      all 128 pixels 1
2     runs      1      eight run entries of 16 bits
3     raw       1      bit k is pixel k of the segment (column 128s + k)
====  ========  =====  ==================================================================

Run entry e sits at bits [16e+15:16e]. Its bit 15 is the value and its bits
[7:0] are the length L (0 to 255). Bits [14:8] are reserved (written 0,
ignored). Pixel k (0 to 127) takes the value of the first entry e with
k < L0 + ... + Le, and 0 when no entry covers it. A segment with more than
eight runs uses the raw form.

The decompressor writes one segment per cycle into all R+1 rows at once,
because the write bus reaches every bank. Constant segments take their
cycle too, and a header costs one cycle. A row group therefore takes 17
cycles whatever its forms, and a dense row takes 17 beats. In the 64 cycles
of a scanline at 32 lanes the band carries 3.7 row groups, which is 3.7
dense rows or up to 30 rows with repeats. In the 86 cycles at 24 lanes it
carries just over 5 row groups, which is 5 dense rows or up to 40 rows
with repeats. Unit scale needs one source row
for each scanline.

The band of a panel must hold exactly ``SOURCE_ROWS`` rows, repeats
included. The stream has no panel marker, so the rows of the next panel
follow directly and are numbered on. A row group that starts before the end
of a panel and repeats past it continues into the next panel.

7 Row Buffer
============

7.1 Layout
----------

Source rows are numbered by a 16-bit absolute row counter that wraps and
runs on across panels. Band row r of a panel is absolute row base + r,
where base is 0 after a core reset and grows by ``SOURCE_ROWS`` at every
panel. Absolute row R lives in bank R mod 8 at slot (R / 8) mod 8. Each bank
is an even and an odd ``fakeregfile_128x64``, so the buffer holds 64 rows of
2,048 bits.

Row word w (64 bits, w = 0 to 31, columns 64w to 64w + 63) is at address
16 x slot + w / 2 of the even macro for even w and of the odd macro for
odd w. Segment s (128 bits) is words 2s and 2s+1 at address 16 x slot + s in
both macros of the bank, which is how the decompressor writes it.

A part reads the words w = col0 >> 6 (signed, -1 to 32) and w+1 of every
bank. Rows outside the part's clipped row range and words outside 0 to 31
are masked to zero. When w is odd the odd macro supplies the lower word,
which is the even/odd swap ahead of the aligner register. The aligner then
shifts each bank's 128 bits by ``col0`` mod 64 to the 65 bits of the
window. The window row of bank b is the absolute row of base + row0 to
base + row0 + 7 that is b modulo 8. Lane i uses the column offsets
iu - col0 and iu - col0 + 1 and the banks (base + iv) mod 8 and
(base + iv + 1) mod 8. These equal iv mod 8 only when base is a multiple
of 8, which it need not be.

7.2 Counters
------------

The writer and the reader share two 16-bit counters, compared by signed
16-bit difference.

* ``rows_written`` is one past the last complete absolute row. It is kept
  by the decompressor and is 0 after a core reset.
* ``row_release`` is the lowest absolute row that any later part may read.
  It is kept by the coordinate generator.

At the start of a panel ``row_release`` is set to base. When the last part
of a scanline has been issued, ``row_release`` moves to base plus the
lowest clipped row0 over the parts of that scanline that had no window
error and read at least one band row. It is left unchanged when there is
no such part. When the last part of a panel has been issued,
``row_release`` moves to base + ``SOURCE_ROWS``, which is the base of the
next panel. A part of scanline n is checked against ``row_release`` as
scanline n-1 left it, and the update is visible to the very next part.

A signed 16-bit difference orders two counters only while they lie less
than 32,768 apart. In release 1.2.1 the band-room rule of section 9 keeps
base + ``SOURCE_ROWS`` - ``rows_written`` at most 32,767, and
``row_release`` never passes base + ``SOURCE_ROWS``, so every compare of
sections 7.2 to 7.4 sees the true order. A waiting panel starts at the
latest when the writer reaches its base, which lies within the writer's
room, so the wait always ends. Release 1.2 and the release 1.3 ECO, whose
patches are built on the RTL of release 1.2, do not have the rule, so a
run of panels that read no band row (all background or all window errors)
whose bands together run more than 32,767 rows ahead of ``rows_written``
stops their writer for good. Such panels never wait, and each moves
``row_release`` a whole ``SOURCE_ROWS`` ahead.

7.3 Reader rules
----------------

The row check is made for the part in e0. The part's band rows are row0
to row1, with row1 = max(iv of its first lane, iv of its last lane) + 1,
clipped to 0 to ``SOURCE_ROWS`` - 1. When the clipped range is
empty, all rows are background, and the part neither waits nor errs. Band
rows before 0 and from ``SOURCE_ROWS`` on are background, so a scanline
that reaches past the end of the band never waits for a row that is not
sent. Otherwise, with lo = base + clipped row0 and hi = base + clipped
row1, the rule is as follows.

* The part is a window error when lo - ``row_release`` < 0 or
  hi - ``row_release`` > 55.
* Otherwise the part waits at e0 while hi - ``rows_written`` >= 0.

The wait and window-error flags of the part in e0 are flops. They are
formed one cycle ahead, against the ``row_release`` that the current issue
leaves and against ``rows_written`` as it is in that cycle. A row is
therefore seen by the issue one cycle after ``rows_written`` rises. This is
conservative and keeps the 16-bit compares and the decompressor's wires out
of the issue path.

A part with a window error is issued at once, all its lanes give grey 0 and
the sticky bit ``STATUS.WINDOW_ERROR`` is set. The engine goes on with the
next part. A part with a window error or without band rows reads no row
(its row mask is zero), but it passes through every stage with its valid
bit.

7.4 Writer rules
----------------

The decompressor writes a row group r to r + R only while
r + R - ``row_release`` < 64, checked before the group's first segment.
``rows_written`` moves to r + R + 1 at the edge at which the macros take
the group's last segment.

The reader never serves a row above ``row_release`` + 55, and a group holds
at most 8 rows. A waiting reader needs rows_written <= hi <=
``row_release`` + 55, so the next group ends at most at
``row_release`` + 62 and can always be written. The reader reads only
complete rows from ``row_release`` up, and the writer writes only rows from
``rows_written`` up to ``row_release`` + 63. These 64 rows occupy 64
different slots, so a row is never read and written in the same cycle.

Because ``row_release`` starts at base, the first scanline of a panel can
only read band rows up to 55. The band of a panel should therefore begin at
the lowest source row that its first scanline needs. ``row_release`` moves
up only as far as the rows that scanlines read, so a mesh whose v decreases
from one scanline to the next reads released rows and gives window errors.

8 Mesh Store and Commit
=======================

The mesh store is two ``fakeram7_64x256`` macros, bank 0 (``u_bank_a``) and
bank 1 (``u_bank_b``), each holding up to 64 cells. The coordinate
generator reads only the active bank, and software writes the other one.
After a core reset the active bank is 1, so the first mesh is loaded into
bank 0. Each cell's word is read once for every scanline, as the scanline
enters the cell.

Software writes the eight fields of a cell into ``MESH_DATA0`` to
``MESH_DATA7`` and the cell and bank into ``MESH_ADDR``, then writes
``MESH_COMMIT``. The commit is held with ``HREADYOUT`` low while the word
crosses to the core. The core writes the whole 256-bit word in one cycle
and answers OKAY, or refuses it with ERROR when the bank is the active bank,
when a panel is armed, or when the core is in reset. Staging and
``MESH_ADDR`` writes wait while a commit is in progress, so the word that
the core takes is exactly the one that was staged. A commit and a bank swap
never meet, because the bank swaps only when an armed panel starts and a
commit is refused while a panel is armed.

9 Panel Sequencing
==================

A panel is a run of ``PANEL_LINES`` scanlines over one band and one mesh.
The geometry registers (``PANEL_LINES``, ``SOURCE_ROWS``, ``CELL_CHUNKS``
and ``CELL_LINES``) are shadowed. They reach the core only when software
writes ``CTRL.START``, so writing the next panel's geometry never disturbs
the running panel.

The core holds the active geometry, a next geometry with an ``armed`` flag,
the active bank and a ``running`` flag. START copies the geometry registers
into the next geometry and sets ``armed``. It is refused with ERROR when a
panel is already armed or the core is in reset. When no panel is running,
a panel is armed and its band has room, the next geometry becomes active,
the active bank flips, ``armed`` clears, ``running`` is set, the line
counter starts at 0 and ``row_release`` is set to the panel's base. A
panel ends when the last part of its last scanline has been issued.
``running`` then clears and an armed panel whose band has room switches in
at the next edge.

Software therefore commits every cell of the new mesh into the inactive
bank, writes the geometry, and only then writes START. The mesh bank and
the geometry switch together at the panel boundary. No scanline of the new
panel starts before that, and a taken line request waits while no panel is
running.

In release 1.2.1 the band of the armed panel has room while its end lies
at most 32,767 rows past ``rows_written``, that is while base +
``SOURCE_ROWS`` - ``rows_written`` <= 32,767 with the base and
``SOURCE_ROWS`` of that panel (section 7.2). The condition is a flop
formed one cycle ahead, so a panel whose band has room starts exactly as
in release 1.2. A panel that waits for room stays armed, and STATUS reads
ARMED 1 and RUNNING 0.

The first START after a core reset also sets the ``enabled`` flag, which
opens ``band_ready`` and ``pix_line_ready``. Until then the engine takes no
band beat and no line request.

9.1 Inverted panels
-------------------

Added in release 1.3. ``PANEL_MODE.INVERT`` (offset 0x00C, reset 0 by
``fabric_rst_n``) is a fifth geometry register. START copies it into the
next geometry, and the panel switch makes it active. The part register
(e0) hands the active setting to each part that it issues, and the setting
travels with the part's chunk through e1 to e7. The packer inverts every
pixel of a beat whose chunks carry the setting, as 15 - g, before the beat
is written into the FIFO or the port register. Background and window-error
pixels are inverted with the rest, and a normal panel's output is bit for
bit that of release 1.2.

Because the setting follows the chunk and not the panel state, panels with
different settings that run back to back switch exactly at the first beat
of the new panel. Chunks of the old panel in e1 to e7 and its beats in the
FIFO keep the old setting. Every beat belongs to one scanline, and so to
one panel. A core reset clears the next and the active setting to 0 with
the rest of the panel state. ``PANEL_MODE`` itself keeps its value, and
every START takes its current value.

``PANEL_MODE`` is the only START payload register with a reset. A START cut
by a fabric reset can still be taken by the core, so the register keeps its
value through the reset and is cleared at the end of the three-cycle settle
(section 13.2), reading 0 from the reset on. The START payload is 53 bits.

10 Registers
============

The register file is a 32-bit AHB-Lite slave on ``fabric_clk`` with word
accesses only. Its map is summarised below. Fields, access rules, reset
values and bus behaviour are specified in the interface specification.

======  ===============  ======  =============================================
Offset  Name             Access  Function
======  ===============  ======  =============================================
0x000   ID               RO      block identifier, 0x42574501
0x004   CTRL             WO      START, arms the next panel
0x008   STATUS           RO/W1C  running, armed, active bank, core reset, window error
0x00C   PANEL_MODE       RW      ``INVERT`` of the next panel (release 1.3)
0x010   PANEL_LINES      RW      scanlines in the panel
0x014   SOURCE_ROWS      RW      rows of the panel's band
0x018   CELL_CHUNKS      RW      cell width in chunks
0x01C   CELL_LINES       RW      cell height in scanlines
0x020   MESH_DATA0..7    RW      staging of the mesh word, one field each
0x040   MESH_ADDR        RW      cell and bank of the commit
0x044   MESH_COMMIT      WO      writes the staged word into the mesh
======  ===============  ======  =============================================

11 Clock-Domain Crossings
=========================

All crossings are in ``bwe_cdc``. The START and the commit each cross from
the fabric to the core by a four-phase handshake. Their payloads are the
fabric's geometry and staging registers themselves. These registers have no
reset and change only while the request and the synchronized acknowledge
are both low, so the core samples a stable payload. The core acts on the
rising edge of the synchronized request, registers the ok bit and raises
the acknowledge, and drops the acknowledge when the request falls. The
fabric ends the AHB transfer when the synchronized acknowledge rises, with
OKAY or ERROR from the ok bit. It then drops the request and starts the
next handshake only after the synchronized acknowledge has fallen.

The ok bits have no reset. A core reset clears the acknowledge at once,
while the fabric can still see it high through its synchronizer for two
``fabric_clk`` cycles, so an ok bit cleared by the same reset could change
under the fabric's sample. Each ok bit is written only at a request edge,
two ``fabric_clk`` cycles before its acknowledge is seen, and holds through
a core reset.

The crossings are listed below.

===============================  ===========  ========================================================
Crossing                         Direction    Mechanism
===============================  ===========  ========================================================
START, geometry (53 bits)        to core      four-phase handshake, payload held in the fabric
Commit, word, cell, bank (263)   to core      four-phase handshake, payload held in the fabric
Acknowledges, ok bits            to fabric    ``bwe_sync`` each, ok bit stable while acknowledge high
RUNNING, ARMED, ACTIVE_BANK      to fabric    ``bwe_sync`` each, live status
Core in reset                    to fabric    ``bwe_sync``
Window error                     to fabric    toggle in the core, ``bwe_sync``, edge detected in the fabric
Fabric in reset                  to core      ``bwe_sync``
``core_rst_n``                   to core      ``bwe_rst_sync``, then the reset pipeline
===============================  ===========  ========================================================

The core ignores a request while it sees the fabric in reset. Its edge
detectors reset to the requested state, so a request that is still high
when the core leaves reset is never taken, and the fabric aborts it
instead. The core-in-reset flag is held for six ``core_clk`` cycles after
``core_reset`` falls, so the register file sees every core reset. A
request that it raises before it sees the flag can still reach the core
after ``core_reset`` has fallen and be taken, which the minimum low time
of ``core_rst_n`` (section 12) prevents. Window errors toggle their
crossing bit at most every fourth ``core_clk`` cycle, and errors in
between are kept pending, so no pair of toggles cancels between two fabric
samples.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
of one destination period (943 ps into the core, 2.5 ns into the fabric)
with ``set_false_path -hold``. The bound keeps the payload skew below one
synchronizer stage, so the payload has settled before the request is seen.

12 Clocks and Resets
====================

``core_clk`` (943 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. In the
``shift`` mode both run at 10 ns.

``core_rst_n`` is asserted asynchronously and released through
``bwe_rst_sync``, and it must stay low for at least eight ``core_clk``
cycles. Two plain ``core_clk`` flops in ``bwe_cdc`` follow it and drive
``core_reset`` (active high). Every core register with a reset resets
synchronously on ``core_reset``, every core clock gate takes ``core_reset``
as its reset, and ``band_ready`` and ``pix_line_ready`` are ANDed with
``NOT core_reset``. Assertion and release of the core reset are therefore
ordinary timed paths, and every register enters and leaves reset on the
same edge. Because no ASAP7 scan flop has an asynchronous reset, only the
two flops of ``bwe_rst_sync`` use one, and they are kept out of scan.
``core_clk`` must run while ``core_rst_n`` is low, because every other
register resets synchronously. ``core_rst_n`` reaches only the
synchronizer, so it is bounded by one core period
(``set_max_delay -ignore_clock_latency``) without a hold check.

``fabric_rst_n`` is the AHB bus reset. It is released synchronously with
``fabric_clk``, as AMBA requires, so the register file uses it directly
(``fabric_reset`` = ``NOT fabric_rst_n``) and answers the first transfer
after it.

``bwe_icg`` ORs the reset of its domain into the gate enable. The reset
therefore reaches every register bank, also one whose enable is low (a full
FIFO behind a low ``pix_ready``, for example).

Payload registers of the crossings (geometry, staging and ``MESH_ADDR``;
``PANEL_MODE`` aside, see 9.1)
have no reset. They keep their values across both resets and are undefined
after power-up. Only handshake control is reset. The macros keep their
contents across a reset.

13 Reset of One Domain Alone
============================

13.1 Core reset
---------------

A core reset returns the panel state, the counters, the active bank
selection (to 1), ``armed``, ``enabled``, the outstanding line requests,
the FIFO pointers, the core's copies of ``PANEL_MODE.INVERT`` (release
1.3) and the decompressor to reset. The macros keep their
contents but are not trusted. ``rows_written`` returns to 0, so no row is
read before it has been written again.

``band_ready`` and ``pix_line_ready`` are low from the edge at which
``core_reset`` rises until after the first START that follows the reset.
A band beat or line request taken on that edge is lost at the next edge,
with the partial row and the other outstanding requests. ``pix_valid``
falls at the first edge at which ``core_reset`` is 1, and the scanlines in
flight are dropped. The head formatter must therefore drop its partial
scanline and its outstanding requests when the engine's core reset is
asserted.

The fabric registers keep their values. ``STATUS.CORE_IN_RESET`` is set
while the reset lasts and for six ``core_clk`` cycles after it, and
``STATUS.CORE_RESET_SEEN`` is set and stays set. A START or commit newly
written ends with ERROR, and so does one in flight, unless the core took
its request before ``core_reset`` rose. It can then end OKAY, and the reset
drops what it armed.

Software then restarts the band DMA at a row header (the band of the next
panel), waits for ``STATUS.CORE_IN_RESET`` to read 0, commits the mesh into
bank 0 and writes the geometry and START.

13.2 Fabric reset
-----------------

A fabric reset returns the AHB slave, the handshake controls, the sticky
STATUS bits to reset, and ``PANEL_MODE`` (release 1.3) at the end of the
settle that follows. The geometry, staging and ``MESH_ADDR`` registers keep
their values. The core runs on, finishing the running panel and starting an
armed one. While the core sees the fabric in reset it takes no new
request. A START or commit cut by the reset may or may not have been taken
by the core. A commit that was taken wrote its whole word, because the
payload has no reset and stays stable until the core has acknowledged. To
keep it stable, payload writes and new handshakes are held for three
``fabric_clk`` cycles after the reset and then until the synchronized
acknowledge has fallen.

14 Error Handling
=================

The engine reports errors and continues. The conditions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Condition
     - Action
     - Report
   * - part needs a released row, or a row above ``row_release`` + 55
     - part issued at once, all its lanes grey 0
     - ``STATUS.WINDOW_ERROR``
   * - AHB access with HSIZE other than word
     - access ignored
     - AHB ERROR
   * - START while armed or while the core is in reset
     - geometry not taken
     - AHB ERROR
   * - commit to the active bank, while armed, or while the core is in reset
     - word not written
     - AHB ERROR
   * - core reset
     - core state reset, ports closed until START
     - ``STATUS.CORE_RESET_SEEN``
   * - access to an unmapped address
     - read 0, write ignored
     - none (OKAY)

The engine does not check the geometry, the band or the mesh. A geometry
outside the ranges of the register fields, a band with more or fewer rows
than ``SOURCE_ROWS`` or a coordinate that wraps gives pixels that are not
specified. A band that is too short stalls the reader at the first row that
is missing, and one that is too long shifts every later panel.

15 Scan
=======

Full scan uses eight chains, one set for each clock domain, so no chain
crosses domains and no lockup latch is needed. Chains 0 to 5 hold
``core_clk`` flops and chains 6 and 7 hold ``fabric_clk`` flops.
Synchronizer flops (``bwe_sync`` and ``bwe_rst_sync``) are kept out of the
chains. The macros are not scanned.

Every register bank is clocked through a ``bwe_icg`` whose test enable is
``scan_en``, so all gates are open during shift. In ``scan_mode`` the output
of ``bwe_rst_sync`` follows ``core_rst_n``, so the core reset is controlled
from the pin. In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 by
case analysis. The chains are stitched by the flow after placement, and
``scan_out`` is tied low in the RTL until then.

``flow/scan.tcl`` stitches the chains after global placement, once the
clock gates have been cloned (section 16.6). Consecutive flops of a chain
share a clock branch wherever possible, because branches differ in clock
arrival and a shift path between two of them is a hold risk. The branches
of each domain are sorted by the height of their centroids and cut into
chains of equal count, so that only the branches at a cut are shared by two
chains. Each chain runs east and back west, taking the lower of two
neighbouring branches on the way out and the upper one on the way back, and
each branch is walked in columns across its extent. Both ends of every
chain therefore lie at the west edge, beside the scan pins. On the run-003
placement with cloned gates, 253 shift links cross branches, against 6,107
in stripe order. Each ``scan_in`` and ``scan_out`` port gets a buffer of
its own. SDFH has only an inverted output, so every stage inverts and a
chain of odd length returns the pattern inverted. The chains are listed
below (``reports/scan.txt``).

=========  ==============  ======
Chains     Clock           Flops
=========  ==============  ======
0 to 5     ``core_clk``    1,874 each
6 and 7    ``fabric_clk``  185 each
=========  ==============  ======

The scan stage also builds the ``scan_en`` fan-out, to every SE pin of the
scan flops and the clock gates, as a tree by location. Level 1 buffers
(BUFx4) drive up to 32 pins within 40 um (half perimeter), level 2 (BUFx8)
up to 16 level-1 buffers within 80 um, and a spine of BUFx12 runs east from
the port buffer, one for each 75 um column. The stage checks the tree with
``scan_en`` free and stops if any slew exceeds the 320 ps limit.
``scripts/scan_enable.tcl`` repeats the check on the routed database with
extracted parasitics.

The 20 synchronizer flops are left out of the chains and keep SE and SI
tied low. The flow writes the order of every chain to
``reports/scan_chains.tsv``, which the scan shift simulation
(``scripts/scan_shift.py``) reads.

16 Floorplan and Clocking
=========================

16.1 Outline
------------

The core holds the standard cells and the macros at 50% utilization, as a
2.2:1 rectangle. Its width is a multiple of 0.432 um and its height a
multiple of 2.16 um, so that a macro flush with an edge keeps its pins on
track. The die adds a margin of 2.16 um on every side.

After flattening, synthesis removes 327 cells whose outputs are left
unread once the units are joined, 72 flops among them, so the netlist holds
11,636 flops. ``flow/floorplan.tcl`` computes the outline from the netlist
after the scan swap, in which each of the 11,634 DFFHQN flops becomes the
SDFH scan flop of the same drive with a tie cell on SE and SI. The two
flops of ``bwe_rst_sync`` keep their asynchronous reset and are not
swapped.

The outline is derived below from ``reports/floorplan.txt`` of commit
986143a. It was fixed at RTL freeze, and ``flow/floorplan.tcl`` now sets
it as constants. The area of the clock tree and of hold repair is not
included in the 50%.

==================================================  =====================
Item                                                Value
==================================================  =====================
Standard cells after the scan swap                  11,178.1 um2
18 ``fakeregfile_128x64``, 8.36 x 33.6 um           5,056.1 um2
2 ``fakeram7_64x256``, 33.25 x 46.8 um              3,112.2 um2
Cells and macros                                    19,346.4 um2
Core area at 50%, 19,346.4 / 0.50                   38,692.8 um2
Width, sqrt(2.2 x 38,692.8) = 291.76, rounded up    292.03 um (676 x 0.432)
Height, 38,692.8 / 292.03 = 132.50, rounded         131.76 um (61 x 2.16)
Core chosen, 292.0 x 131.76 um (2.22:1)             38,478.1 um2
Die, core plus 2 x 2.16 um                          296.4 x 136.08 um
==================================================  =====================

The frozen outline is listed below.

=============  =========  ==========  ============
Outline        Width      Height      Area
=============  =========  ==========  ============
Core           292.03 um  131.76 um   38,478.1 um2
Die            296.35 um  136.08 um   40,327.6 um2
=============  =========  ==========  ============

Cells and macros take (11,178.1 + 8,168.3) / 38,478.1 = 50.3% of the
core, and the macros alone 21.2%. The floorplan reports 50.7%, because it
counts the tap cells as well. Placement removes the buffers of synthesis
and design repair inserts its own. The placed design has 83,631 standard
cells, the tie cells of the scan swap included, and 11,185.5 um2 of cell
area with the tap cells, which is again 50.3% of the core
(``reports/summary.txt``).

16.2 Regions and macros
-----------------------

The data flows west to east and the regions follow it. The band DMA is to
the west and the head formatter abuts the east edge. The macro edges below
are those that ``flow/floorplan.tcl`` gives on the 292.0 um core. The
placer has no region constraints, so the other ranges are where the flops
of each unit lie in the placed design of commit 986143a.

===============  ===========  ==============================================================================
Region           x (um)       Contents
===============  ===========  ==============================================================================
West strip       0 to 50      register file and crossings (north), band input and decompressor
Mesh             50 to 110    mesh bank 0 flush north, bank 1 flush south, pins east, coordinate generator between and east of them, part of the register file at the north
Row buffer       110 to 233   banks 0 to 3 flush north, banks 4 to 7 flush south, aligner in the bank channels
Gather, lanes    205 to 287   crossbar, with the lanes and the packer east of 263 um
East strip       284 to 292   FIFO macros flush north and south, pins west, port register between them
===============  ===========  ==============================================================================

The macro pins are on M4 along the west side of the master (33.6 um or
46.8 um long), so MY turns them east. In each row buffer bank the even
macro is mirrored (MY) and the odd macro is not (R0), so their pins face a
shared channel of 10.8 um that holds the swap and the aligner register of
the bank. With halos of 2.16 um a bank takes a pitch of
2 x 8.36 + 10.8 + 2 x 2.16 = 31.84 um, and the four banks of a row span
123 um, centred at 58.5% of the core width (x = 109.6 to 233.0 um once
the pin columns are on track). The centre channel between the north and
south banks is 131.76 - 2 x 33.6 = 64.56 um tall (60.24 um inside the
halos). The column-pair registers of the crossbar (``LANES`` x 8 x 2, 384
flops at 24 lanes) were planned in this channel. In the placed design the
crossbar flops lie at its east end and beyond it, from about 205 to
287 um, beside the lanes. A soft placement blockage of 5.4 um at the inner
mouth of every bank channel keeps the placer from filling the opening that
the 128 read wires of each macro must cross.

The mesh macros (MY, pins east) start at 17% of the core width
(x = 49.7 um) and stand 46.8 um tall, which leaves 131.76 - 2 x 46.8 =
38.16 um between them and a strip of 109.6 - 83.0 = 26.6 um (22.3 um inside
the halos) to their east. The coordinate generator fills both. About three
quarters of its flops lie between 25 and 150 um, and about a tenth east of
225 um, next to the crossbar. The FIFO macros (R0, pins west) sit at the
east edge from x = 283.7 um, ``u_lo`` north and ``u_hi`` south, with
64.56 um between them for the port register.

Every macro keeps R0 or MY so that its pins stay on track, sits flush with
the north or south core edge and gets a halo of 2.16 um. Tap cells are
placed every 25 um. Signals route on M2 to M7 and clocks on M4 to M7. M8
and M9 carry only the power mesh, and straps on M5 to M7 reach the
standard cell rails and the M4 supply pins of the macros. The placed
design is shown in ``bwe_placed.png``.

16.3 Pins
---------

The pins are placed on the edges that face their partners, as listed below.
Each budget is the input and output delay of the interface, counted from
the mean clock arrival at the registers.

=============  =========  ====  ==============  ========
Interface      Edge       Pins  Clock           Budget
=============  =========  ====  ==============  ========
Band stream    west       130   ``core_clk``    470 ps
AHB-Lite       west       87    ``fabric_clk``  1,125 ps
Scan           west       18    both
Clocks, reset  southwest  3
Pixel output   east       133   ``core_clk``    380 ps
=============  =========  ====  ==============  ========

The west edge carries 235 pins on 131.76 um, which has 2,745 M4 tracks at
48 nm pitch, so pin density is no constraint. The time left inside the
block after the port budgets and the 30 ps setup uncertainty is derived
below.

==========================  ===============================  ===================================
Path                        Time inside the block            Holds
==========================  ===============================  ===================================
``pix_*`` outputs           943 - 380 - 30 = 533 ps          clock to output, wire to east pins
``pix_ready`` to FIFO read  533 ps less macro setup          FIFO read address and enables
``band_ready`` output       943 - 470 - 30 = 443 ps          flop, AND with reset, west wire
``band_data`` to capture    443 ps less setup                west wire into the decompressor
AHB outputs and inputs      2,500 - 1,125 - 30 = 1,345 ps    flop and west wire
==========================  ===============================  ===================================

16.4 Aligner path (e3)
----------------------

The e3 path runs from the row buffer macro clock through the macro access,
the even/odd swap and the wire to the aligner register, in one cycle fixed
by the architecture. The macro views are typical only, so their delays take
a 10% derate and the figures are estimates. The budget at the slow corner
(SS, 0.63 V, 100 C) is derived below.

=========================================  ======
Part                                       ps
=========================================  ======
Macro access, 218 ps x 1.10                240
Even/odd swap multiplexer                  50
Wire to the aligner register               80
Setup of a scan flop                       60
Clock skew 80 ps, and 5% OCV on 350 ps     100
Setup uncertainty                          30
Total                                      560
Margin against 943 ps                      383
=========================================  ======

The 80 ps wire term holds only because the aligner register of each bank
sits in that bank's channel. The long run across the die starts after the
e3 register. On the routed database of run 004 at SS the worst e3 path has
+548.6 ps of slack: the derated macro access is 239.8 ps, the wire and
logic to the aligner register 65.5 ps, and the capture clock arrives 36 ps
before the macro clock (``runs/004_closure.rst``).

The address path to e2 carries up to 180 um of wire from the read address
register to the farthest macro, so that register sits near the centre of
the row buffer. On the routed database of run 004 its worst setup slack at
SS is +268.3 ps and its worst hold slack at FF +17.5 ps. The write data
bus to the macros (``wr_data`` in ``doc/bus_plan.rst``) has 124.4 um on its
longest net and 366 um on its longest path. The derated macro setup is 50 ps x 1.10 = 55 ps. Hold at
the macro pins needs the derated 55 ps hold plus up to 80 ps of skew and
10 ps of uncertainty, which a register beside the macro does not give, so
hold buffers are placed at the macro address pins.

The tight stages otherwise are the gather crossbar, which broadcasts the
520-bit window to every lane, and the coordinate additions. Long paths are
fixed in the RTL until placed timing at the slow corner is within 5% of the
period.

16.5 Placement results
----------------------

Synthesis maps the logic with an ABC delay target of 550 ps. The rest of
the 943 ps period is left for clock to output, setup, uncertainty and the
placed wires, which ABC cannot see. The placed design of commit 986143a was
timed in the ``func`` mode with placement parasitics, ideal clocks and
unstitched scan chains. The results are listed below
(``reports/summary.txt``).

=============================  ===============================
Check                          Result
=============================  ===============================
Setup at SS, worst slack       +69.6 ps, no negative slack
Hold at FF, worst slack        -16.5 ps, total -196.3 ps
Hold at SS, worst slack        +11.8 ps
Standard cells                 83,631
Cell area, tap cells included  11,185.5 um2
Utilization                    50.3%
LVT, RVT and SLVT cells        33.6%, 55.3% and 11.1%
=============================  ===============================

The worst setup endpoints at SS are the enable of the main clock gate of
the decompressor (+69.6 ps), the e3 lane coordinates of the coordinate
generator (+72.1 ps) and the ``band_ready`` output (+81.0 ps), as listed
in ``reports/timing.txt``. The hold violations at FF are expected, because
neither the clock tree nor hold repair has been run.

The frozen RTL was then taken through scan stitching, the clock trees,
repair, routing and the whole sign-off (run 003, commit ba9cb57). Its
figures are listed below, from ``signoff run signoff/bwe.toml`` and the
own scripts on the routed database.

=====================================  ========================================
Figure                                 Run 003
=====================================  ========================================
Standard cells, no fill or taps        93,443 (18,019 of them hold buffers)
Cell area                              12,439.4 um2
Utilization, cells, taps and macros    54.0%
LVT, RVT and SLVT cells                20.2%, 69.8% and 10.0%
Global route                           no overflow, 22.6% of the resources
Detailed route                         0 markers after 8 iterations
Setup at SS                            -56.2 ps on 8 endpoints
Hold at SS, TT and FF                  -4.8, -1.4 and -3.4 ps, at most 6 endpoints
Power, sustained workload at TT        166.3 mW
=====================================  ========================================

The setup misses of run 003 ran from the column coordinates of the
coordinate generator to the crossbar pairs (``u_coordgen.col`` to
``u_xbar.e5_pair``), launched 75 ps late by their clock branch. Hold repair
inserted 12,968 buffers in the func mode and 5,051 on the shift paths.

Run 004 rebuilt the design with cloned clock gates, the trunk and one
level below each gate, the scan enable tree, chains ordered by branch, hold
repair with delay cells and a repair after global routing
(``runs/004_closure.rst``). Its release build, from a clean checkout, gave
the figures below.

=====================================  ========================================
Figure                                 Run 004
=====================================  ========================================
Standard cells, no fill or taps        79,210 (5,071 of them hold delay cells)
Cell area                              11,426.9 um2
Utilization, cells, taps and macros    51.4%
LVT, RVT and SLVT cells                21.6%, 65.8% and 12.5%
Global route                           no overflow, 22.4% of the resources
Detailed route                         0 markers after 8 iterations, 48 min
Setup at SS, extracted                 -8.3 ps on 1 endpoint, +8.7 ps after
                                       13 cells took their SLVT twin
Hold at SS and FF, extracted           +17.5 ps and +8.4 ps
=====================================  ========================================

The column select bus has +8.8 ps in run 004 and +8.7 ps in run 005
(``doc/bus_plan.rst``). The one miss
before the final stage's swaps ran from ``u_coordgen.shift`` to
``u_aligner.window``, launched 49 ps later than its capture.

Release 1.0 (run 005, commit 87a7064) repeated the figures of run 004 from
a clean checkout, and its sign-off measured the figures below
(``runs/005_release.rst``).

=====================================  ========================================
Figure, sign-off                       Run 005
=====================================  ========================================
Setup at SS, TT and FF                 +8.7, +160.2 and +213.2 ps
Hold at SS, TT and FF                  +12.3, +9.2 and +3.7 ps
Clock pin slew at TT                   46.7 ps (limit 60 ps)
Slew at SS                             0.378 ns on 172 pins of three nets (limit 0.32 ns)
Wire length                            660,091 um, 962,623 vias
Power, sustained workload at TT        162.8 mW (137.6 mW macros, estimate)
=====================================  ========================================

The three nets over the slew limit are long fan-out nets whose extracted
slew came out 1.43 times the global-route estimate. The flow now repairs
slew 30% below the limit at global route (commit 0b6e049). Release 1.1
(run 007, commit fc053ba) is the first routed run with that change; at
global route it inserted 56 buffers in 34 nets and resized 6 cells, and
its sign-off measured the figures below (``runs/007_release.rst``).

=====================================  ========================================
Figure, sign-off                       Run 007
=====================================  ========================================
Setup at SS, TT and FF                 +23.1, +156.3 and +210.6 ps
Hold at SS, TT and FF                  +12.1, +9.1 and +3.6 ps
Clock pin slew at TT                   47.0 ps (limit 60 ps)
Slew at SS                             0.280 ns worst, no pin over 0.32 ns
Standard cells                         79,265 (5,110 hold cells)
Wire length                            660,035 um, 963,285 vias
Detailed route                         0 markers after 6 iterations, 1 h 35 min
Power, sustained workload at TT        162.8 mW (137.6 mW macros, estimate)
=====================================  ========================================

The final stage measured +3.7 ps at SS before its swaps (9 data cells took
their SLVT twin, 6 clock chain buffers a slower flavor) and +23.1 ps after.

16.6 Clock tree
---------------

``core_clk`` enters at the southwest corner beside the clock generator of
the ASIC. Insertion delay must be at most 350 ps and skew at most 80 ps,
over every ``core_clk`` sink including the macro clock pins, so that the six
engines match. The farthest sinks (the FIFO macros and the port register)
are 292 + 132 = 424 um from the pin. The targets work out as follows.

* Skew enters the e3 budget above. 80 ps of skew plus 5% OCV on a 350 ps
  insertion (18 ps) take the 100 ps allowed there.
* At the 60 ps clock slew limit of the kit, an ``ICGx1`` drives about a
  dozen flops, so a large bank sits up to four buffer levels (about 110 ps)
  deeper than a small one. Gated branches are therefore balanced, and gates
  are sized or cloned so that the depth below every gate is alike.
* A tree from the pin is estimated at about 300 ps, which leaves 50 ps
  under the insertion limit. A buffered trunk to the centre of the row
  buffer adds about 80 ps, so it is used only if a tree trial on the first
  placed database shows that it helps.

The delay estimates above were made for the first outline of 265 x 120 um,
before synthesis. On the frozen outline, run 003 built the stock tree from
the pin and measured 509.6 ps of insertion and 82.9 ps of skew. The tree
builder took the gates for macros and spread them over long leaves, and
three or four buffer levels below the largest gates (up to 1,024
registers) added about 150 ps. The tree is therefore built as follows.

* ``flow/gates.tcl`` clones every gate with more than 64 registers, or with
  registers spread over more than 80 um (half perimeter), into gates at the
  centroids of their register groups. The frozen RTL has 115 gates; the
  flow adds about 140 clones. Each clone shares the enable and test enable
  of its gate, so the equivalence check sees the same clock function at
  every register.
* A trunk of BUFx12f runs from the pin north to the middle row and east to
  the centre of the sinks. For a buffer of drive resistance R (0.45 kOhm),
  input capacitance C (2.3 fF) and intrinsic delay d (14 ps) on a wire of
  r = 19.3 Ohm/um and c = 0.17 fF/um (M5), the delay per micron is least
  at a spacing of sqrt(2 (d + R C) / (r c)) = 95 um. The 205 um trunk has
  three repeaters, the first at the pin.
* The tree builder works from the trunk's tap to the gates and to the few
  free registers, with SLVT BUFx12f and gates clustered eight at a time
  within 60 um. Below each gate there is exactly one level of BUFx12f, one
  for each group of up to 20 registers within 40 um, placed at the group's
  centroid. Gates and buffers whose loads see more than 55 ps of slew at SS
  get the next drive, so the 60 ps clock pin limit at TT is met in the tree
  stage.
* The trunk and the tree above the gates are routed at twice the spacing.
* ``flow/balance.tcl`` feeds each gated branch through a chain of LVT
  BUFx4 that grows until the branch's mean register arrival meets the
  latest branch, and each group of free registers through a BUFx12f first. A gate more than 5 ps later than the 90th percentile is
  moved to the net of the tree that reaches it soonest. Each macro hangs on
  such a net through a BUFx4 and a BUFx16f beside its pins (a macro clock
  pin is 25 fF) and is aimed 30 ps ahead of the registers (see below).

Trials on the run-003 placement with cloned gates, at SS with placement
parasitics and before balancing, decided the choices above. The latest
register arrivals are listed below.

=========================================================  ==========
Tree                                                       Latest
=========================================================  ==========
Stock tree from the pin (run 003, after balancing)         467.2 ps
LVT, trunk, builder below every gate (2 to 3 levels)       402.0 ps
LVT, trunk, one level below every gate                     394.9 ps
SLVT, trunk, one level below every gate                    383.5 ps
SLVT, no trunk (builder from the pin)                      382.8 ps
SLVT, gates SLVT, gates clustered 8 within 60 um           370.1 ps
Same, with slew sizing of the tree                         328.1 ps
Same, with clones and leaf groups bounded by spread        308.3 ps
=========================================================  ==========

The trunk alone changes little: the tree builder from the pin and a trunk
to the centre give the same latest arrival, since either way the clock
crosses about 410 um of die to the farthest gate. Speed came from SLVT
cells, a single level below each gate and a sized tree. Routing the trunk
and the upper tree at twice the width was worth another 37 ps in the
estimate, but left rect-only markers on M4 and M5 that detailed routing did
not clear, so these nets keep only twice the spacing (``runs/004_closure.rst``).

The macro clock arrival is a design choice. An earlier macro clock gives
the read path into the aligner (e3) the time that the address and write
paths give up, and eases the 50 ps hold check at the macro inputs, but the
macro pins count in the 80 ps skew. On the routed database of run 004 at
SS the e3 path has +548.6 ps of setup slack, the read address path +268.3
ps, and the worst hold at a read address pin at FF +17.5 ps, so neither
side needs the lead. The macros are therefore aimed 30 ps ahead in the
tree stage, and the final stage slows any macro chain that arrives more
than 72 ps before the latest register by stepping its buffers to slower
flavors, which keeps the macros inside the skew limit.

``scripts/clock_tree.tcl`` measures every ``core_clk`` sink on the routed
database at SS with the late derate. The figures of run 004, before the
final stage's swaps, and of run 005 (release 1.0), on its final database
after them, are listed below.

==============================  ==============  ==============  ==============  ==========
Figure                          Run 003         Run 004         Run 005         Limit
==============================  ==============  ==============  ==============  ==========
``core_clk`` sinks              11,290          11,290          11,290          none
Buffers in the tree             2,148           1,020           1,020           none
Levels, port to sink            8 to 17         5 to 12         5 to 12         none
Macro clock pins                456 to 494 ps   246.9 to 310.9  281.1 to 310.9  none
Insertion delay                 509.6 ps        360.8 ps        360.8 ps        350 ps
Skew                            82.9 ps         113.9 ps        79.7 ps         80 ps
``fabric_clk`` skew             140.3 ps        101.9 ps        101.9 ps        none
==============================  ==============  ==============  ==============  ==========

The run-004 figures are from the routed database before the final stage's
flavor swaps (release build, commit bdc5f7c). Its skew came from the
macros: the registers alone span about 51 ps, and the earliest macro pins
came 105 ps before the latest register. The swaps of run 005 (9 flavor
steps on the clock chains of early macros) brought the earliest macro pin
to 281.1 ps and the skew to 79.7 ps, within the limit. The latest registers sit 360.8 ps
from the pin behind the trunk (about 100 ps), five levels of the tree, the
gate and its leaf buffer, all SLVT, so the insertion limit is missed by
about 11 ps with no chain left to remove.

Release 1.2 (run 011, commit 431153a) meets both limits. The stage
arrivals of the latest sinks showed three causes that the earlier trees
shared, and a fourth came from run 010 (``runs/009_development.rst``,
``runs/010_release_attempt.rst``):

* The balance chains grew one LVT BUFx4 (about 35 ps) at a time, so a
  branch could land up to half a step after the target; the latest 1% of
  the sinks all sat behind such a buffer. Each chain's head now takes the
  drive and flavor (BUFx4 to BUFx6f, SLVT to RVT, 15 to 35 ps) that lands
  its branch nearest the target and at most 2 ps after it, and a branch is
  balanced on the mean of its latest leaf group less 5 ps where that is
  later than its mean.
* The tree builder rooted its tree in a buffer of fanout two beside the
  trunk, and moved the trunk's last buffer to the tap at the end of a
  137 um wire. The root buffer is removed, and the last trunk buffer stands
  halfway between the buffer before it and the farthest first branch.
* A leaf group 91 um from its gate hung on the gate's long wire; a leaf
  buffer whose group lies more than 40 um from the gate now stands halfway.
* Gates moved to earlier nets hung on BUFx4 wires of up to 200 um from the
  trunk's first net; balanced at SS, two of them came 70 ps apart at FF,
  and a shift path between them missed hold. A gate now moves only to a
  net whose driver is within 40 um.

==============================  ==============  ==============  ==========
Figure (``make clock-tree``)    Run 007         Run 011         Limit
==============================  ==============  ==============  ==========
Buffers in the tree             1,020           1,315           none
Levels, port to sink            5 to 12         6 to 13         none
Macro clock pins                280.8 to 311.2  265.6 to 310.3  none
Mean of all sinks               335.6 ps        328.3 ps        none
Insertion delay                 360.7 ps        342.6 ps        350 ps
Skew                            79.9 ps         77.0 ps         80 ps
``fabric_clk`` skew             101.8 ps        85.7 ps         none
==============================  ==============  ==============  ==========

At the tree stage, with placement parasitics, the tree of run 011 was
estimated at 354.6 ps of insertion and 345.8 ps of mean arrival; the
extracted final database gave 342.6 and 328.3 ps, which agrees with run
010 (a mean 21 ps below its estimate). The skew still comes from the
macros, aimed 30 ps ahead of the registers, and passes by 3 ps.

16.7 Power grid and IR drop
---------------------------

Static IR drop must be at most 3% per rail, which is 21 mV on VDD and 21 mV
on VSS at the 0.70 V typical supply. The block is flat, so the whole
budget belongs to this level. The macro powers are fixed for the analysis
at 1.2 mW for each 128x64 macro and 2.5 mW for each 64x256 macro at full
rate, as derived below.

====================================  ==========  ============
Macros                                Power (mW)  Current (mA)
====================================  ==========  ============
16 row buffer macros                  19.2        27.4
2 FIFO macros                         2.4         3.4
2 mesh macros                         5.0         7.1
Total                                 26.6        38.0
====================================  ==========  ============

The row buffer holds 72% of the macro power in the middle 123 um of the
core, so it is the region that sets the strap pitch. A single macro draws
1.7 mA (128x64) or 3.6 mA (64x256). If a third of the budget (7 mV) is
given to the straps and vias between the M8/M9 mesh and a macro's M4 pins,
that path must stay below 4.1 ohm for a 128x64 macro and 2.0 ohm for a
64x256 macro. The standard cell power comes from the activity of the
sustained workload run of the bench on the final netlist.

The grid (``flow/pdn.tcl``) carries M1 and M2 rails, M5 and M6 straps at
5.4 um, M7 straps at 21.6 um and an M8/M9 mesh at 10.8 um, whose 27 M9
straps of each rail are the supply pins. The sign-off of run 005 (release
1.0) fed both nets at their M9 pins at 162.8 mW (25.2 mW of standard cells
and 137.6 mW of macros, the macro share an estimate) and measured the drops
below. Both worst points lie near the north edge above the row buffer, as
the macro power above leads one to expect. The sign-off of run 007
(release 1.1) measured the same drops at the same power
(``runs/007_reports/ir.txt``).

====  ==============  ===============================
Rail  Drop            Worst point
====  ==============  ===============================
VDD   2.64%, 18.5 mV  M1 rail at (155.1, 132.0 um)
VSS   2.22%, 15.5 mV  M1 rail at (155.1, 132.3 um)
====  ==============  ===============================

SLVT cells are at most 35% of the total, for the leakage of six engines.
The routed designs of run 005 and run 007 have 12.5% (``make vt-share``). LVT is
unrestricted.

17 Verification
===============

A Python reference model (``model/bwe_model.py``) implements sections 4 to
9 bit-exactly. Its generator (``model/gen_cases.py``) reads ``LANES`` from
the RTL and writes the test cases into ``tests/cases/``, and its own unit
tests (``model/test_model.py``) check the band code, the split rule against
a brute-force search and the scanline tiling at 24, 29 and 32 lanes. The
self-checking testbench (``tb/bwe_tb.sv``) reads the cases, drives the
ports and checks every beat, ``pix_last`` and the window error flag. Its
runs are listed below.

================  ==================================================================================
Run               Covers
================  ==================================================================================
workload          sustained band and scanlines after a primed band, mild distortion, two or more cell rows, dense raw rows and repeats, then idle scanlines whose latency must be 8 or 9 cycles
split             chunks split with k = 1 to 3; its first chunk is not split
split_first       scanlines whose chunks 0 and 1 split at k = 1, 2 and 3, one at a time on an empty output, latency of each against section 3
window            a repeat group at the window top, parts with window errors, W1C of WINDOW_ERROR
panels            two panels back to back, a first scanline away from band row 0, a band too short, START while armed, a late START with line requests waiting
mesh              commit rules around a running and an armed panel, commits to the active bank and while armed, the bank swap, a panel with a one-chunk cell on each bank under back-pressure
ahb               every register, unmapped addresses, HSIZE errors, back-to-back transfers and bursts, another slave's wait states, a commit holding the bus with a staging write behind it
stall             random back-pressure on every port, and long stalls that fill the FIFO, run with two seeds, the second on the workload case
core_reset        three core resets in mid-traffic (full FIFO behind a low ``pix_ready`` with a commit in flight, band in mid-row, beat held at the port), START and commit during the reset, a read in the first cycle after it, the restart
fabric_reset      a fabric reset in mid-traffic with a write in its first cycle after, commits cut by the reset at three points of the handshake
mesh16            16 cells across at MCC = C / 16, several cell rows
================  ==================================================================================

The workload run prints ``FIGURE scanline_cycles``, ``FIGURE
scanline_chunks`` and ``FIGURE chunk_latency_cycles``. Cycles per chunk
must be at most 1.01 and the chunk latency at most 10 cycles.

The chunk latency is counted from the edge at which the first part of a
scanline loads the part register (e0) to the edge at which the scanline's
first beat loads the port register, with no other scanline outstanding and
the output empty. The bench sees only the ports. It counts from the edge
that takes the line request and subtracts the one edge of the request
count, after which the waiting first part loads e0 (section 3). The figure
is the worst of the first streamed scanline and the four idle scanlines.
Each of them must take exactly 9 cycles at 24 lanes (8 at 32 lanes), and
its request must have been taken after the scanline before it had left the
port.

The split_first run counts the same way for a scanline whose first two
chunks are split at level k, and expects the first beat eight edges after
the part that holds pixel 31 loads e0. It takes k from the mesh, and a
figure other than the expected one is an error. A figure over the 10-cycle
bound is printed and is not an error, because the bound is missed by design
at k = 2 and 3 (section 3). The run of commit d6e564b at 24 lanes measured
the following.

==========  ==========  ==========  =========
Split k     Scanlines   Measured    Expected
==========  ==========  ==========  =========
0           1           9           9
1           3           10          10
2           2           13          13
3           2           18          18
==========  ==========  ==========  =========

At 24 lanes every scanline of every run ends in a short chunk of 8 lanes.
The results of the sign-off of release 1.0 (run 005, commit 87a7064, the
RTL of commit f8cf55c) are listed below, from its bench, coverage and
mutant checks. The results at commit 986143a, before the RTL change, were
the same but for 98.12% of the branches.

=================  ==========================================================
Figure             Result
=================  ==========================================================
Scanline cycles    6,535 for 6,536 chunks, 0.9998 cycles per chunk
Chunk latency      9 cycles
Line coverage      99.51% (1,020 of 1,025 lines)
Branch coverage    98.14%
Mutants            28 of 30 caught, and 19 of 20 in control logic
=================  ==========================================================

The sign-off of run 008 (release 1.1 rebuilt at commit 993244f, with the
bench run split_first) measured 99.51% of the lines (1,021 of 1,026),
98.14% of the branches (317 of 323) and the same mutant figures. The
sign-off of run 011 (release 1.2, whose part stage builds no count or tail
register at 24 lanes) measured 99.51% of the lines (1,018 of 1,023),
98.13% of the branches (315 of 321), the same mutant figures and the same
three survivors, and the bench's split-first latencies of 10, 13 and 18
cycles at split levels 1 to 3.

No legal port sequence shows the three surviving mutants. They are the core
reset condition of ``window_pending_q`` in ``bwe_cdc``, the enable of a
lane's grey clock gate held at 1, and the IDLE condition of ``write_now``
in ``bwe_regfile``.

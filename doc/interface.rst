==================================
Bitmap Warp Engine (BWE) Interface
==================================

1 Ports
=======

The engine has a band stream and a pixel port on ``core_clk`` and an
AHB-Lite slave on ``fabric_clk``. The two clocks are asynchronous. Every
output except ``band_ready`` and ``pix_line_ready`` is driven straight from
a flop. Those two are a flop ANDed with ``NOT core_reset``, so that no port
accepts a transfer while the logic behind it is in reset. Every input is
sampled at the rising edge of its clock.

The top module ``bwe`` has two parameters. ``LANES`` (default 24, legal 24
to 32) sets the number of lanes, and ``SCAN_CHAINS`` (8) the number of scan
chains. The ports are listed below. The reset value is the value during the
reset of the port's domain and until the first transfer after it.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 11 10 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, asserted asynchronously, released through a
       synchronizer. ``core_rst_n`` must stay low for at least eight
       ``core_clk`` cycles.
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - fabric clock, 2.5 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     -
     - AHB bus reset, active low, synchronous
   * - ``band_valid``
     - in
     - 1
     - ``core_clk``
     -
     - band beat valid
   * - ``band_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - band beat taken at an edge with ``band_valid`` high
   * - ``band_data``
     - in
     - 128
     - ``core_clk``
     -
     - band beat
   * - ``pix_line_req``
     - in
     - 1
     - ``core_clk``
     -
     - request for one scanline
   * - ``pix_line_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - line request taken at an edge with ``pix_line_req`` high
   * - ``pix_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - pixel beat valid
   * - ``pix_ready``
     - in
     - 1
     - ``core_clk``
     -
     - pixel beat taken at an edge with ``pix_valid`` high
   * - ``pix_data``
     - out
     - 128
     - ``core_clk``
     - none
     - 32 grey pixels of 4 bits, defined only while ``pix_valid`` is 1
   * - ``pix_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - last beat (beat 63) of a scanline
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     -
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     -
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     -
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     -
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     -
     - transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     -
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     -
     - bus ready, from the interconnect
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - 0
     - read data, holds the last value read
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - 1
     - slave ready, 0 only in a data phase of this slave that it holds or
       answers with ERROR
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - response, 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - both
     -
     - scan test mode, 0 in function
   * - ``scan_in``
     - in
     - 8
     - both
     -
     - chain inputs, chains 0 to 5 on ``core_clk``, 6 and 7 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - 0
     - chain outputs, tied low until scan insertion

2 Band Stream
=============

A band beat is transferred at a rising ``core_clk`` edge at which
``band_valid`` and ``band_ready`` are both 1. Once ``band_valid`` is
raised, ``band_valid`` and ``band_data`` must stay unchanged until the beat
is transferred. ``band_ready`` does not depend on ``band_valid`` in the same
cycle, and it can fall without a transfer.

``band_ready`` is low while the core is in reset and after a core reset
until the first START has been accepted. Behind the port is a two-beat
input buffer, so ``band_ready`` also falls when that buffer is full. This
happens while the decompressor writes constant segments, which take a
cycle but no beat, and while it holds a row header because the group would
reach ``row_release`` + 64. The content of the beats (row headers, runs,
raw and constant segments, repeat counts) is specified in the band format
section of the specification. After a core reset the source must restart
the band at a row header.

3 Line Requests
===============

A line request is taken at a rising ``core_clk`` edge at which
``pix_line_req`` and ``pix_line_ready`` are both 1. Each taken request
produces exactly one scanline of 64 beats on the pixel port, and scanlines
leave in the order of their requests. ``pix_line_req`` may stay high, in
which case one request is taken at every edge at which ``pix_line_ready``
is 1.

A request is outstanding from the edge that takes it to the edge after the
one at which the last beat of its scanline is transferred. At most three
requests are outstanding. ``pix_line_ready`` is computed from the next
count, so it is 0 in the cycle after the edge that takes the third
outstanding request.
``pix_line_ready`` is also 0 while the core is in reset and after a core
reset until the first START has been accepted.

A taken request is served by the running panel. When no panel runs, it
waits until an armed panel starts. In release 1.2.1 an armed panel starts
only while its band has room, which is while the end of the band lies at
most 32,767 rows past the last source row written (specification, sections
7.2 and 9). Requests carry no panel number, so the first request after the
last scanline of a panel is served by the next panel. On an idle engine
the first chunk of a taken request loads the coordinate register (e0) on
the next edge when its rows are present, and its first beat reaches the
port register 8 edges later (9 when the beat waits for the next chunk). At
24 lanes the first beat always waits for the next chunk, so it takes 9
edges. A request that is already
waiting when a panel starts is served once the first part of the new
panel has passed the coordinate look-ahead stages (section 3.1 of the
specification). A panel switch adds 12 cycles between the last scanline of
a panel and the first of the next.

4 Pixel Stream
==============

A pixel beat is transferred at a rising ``core_clk`` edge at which
``pix_valid`` and ``pix_ready`` are both 1. While ``pix_valid`` is 1 and
``pix_ready`` is 0, ``pix_valid``, ``pix_data`` and ``pix_last`` stay
unchanged. ``pix_ready`` may be held low for any time. The engine then
fills its 128-beat FIFO and stops issuing, and no beat is lost.

Beat j (0 to 63) of a scanline carries output columns 32j to 32j + 31.
Pixel k of the beat (column 32j + k) is at bits [4k+3:4k] of ``pix_data``
as a grey level of 0 to 15. ``pix_last`` is 1 on beat 63 only.

In a panel armed with ``PANEL_MODE.INVERT`` set (6.6, added in release
1.3), every pixel leaves the port as 15 - g, where g is the grey level that
the same panel gives with ``INVERT`` at 0. Background pixels and the pixels
of a part with a window error are inverted too. A panel armed with
``INVERT`` at 0 gives exactly the output of release 1.2.

5 AHB-Lite Slave
================

5.1 Transfers
-------------

A transfer is taken in its address phase at a rising ``fabric_clk`` edge
with ``ahb_hsel`` = 1, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` = 1.
IDLE and BUSY transfers get a zero-wait OKAY. Bursts are treated as
sequences of single transfers. ``ahb_haddr[11:2]`` selects the register and
``ahb_haddr[1:0]`` is ignored. The bus has no HPROT, HBURST or HMASTLOCK
input.

Reads are answered with zero wait states, with ``ahb_hrdata`` valid in the
data phase. ``ahb_hrdata`` is loaded only at the start of a read's data
phase, so it holds the last read data through write transfers and idle
cycles. Writes take ``ahb_hwdata`` in the data phase and are answered
with zero wait states, except in the cases below, where ``ahb_hreadyout``
is held low.

* A write of ``CTRL`` with START set, and every write of ``MESH_COMMIT``,
  are held until the core answers.
* A write of ``PANEL_LINES``, ``SOURCE_ROWS``, ``CELL_CHUNKS`` or
  ``CELL_LINES`` (and, from release 1.3, ``PANEL_MODE``) is held while a
  START handshake is in progress.
* A write of ``MESH_DATA0`` to ``MESH_DATA7`` or ``MESH_ADDR`` is held
  while a commit handshake is in progress.
* For three ``fabric_clk`` cycles after a fabric reset, all of the above
  are held. A request cut by the reset can still be taken by the core in
  that time, and its acknowledge must be visible before the payload may
  change. A payload write whose address phase is in the first cycle after
  the reset takes three wait states, or more while an acknowledge is still
  high. A START or commit whose address phase is in the first cycle after
  the reset takes 6 or 7 wait states, because its data cycle overlaps the
  settle.

A handshake is in progress from the request until the synchronized
acknowledge has fallen again, which comes after the transfer that started
it has ended. The request crosses two synchronizer stages into the core,
and the acknowledge crosses two back. At the nominal
clock periods a START therefore holds the bus for four or five wait states
and a commit for three or four, depending on the phase of the two clocks,
and one more when a synchronizer resolves late. A transfer behind a START
or commit of its kind is held until the fall of the request has crossed
into the core and the fall of the acknowledge has crossed back, which takes
up to three cycles after the transfer, and a START or commit waits in
addition for its own handshake. With idle cycles (``ahb_htrans`` IDLE)
between the two transfers, the second one takes these wait states at the
nominal clock periods, depending on the phase of the two clocks; a payload
write behind one or two idle cycles takes the larger figure at about one
phase in twenty.

==============================================================  ============  ============  =============  =========
Transfer, behind a START or commit of its kind that ended OKAY  right behind  1 idle cycle  2 idle cycles  3 or more
==============================================================  ============  ============  =============  =========
Payload write of its kind                                       2 or 3        1 or 2        0 or 1         0
START behind a START                                            5 or 6        4 or 5        4 or 5         4 or 5
Commit behind a commit                                          5 or 6        4 or 5        3 or 4         3 or 4
==============================================================  ============  ============  =============  =========

Behind a START or commit that ended with ERROR, a transfer takes the figure
of one idle cycle more.

A START and a commit do not wait for each other, because their requests,
acknowledges and payloads are separate.

5.2 Responses
-------------

ERROR is the two-cycle AHB response. In the first cycle ``ahb_hreadyout``
is 0 and ``ahb_hresp`` is 1, and in the second both are 1. A transfer that
ends with ERROR has no effect, and a read that ends with ERROR leaves
``ahb_hrdata`` unchanged. ERROR is given in the following cases.

* Any read or write with ``ahb_hsize`` other than 3'b010.
* START when a panel is already armed or the core is in reset.
* ``MESH_COMMIT`` when the bank is the active bank, a panel is armed or the
  core is in reset.

An unmapped address reads 0, ignores a write and answers OKAY. A
write-only register reads 0. A write of a read-only register or field is
ignored and answers OKAY.

6 Registers
===========

6.1 Map
-------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.
The map is listed below. Registers marked "none" have no reset. They keep
their values across both resets and are undefined after power-up.

======  ============  ======  ===========  ==============================================
Offset  Name          Access  Reset        Function
======  ============  ======  ===========  ==============================================
0x000   ID            RO      0x42574501   block identifier ("BWE", version 1)
0x004   CTRL          WO      reads 0      START
0x008   STATUS        RO/W1C  see 6.3      live state and sticky error bits
0x00C   PANEL_MODE    RW      0            output polarity of the next panel (6.6, release 1.3)
0x010   PANEL_LINES   RW      none         scanlines in the panel
0x014   SOURCE_ROWS   RW      none         rows of the panel's band
0x018   CELL_CHUNKS   RW      none         cell width in chunks
0x01C   CELL_LINES    RW      none         cell height in scanlines
0x020   MESH_DATA0    RW      none         mesh word field 0 (u.c0)
0x024   MESH_DATA1    RW      none         mesh word field 1 (u.c1)
0x028   MESH_DATA2    RW      none         mesh word field 2 (u.c2)
0x02C   MESH_DATA3    RW      none         mesh word field 3 (u.c3)
0x030   MESH_DATA4    RW      none         mesh word field 4 (v.c0)
0x034   MESH_DATA5    RW      none         mesh word field 5 (v.c1)
0x038   MESH_DATA6    RW      none         mesh word field 6 (v.c2)
0x03C   MESH_DATA7    RW      none         mesh word field 7 (v.c3)
0x040   MESH_ADDR     RW      none         cell and bank of the commit
0x044   MESH_COMMIT   WO      reads 0      writes the staged word into the mesh
======  ============  ======  ===========  ==============================================

6.2 CTRL
--------

Writing 1 to START sends the four geometry registers to the core, where
they become the next panel and set ARMED. The write is held until the core
answers, and ends OKAY when the panel was armed, or ERROR when a panel was
already armed or the core is in reset. A write with START = 0 has no
effect and takes one wait state. Every ``CTRL`` write takes at least one
wait state, because the register file decides on the write data, which
comes one cycle after the address.

===  ======  ======  ===================================================
Bit  Field   Access  Description
===  ======  ======  ===================================================
0    START   WO      1 arms the next panel with the geometry registers
===  ======  ======  ===================================================

6.3 STATUS
----------

Bits 0 to 3 show the core state through synchronizers, so they lag the
core by two to three ``fabric_clk`` cycles. In release 1.2.1 a panel
that waits for band room (section 3) reads ARMED 1 and RUNNING 0.
CORE_IN_RESET stays 1 for six ``core_clk`` cycles after the internal core
reset ends, which is ten ``core_clk`` edges after ``core_rst_n`` rises.
Bits 8 and 9 are sticky.
They are cleared by writing 1 and by a fabric reset. A write to bits 0 to
3 is ignored. After power-up, with ``fabric_rst_n`` released before
CORE_IN_RESET clears, STATUS reads 0x00000204 (CORE_RESET_SEEN and
ACTIVE_BANK). A fabric reset released later clears CORE_RESET_SEEN, and
STATUS then reads 0x00000004. A read shows a window error at most five
``core_clk`` plus four ``fabric_clk`` cycles after its part loads e0.
Window errors are not recorded while CORE_IN_RESET is 1, so an error can
be lost when its part loads e0 less than about four ``core_clk`` plus two
``fabric_clk`` cycles before ``core_reset`` rises.

===  ===============  ======  ======  ==========================================================
Bit  Field            Access  Reset   Description
===  ===============  ======  ======  ==========================================================
0    RUNNING          RO      live    a panel is running
1    ARMED            RO      live    a next panel is armed
2    ACTIVE_BANK      RO      live    mesh bank read by the running panel, 1 after a core reset
3    CORE_IN_RESET    RO      live    the core is in reset
8    WINDOW_ERROR     W1C     0       a part had a window error
9    CORE_RESET_SEEN  W1C     0       the core has been in reset, held set while it is in reset
===  ===============  ======  ======  ==========================================================

6.4 Geometry
------------

The four geometry registers reach the core only with START. Writing them
while a panel runs never changes that panel. Their legal values are listed
below, with C = ceil(2,048 / ``LANES``) chunks per scanline. The engine
does not check them.

======  ============  ======  ============================================================
Offset  Register      Bits    Legal values
======  ============  ======  ============================================================
0x010   PANEL_LINES   [14:0]  1 to 32,767 scanlines
0x014   SOURCE_ROWS   [14:0]  1 to 32,767 rows, exactly the rows of the panel's band
0x018   CELL_CHUNKS   [6:0]   MCC, 1 to C, with ceil(C / MCC) at most 16
0x01C   CELL_LINES    [14:0]  MCL, 1 to 32,767, with ceil(C / MCC) x ceil(PANEL_LINES / MCL) at most 64
======  ============  ======  ============================================================

6.5 Mesh staging and commit
---------------------------

``MESH_DATA0`` to ``MESH_DATA7`` hold the eight 32-bit fields of a mesh
word, field k in ``MESH_DATAk``. Their formats are given in the coordinate
section of the specification. ``MESH_ADDR`` selects the cell and the bank.

======  ============  ======  ======================================================
Offset  Register      Bits    Description
======  ============  ======  ======================================================
0x040   MESH_ADDR     [5:0]   cell address, 0 to 63
0x040   MESH_ADDR     [8]     bank, 0 or 1
0x044   MESH_COMMIT   any     a write of any value commits, reads 0
======  ============  ======  ======================================================

A write of ``MESH_COMMIT`` sends the staged word, cell and bank to the
core. The write is held until the core answers, and ends OKAY when the word
has been written, or ERROR when the bank is the active bank, a panel is
armed, or the core is in reset. After a core reset the active bank is 1,
so the first mesh goes to bank 0.

6.6 Panel mode
--------------

``PANEL_MODE`` was added in release 1.3, at an offset that release 1.2
left unmapped. Negative-working resists (solder mask) are exposed from the
same master bitmaps as positive ones, so a panel can be marked inverted.
The register is listed below.

======  ============  ======  ======  ===========  ===========================================
Offset  Register      Bits    Access  Reset        Description
======  ============  ======  ======  ===========  ===========================================
0x00C   PANEL_MODE    [0]     RW      0            ``INVERT``: every pixel of the panel is 15 - g
0x00C   PANEL_MODE    [31:1]  RO      0            read 0, writes ignored
======  ============  ======  ======  ===========  ===========================================

``PANEL_MODE`` is held like the geometry. It reaches the core only with
START, which copies ``INVERT`` into the next panel together with the
geometry, and a write while a START is in progress is held until the START
handshake is over. A write while a panel runs or is armed therefore changes
neither panel.

``PANEL_MODE`` keeps its value across a core reset, and every START, the
first after a core reset included, takes its current value. Software
writes ``PANEL_MODE`` before each START whose polarity differs from the
last. A core reset clears the core's copies (next and active panel), which
matters only for a panel that was armed or running when the reset came.

A fabric reset clears ``PANEL_MODE``, but not at once. A START cut by the
reset may still be taken by the core, which copies the payload up to four
``core_clk`` cycles after the request rose, so the register keeps its value
through the reset and is cleared at the end of the three-cycle settle that
follows it. Reads return 0 from the reset on, and writes are held over the
settle as for the geometry. A START cut by a fabric reset that the core has
taken (``STATUS.ARMED`` reads 1) therefore arms the value written before
it.

Releases 1.2 and 1.2.1 answer a write of 0x00C with OKAY and read it as 0, so a
driver that needs inverted panels reads ``PANEL_MODE`` back after writing
it. ``ID`` is unchanged.

The setting travels with each chunk down the pipeline, so panels with
different settings that run back to back switch exactly at the first beat
of the new panel, with chunks of both panels in the pipeline and beats of
the old panel still in the output FIFO.

7 Requests That Meet
====================

Wherever two requests can meet on one address or resource, the RTL fixes
the outcome or leaves the order free. The cases are grouped by the
resource they share. RTL names are given in parentheses.

7.1 Registers and crossings
---------------------------

The register file and the core share the geometry, the staging word, the
mesh banks and the status bits. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Geometry write while a panel runs or is armed
     - The core copies the geometry only at the edge that arms a panel
       (``panel_arm``), so neither panel changes. The value takes effect
       with the next START.
   * - ``PANEL_MODE`` write while a panel runs or is armed (release 1.3)
     - As for the geometry: neither panel changes, and the value takes
       effect with the next START.
   * - ``PANEL_MODE`` write during a START (release 1.3)
     - As for the geometry: the write is held until the START handshake is
       over (``start_busy``).
   * - Geometry write during a START
     - The write is held until the START handshake is over
       (``start_busy``). The core arms the panel with the values written
       before the START.
   * - Staging or ``MESH_ADDR`` write during a commit
     - The write is held until the commit handshake is over
       (``commit_busy``). The core writes the word, cell and bank staged
       before the commit, one ``core_clk`` cycle after it takes the request
       (``mesh_we``).
   * - START right after a START, commit right after a commit
     - The second transfer is held until the first handshake has returned
       to idle (``HANDSHAKE_WAIT``).
   * - START and commit, in either order
     - The order is free, and the two handshakes do not wait for each
       other. Each transfer is held until the core answers, so the core
       never sees both requests rise together. A commit after an accepted
       START ends with ERROR while that panel is armed, so the mesh is
       committed first and START written last.
   * - START while a panel is armed
     - ERROR. The armed panel and its geometry are unchanged.
   * - START in the cycle in which the armed panel starts
     - START is decided on ARMED as it was before that edge
       (``start_accept``), so it ends with ERROR. Software can write START
       again once ARMED reads 0.
   * - Commit and bank swap
     - They never meet. A commit is refused while a panel is armed
       (``commit_accept``), and the bank swaps only when an armed panel
       starts. An accepted commit therefore writes a bank that stays
       inactive until after the write.
   * - Mesh read and mesh write in one cycle
     - Never in the same macro. The core reads only the active bank and a
       commit writes only the other one. Were the rule broken, the write
       would take the macro and the read would be lost (``bwe_mesh``).
   * - Window error and W1C of WINDOW_ERROR on one edge
     - The new error wins, and WINDOW_ERROR stays 1. Likewise a core
       reset wins over a W1C of CORE_RESET_SEEN.
   * - Window errors close together
     - Errors less than four ``core_clk`` cycles apart cross as one toggle
       (``window_holdoff_q``, ``window_pending_q``). WINDOW_ERROR is set
       once, and no error is lost.
   * - Status bits that change on one core edge
     - Each bit crosses in its own synchronizer, so a read can show them
       one ``fabric_clk`` cycle apart, for example ARMED already 0 and
       RUNNING still 0 at a panel start. The core decides START and commit
       on its own state, so a lagging read can lead to an ERROR but never
       to a lost panel or a bad mesh word.
   * - Read right after a write of the same register
     - The read returns the new value, although its address phase ends at
       the edge at which the write takes effect.

7.2 Row buffer
--------------

The band writer and the part reader share the row buffer macros and the
two row counters. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Row group check and a release on one edge
     - The decompressor checks a group against ``row_release`` as it was
       one cycle earlier (``release_gap_q``). ``row_release`` never moves
       down, so the group is at most delayed by one cycle.
   * - Row completed while a part waits for it
     - ``rows_written`` moves at the edge at which the macros take the
       group's last segment. The part at e0 sees it one cycle later, and
       the macros latch its read address at the third edge after the
       write.
   * - Row read and row write in one cycle
     - Never on the same row. The reader serves only complete rows from
       ``row_release`` up, and the writer writes only from
       ``rows_written`` up to ``row_release`` + 63, which use other slots.
       The macros have separate read and write ports, so both proceed.
   * - Release while parts of the scanline are in flight
     - ``row_release`` moves at the issue of the scanline's last part, and
       only up to the lowest row that the scanline's parts read. Every
       part in flight reads rows at or above it.

7.3 Line requests and pixel output
----------------------------------

The head formatter's requests and back-pressure meet the request count,
the output credits and the FIFO. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fourth outstanding request
     - Never taken. ``pix_line_ready`` is 0 in the cycle after the edge
       that takes the third.
   * - Line request taken and scanline sent on one edge
     - Both count. The outstanding count changes by their sum.
   * - Request after the last beat of a scanline
     - The transfer of beat 63 at an edge pulses ``line_sent``, and the
       count falls and ``pix_line_ready`` rises at the next edge. With
       three requests outstanding, the next one is taken at the second edge
       after the transfer at the earliest.
   * - Request while the first part of its scanline waits
     - The request count (``pending``) is a register, so the part loads
       e0 at the edge after the one that takes the request.
   * - ``pix_ready`` held low
     - A part that completes a beat waits at e0 while no output credit is
       left (``credit_ok``). A credit comes back at the edge after the
       transfer at the port. At most 128 beats are in flight and the
       output holds 130, so no beat is lost.
   * - FIFO write and read in one cycle
     - Never on one entry. A write finds at most 127 entries stored,
       because the credits bound the beats in flight, and a read is made
       only while an entry is stored.
   * - New beat while older beats wait
     - Beats leave in order: port register, macro output, FIFO entries,
       new beat. A beat that arrives while only the macro output holds
       data goes through the macros, which costs one idle port cycle.

7.4 Resets
----------

A reset of one domain can meet transfers of either domain. The cases are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Line request at the edge that starts a core reset
     - ``pix_line_ready`` is still 1 at the edge at which ``core_reset``
       rises, so a request can be taken there. It is dropped at the next
       edge with every other outstanding request.
   * - Line request at the end of a core reset
     - Not taken. ``pix_line_ready`` stays 0 until the edge that arms the
       first panel after the reset. The request is taken at a later edge.
   * - Band beat at the edge that starts a core reset
     - ``band_ready`` is still 1 at the edge at which ``core_reset``
       rises, so a beat can be taken there. It is lost with the partial row
       at the next edge, when the decompressor resets.
   * - Band beat at the end of a core reset
     - Not taken. ``band_ready`` stays 0 until one edge after the edge
       that arms the first panel after the reset.
   * - Pixel beat at the start of a core reset
     - ``pix_valid`` falls at the first edge at which ``core_reset`` is 1.
       A beat transferred at that edge is complete and counts as sent. The
       rest of the scanline and every later scanline in flight are
       dropped.
   * - Commit or START during a core reset
     - ERROR at once when the register file sees the core in reset. A
       handshake in progress ends with ERROR, unless the core took its
       request before ``core_reset`` rose. It can then end OKAY, and the
       reset drops what it armed. A commit that the core took before the
       reset has written its whole word, but the mesh must be loaded again
       after a core reset.
   * - Request still high when the core leaves reset
     - Never taken. The core's edge detectors reset to the requested
       state (``start_seen_q``, ``commit_seen_q``), and the register file
       ends the transfer with ERROR on CORE_IN_RESET.
   * - AHB access at the end of a core reset
     - The register file was not reset, so reads and payload writes are
       answered normally. START and commit end with ERROR until
       ``STATUS.CORE_IN_RESET`` reads 0, which follows the internal core
       reset by six ``core_clk`` cycles and the synchronizer. Software polls
       it before the first START or commit.
   * - Fabric reset during a commit or START
     - The transfer is cut. The core may or may not have taken the
       request. A commit that was taken wrote its whole word, because the
       payload has no reset, and it can simply be repeated. A START was
       taken if ARMED reads 1, or ACTIVE_BANK reads the bank that holds its
       mesh, in either of two STATUS reads after the settle. Payload
       writes and new handshakes are held for three cycles after the reset
       and then until the synchronized acknowledge has fallen.
   * - Fabric reset while a panel runs
     - The core runs on, and the band and pixel ports are not affected.
       The core takes no new request while it sees the fabric in reset
       (``fabric_in_reset``).
   * - AHB access in the first cycle after a fabric reset
     - Answered. ``fabric_rst_n`` is released synchronously and the
       register file uses it directly, so no transfer is lost. Reads and
       STATUS writes take no wait state. Payload writes, START and
       ``MESH_COMMIT`` are held for the first three cycles.
   * - Fabric reset released after CORE_IN_RESET has cleared
     - CORE_RESET_SEEN stays 0, because the fabric reset clears it and the
       core no longer reports a reset.

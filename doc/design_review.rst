=================
BWE Design Review
=================

1 Findings
==========

The architecture was worked through concrete cases before the RTL was
written, to find the faults that a case can show. Every fault is listed
below with its failing case, its severity, the fix that the specification
now carries, and the run that covers it. Findings R1 to R10 concern the
budgets, the floorplan and the datapath hazards, and D1 to D6 the band,
panel, reset and crossing rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 24 lanes beat 0 needs pixels 24 to 31 of chunk 1, so chunk 0
       takes 10 cycles before any east station. The macro address latch
       was not counted as a stage, and a latency measured from the line
       request includes one more edge.
     - high
     - Latency is counted in edges with the macro latch as e2 and packing
       straight into the port register at e8. A chunk takes 8 cycles, 9
       when its beat waits. No east station. The bench reports the latency
       net of the request edge.
     - workload (latency figure, and 8 or 9 cycles checked on every idle
       scanline), split
   * - R2
     - At a panel change the writer starts the new band at row 0 over rows
       that the old panel still reads. Resetting the counters instead makes
       the reader wait for a row that never comes, and a first scanline
       that needs row 80 deadlocks.
     - high
     - Absolute rows wrap and run on across panels, each panel has a base
       row, and ``row_release`` moves to the next base at the panel end.
       The band of a panel starts at the lowest row its first scanline
       needs.
     - panels
   * - R3
     - With ``row_release`` at 100 and ``rows_written`` at 158, a part
       waits for row 160 while the group of rows 158 to 165 would overwrite
       live rows 100 and 101. Writer and reader wait for each other.
     - high
     - The reader serves rows only up to ``row_release`` + 55 and flags a
       higher row as a window error, so a group of 8 always fits.
     - window
   * - R4
     - A staging write lands before the core has taken the word, an OKAY
       at a bank swap lets the core write the bank in use, and a commit
       during a core reset is answered OKAY and lost.
     - high
     - The commit is held until the core answers. The core checks the bank
       against its own active bank. A core in reset gives ERROR, and
       staging writes wait while a commit is in progress.
     - mesh, ahb, core_reset
   * - R5
     - An AHB write right after ``fabric_rst_n`` rises ends OKAY and is
       lost. A line request in the first cycle after a core reset is never
       served. ``band_ready`` is still 1 at the edge that resets the
       decompressor.
     - high
     - ``fabric_rst_n`` is the synchronous AHB reset, used directly. Line
       requests are a handshake with ``pix_line_ready``. ``band_ready`` and
       ``pix_line_ready`` are gated by the core reset.
     - core_reset, fabric_reset
   * - R6
     - Selecting the row pair first registers 2 x 65 bits for each lane,
       4,160 flops at 32 lanes and about 4,700 um2, 96 to 104% of the
       53 um channel.
     - high
     - The crossbar selects the column pair first (512 flops at 32 lanes,
       384 at 24), then the row pair, and the lane slices spread east. The
       outline is sized from the synthesised cell area.
     - Run 001, cell count by unit, and the placed channel of commit
       986143a (``bwe_placed.png``). The crossbar flops sit at the east end
       of the 64.56 um centre channel and east of it, and the placed
       utilization is 50.3%. Utilization inside the channel alone was not
       measured.
   * - R7
     - With cells of 8 chunks at 32 lanes, chunk 8 enters cell 1 at dy = 5
       and needs c0 + 5 c2 and c1 + 5 c3 of cell 1, which a single row
       state cannot give without a multiplier.
     - medium
     - Row state for u and v of every cell column (up to 16) is kept in a
       register array, and each cell's word is read again on entry, one
       cell ahead.
     - mesh16, workload
   * - R8
     - At 24 lanes 2,048 = 85 x 24 + 8. Issuing 86 full chunks pushes 16
       pixels into the next scanline, and issuing 85 leaves beat 63 short.
     - medium
     - The last chunk carries 2,048 - (C-1) x ``LANES`` lanes, the packer
       flushes on it, and a scanline takes ceil(2,048 / ``LANES``) cycles.
     - workload and split, with ``pix_last`` and 64 beats checked on
       every scanline. At the built ``LANES`` of 24 every scanline of every
       run ends in a short chunk of 8 lanes. The model's unit tests cover
       24, 29 and 32 lanes.
   * - R9
     - With ``pix_ready`` low and the FIFO full, every clock enable is low
       during a core reset, so the gated banks miss it and ``pix_valid``
       stays 1.
     - medium
     - ``bwe_icg`` ORs the domain reset into its enable.
     - core_reset (reset with a full FIFO behind a low ``pix_ready``)
   * - R10
     - A trunk with a tree builder below it leaves gated branches 84 ps
       apart, a large bank sits four buffer levels (about 110 ps) deeper
       than a small one, and a trunk to the row buffer centre pushes
       insertion past 350 ps.
     - medium
     - Gates are cloned by register location so that each needs one
       buffer level below it, a trunk of BUFx12f runs from the pin to the
       centre, the tree is SLVT and sized for slew in the tree stage, and
       gated branches and macros are balanced (specification, section
       16.6).
     - ``make clock-tree`` on the final database of run 005 (release 1.0):
       insertion delay 360.8 ps (limit 350 ps, listed in
       ``signoff/pending``) and skew 79.7 ps (limit 80 ps) at SS. Run 003,
       with the stock tree, had 509.6 and 82.9 ps.
   * - D1
     - The row buffer cannot tell where a band ends. With 1,000 source
       rows and an identity mesh, the last scanline needs row 1,000, which
       is never sent, so the reader waits forever or blends the next
       panel's first row. With 1,100 rows ``row_release`` never reaches
       the next base.
     - high
     - ``SOURCE_ROWS`` is given for each panel. Rows past it read as
       background without a wait, and the next base is base +
       ``SOURCE_ROWS``.
     - panels
   * - D2
     - Software is late and only 40 of 64 cells are committed when the
       running panel ends, yet the next panel starts on the half-loaded
       bank. Geometry written early changes the running panel.
     - high
     - START arms the next panel after its last commit. Geometry is
       shadowed in the core, and mesh bank and geometry switch together at
       the panel end only when a panel is armed. No scanline starts before.
     - panels (late START), mesh
   * - D3
     - After a core reset alone the engine resumes without configuration
       and in mid-row on the band, because the band DMA still holds the
       fifth beat of a row on ``band_valid``.
     - high
     - ``band_ready`` and ``pix_line_ready`` stay low after a core reset
       until the first START. Software restarts the band DMA at a row
       header and loads mesh and geometry first.
     - core_reset
   * - D4
     - The asynchronous reset output drives the synchronous resets
       directly, so registers enter reset on different edges and
       ``pix_data`` is cleared while ``pix_valid`` is still 1.
     - high
     - Two plain ``core_clk`` flops after ``bwe_rst_sync`` drive every
       synchronous reset, clock gate reset and ready gate, so assertion and
       release are timed paths.
     - core_reset (assertion just after and just before an edge)
   * - D5
     - A row with fine detail needs 2,048 runs, 256 run beats, which
       cannot be sent in the 64 cycles of a scanline.
     - high
     - The band code has a raw form for 128-bit segments. A dense row is a
       header and 16 beats, and the sustained workload includes dense rows.
     - workload (throughput figure)
   * - D6
     - A fabric reset clears the crossing payloads while the core takes a
       commit, so a mixed mesh word is written to the wrong cell.
     - high
     - The payloads are registers without reset that change only while
       request and synchronized acknowledge are both low. Only handshake
       control resets.
     - fabric_reset (commits cut at three points of the handshake)

2 Release 1.3 Findings
======================

The specification change for inverted panels (specification section 9.1,
interface specification section 6.6) and the ECO plan (``doc/eco.rst``)
were worked through concrete cases against the release 1.2 RTL before the
patch was written. The findings are listed below with their failing case,
severity, fix and the test that covers them. Cases that were suspected and
hold are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``PANEL_MODE`` = 1 and START. A fabric reset at the next fabric edge
       clears ``PANEL_MODE`` while the core, which saw the request before
       the reset, copies it 0.33 to 1.27 ns later. The panel is armed with
       random polarity, ARMED reads 1 and ``PANEL_MODE`` reads 0.
     - high
     - ``PANEL_MODE`` keeps its value through the reset and clears at the
       end of the three-cycle settle, reading 0 from the reset on. A START
       cut by the reset arms the value written before it.
     - invert (fabric reset during a START with ``INVERT`` set)
   * - E2
     - The geometry registers load through clock gates whose enables
       decode ``dp_index_q[1:0]``. With word 3 decoded as geometry and the
       old enables left in the database, a write of 1 to 0x00C also loads
       1 into ``CELL_LINES``.
     - high
     - The ECO compares clock gate enables as endpoints, and the four
       geometry gate enables are patched with the new decode.
     - invert (geometry read back after ``PANEL_MODE`` writes), equiv
   * - E3
     - The ECO would be judged against release 1.2's RTL and bench, so rtl
       fails on every changed register and the bench never sees INVERT.
     - medium
     - The ECO's sign-off configuration has a design file of its own that
       names the patched RTL and bench; equiv compares the ECO database
       with the resynthesized netlist.
     - rtl, equiv and bench of the ECO sign-off
   * - E4
     - Two synthesis runs of nearly the same RTL differ in structure far
       from the change (4,618 endpoints differ in structure, 280 in
       function), so a structural comparison would replace routed cones
       that did not change.
     - medium
     - Endpoints are compared by function over random patterns, and by
       structure only in the register file, where the change shows at one
       address. A function change at an endpoint that ``eco/endpoints.txt``
       does not list stops the stage.
     - ECO stage report, equiv
   * - E5
     - Release 1.2's repair by rerouting held every other wire as special
       wiring and left 93 markers that its router did not see.
     - medium
     - That stage is removed. The ECO reroutes the changed nets with the
       incremental global route and a plain detailed route, and the GDS
       goes through the sign-off DRC.
     - routing and drc of the ECO sign-off
   * - E6
     - A new flip-flop with its scan enable left low breaks its chain, and
       the chain list read by the scan shift simulation would still be
       release 1.2's.
     - medium
     - Each new flip-flop takes the scan enable and clock of the register
       of its stage and is stitched right after it; the stage writes a new
       chain list, and shift-mode hold is repaired on the new links.
     - scan shift and scan enable on the ECO database
   * - E7
     - The first text said the first panel after a core reset is normal.
       A core reset clears ARMED, so that panel needs a START, which copies
       the ``PANEL_MODE`` value that the reset left alone.
     - medium
     - The text states that every START takes the current value.
     - invert (core reset in an inverted panel)
   * - E8
     - Release 1.2's ``ahb`` run writes all ones to 0x00C as an unmapped
       address and expects 0 back, then runs a panel, which comes out
       inverted on release 1.3.
     - medium
     - The patched bench checks 0x00C as ``PANEL_MODE``. Release 1.2's
       ``ahb`` run is left out of the extra bench on the patched RTL and
       listed as a miss.
     - ahb (patched bench)
   * - E9
     - The crossing entry of the geometry does not name ``PANEL_MODE``, so
       the crossings check fails on the new path.
     - low
     - The ECO configuration adds a qualified entry for it.
     - crossings of the ECO sign-off
   * - E10
     - A read of 0x00C in the cycle after a write of 0x00C would return
       the old value.
     - low
     - The read takes the next value, as the other registers do.
     - invert (write and read back to back)
   * - E11
     - The frozen check fails placement on any removed start cell and the
       clock tree on the new sinks.
     - low
     - The ECO configuration keeps ports, pins, pin order, outline,
       placement and clock tree, with the swept cells and new sinks listed
       under ``except``, and sets its budget as goals.
     - frozen and goals of the ECO sign-off
   * - E12
     - A hold cell placed on an XOR output for the short ``e7_invert``
       path would also slow the long packed-data path.
     - low
     - Setup is repaired after hold on the patch nets, and the setup paths
       to the FIFO write data and ``pix_data`` are reported.
     - slack of the ECO sign-off
   * - E13
     - Parts of the specification still counted a 52-bit START payload
       without reset.
     - low
     - Sections 2.1, 11 and 12 name ``PANEL_MODE`` and 53 bits.
     - none (text)
   * - E14
     - A release 1.3 driver on a release 1.2 part gets OKAY for
       ``PANEL_MODE`` and exposes a normal panel.
     - low
     - The interface specification tells drivers to read ``PANEL_MODE``
       back. ``ID`` is unchanged, as a normal panel must be.
     - invert (read-back)

These cases were suspected and hold: a START while a panel runs or is
armed, a START in the cycle of the panel switch (it ends with ERROR), panels
of one scanline and a part stalled at e0, a panel end with the FIFO full and
``pix_ready`` low, window-error and background pixels (grey 0 becomes 15),
partial beats and the bypass into the port register, a core reset while a
panel is armed or running, unknown tags after power-up (no beat is written
before a tagged chunk), a fabric reset during a ``PANEL_MODE`` write held in
``WAIT_PAYLOAD`` (the write is dropped), and the timing of ``e7_invert``
(it leaves a flip-flop at the start of the cycle).

3 Release 1.2.1 Findings
========================

The row counter rule of release 1.2.1 (specification sections 7.2 and 9)
was worked through the cases below against the release 1.2 RTL before the
patch (``r121/rtl.patch``) was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two panels of 32,767 rows whose every pixel is background, then a
       panel of 30 rows. The blank panels never wait, and each moves
       ``row_release`` a whole ``SOURCE_ROWS`` ahead of ``rows_written``,
       so after them the two counters lie 65,534 rows apart. The signed
       16-bit compares then read the third panel's rows as written and
       the writer's room as full. The panel gives wrong pixels and the
       band stream stops for good.
     - high
     - An armed panel switches in only while base + ``SOURCE_ROWS`` -
       ``rows_written`` is at most 32,767 for it, so the counters never
       lie 32,768 or more apart.
     - row_gap (fails on release 1.2, ``make row-gap-bad``)
   * - F2
     - The condition is formed one cycle ahead. In the cycle of a START
       the next-panel registers have not loaded, so their ``SOURCE_ROWS``
       is the last panel's, or unknown after power-up.
     - medium
     - In the cycle of a START the row count is taken from the register
       file, which the next-panel registers load on that edge.
     - every run (the first START after power-up), row_gap
   * - F3
     - A panel that waits for room would wait indefinitely if the writer
       were held too.
     - medium
     - While a panel waits, ``row_release`` stands at the new base and the
       writer needs at most to reach it, which lies within its 64 rows
       of room. A waiting panel therefore starts once the band rows ahead
       of it have arrived.
     - row_gap (panel B waits for band A)
   * - F4
     - The flag is formed from a one-cycle-old ``rows_written``.
     - low
     - ``rows_written`` only rises, so an old value can delay a start by
       one cycle but never start a panel early.
     - row_gap

These cases were suspected and hold: a panel whose band has room starts in
the same cycle as in release 1.2, so the sustained workload, the panel
switch of 12 cycles and every figure of release 1.2's bench stay the same
(release 1.2's bench, unchanged, passes all twelve runs on the mended RTL),
and a panel that reads rows is unaffected, because its parts wait at e0 for
its rows in any case.

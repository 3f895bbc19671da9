diff -ruN a/tb/bwe_tb.sv b/tb/bwe_tb.sv
--- a/tb/bwe_tb.sv
+++ b/tb/bwe_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_CTRL        = 12'h004;
   localparam logic [11:0] ADDR_STATUS      = 12'h008;
+  localparam logic [11:0] ADDR_PANEL_MODE  = 12'h00C;
   localparam logic [11:0] ADDR_PANEL_LINES = 12'h010;
   localparam logic [11:0] ADDR_SOURCE_ROWS = 12'h014;
   localparam logic [11:0] ADDR_CELL_CHUNKS = 12'h018;
@@ -235,6 +236,9 @@
   int panel_cells       [MAX_PANELS];
   int panel_cell_base   [MAX_PANELS];
   int panel_exp_start   [MAX_PANELS];
+  bit panel_invert      [MAX_PANELS];
+  int panel_band_start  [MAX_PANELS];
+  int panel_first_row   [MAX_PANELS];
 
   function automatic int ceil_div(int numerator, int denominator);
     return (numerator + denominator - 1) / denominator;
@@ -281,8 +285,13 @@
       panel_cell_chunks[panel] = int'(word[70:64]);
       panel_cell_lines[panel]  = int'(word[110:96]);
       panel_cells[panel]       = int'(word[127:120]);
+      panel_invert[panel]      = word[112];
       panel_cell_base[panel]   = position + 1;
       panel_exp_start[panel]   = exp_position;
+      panel_first_row[panel]   = total_rows;
+      panel_band_start[panel]  = -1;
+      if (panel_invert[panel] && test_name != "invert")
+        fatal($sformatf("%s: panel %0d is inverted, which only the invert run sets up", path, panel));
       if (panel_lines[panel] < 1 || panel_source_rows[panel] < 1
           || panel_cell_chunks[panel] < 1 || panel_cell_lines[panel] < 1)
         fatal($sformatf("%s: panel %0d geometry has a zero field", path, panel));
@@ -314,6 +323,9 @@
       word = case_mem[position];
       if (word[127:35] != '0)
         fatal($sformatf("%s: band beat %0d is no row header", path, position - band_base));
+      for (int panel = 0; panel < panel_count; panel++)
+        if (panel_first_row[panel] == rows)
+          panel_band_start[panel] = position - band_base;
       beats = 0;
       raw = 0;
       for (int segment = 0; segment < 16; segment++) begin
@@ -428,6 +440,18 @@
     end
   endfunction
 
+  // A panel's band alone, which needs a row header at its first row
+  function automatic void band_append_panel(int panel);
+    int last;
+    last = panel + 1 < panel_count ? panel_band_start[panel + 1] : band_beats;
+    if (panel_band_start[panel] < 0 || last < 0)
+      fatal($sformatf("band of panel %0d does not start and end at row headers", panel));
+    for (int index = panel_band_start[panel]; index < last; index++) begin
+      band_list[band_length] = band_base + index;
+      band_length++;
+    end
+  endfunction
+
   function automatic void expect_append(int panel);
     exp_panel_first[exp_segments] = exp_length / LINE_BEATS;
     exp_panel_of[exp_segments]    = panel;
@@ -789,7 +813,7 @@
       return 0;
     if (ahb_q_addr[slot] >= ADDR_MESH_DATA && ahb_q_addr[slot] <= ADDR_MESH_ADDR)
       return 1;
-    if (ahb_q_addr[slot] >= ADDR_PANEL_LINES && ahb_q_addr[slot] <= ADDR_CELL_LINES)
+    if (ahb_q_addr[slot] >= ADDR_PANEL_MODE && ahb_q_addr[slot] <= ADDR_CELL_LINES)
       return 2;
     return 0;
   endfunction
@@ -1579,7 +1603,7 @@
     // Unmapped addresses read 0 and ignore writes
     for (int index = 0; index < 6; index++) begin
       case (index)
-        0: addr = 12'h00C;
+        0: addr = 12'h050;
         1: addr = 12'h048;
         2: addr = 12'h04C;
         3: addr = 12'h080;
@@ -1917,6 +1941,334 @@
   endtask
 
   // ===========================================================================
+  // Inverted panels
+  // ===========================================================================
+
+  localparam int INVERT_PANELS = 6;
+
+  function automatic void write_mode(logic [31:0] value, string what);
+    reg_write(ADDR_PANEL_MODE, value, RESP_OKAY, what);
+  endfunction
+
+  function automatic void expect_mode(logic [31:0] value, string what);
+    reg_expect(ADDR_PANEL_MODE, '1, value, what);
+  endfunction
+
+  // START cut by a fabric reset
+  localparam real FABRIC_PERIOD = 2.5;
+  localparam int  CUT_PANEL     = 4;
+  localparam int  CUT_LAST      = 4;
+
+  real core_rise = 0.0;
+
+  always @(posedge core_clk)
+    core_rise = $realtime;
+
+  // Time from a core edge to the fabric edge that is ahead cycles from now,
+  // as a fraction of the core period
+  function automatic real core_offset(int ahead);
+    real offset;
+    offset = ($realtime - core_rise + ahead * FABRIC_PERIOD) / core_period;
+    return offset - $floor(offset);
+  endfunction
+
+  // START of the cut panel behind a running panel on bank, with its data edge
+  // at offset and the reset first sampled cut edges after the data edge.
+  // Reports whether the core took it.
+  task automatic cut_start(int cut, real offset, int bank, output bit taken);
+    int         start;
+    int         status;
+    logic [2:0] state;
+    real        data_offset;
+    string      what;
+    string      outcome;
+
+    // Data edge at the chosen offset, two edges after the push
+    ahb_sync();
+    @(posedge fabric_clk);
+    while (core_offset(2) < offset - 0.1 || core_offset(2) >= offset + 0.1)
+      @(posedge fabric_clk);
+    data_offset = core_offset(2) * core_period;
+    what  = $sformatf("START cut %0d edges after its data edge, %0.3f ns behind a core edge", cut, data_offset);
+
+    // The last cut can meet the edge at which the START ends
+    start = ahb_push(1'b1, ADDR_CTRL, 32'h1, cut < CUT_LAST ? RESP_ABORT : RESP_ANY, what);
+    ahb_q_start[start % AHB_SLOTS]     = 1'b1;
+    ahb_q_must_wait[start % AHB_SLOTS] = 1'b1;
+    @(posedge fabric_clk);
+    if (!(ahb_addr_busy && ahb_addr_id == start))
+      fatal({what, ": address phase not in the cycle after the push"});
+
+    // Reset, then PANEL_MODE in the three cycles of the settle
+    wait_fabric(cut);
+    fabric_reset_req = 1'b1;
+    wait_fabric(3);
+    for (int cycle = 1; cycle <= 3; cycle++)
+      expect_mode(32'h0, $sformatf("PANEL_MODE in fabric cycle %0d after the reset, %s", cycle, what));
+    fabric_reset_req = 1'b0;
+    ahb_sync();
+
+    // Armed or not, once the request and ARMED have crossed
+    wait_fabric(8);
+    status = read_id(ADDR_STATUS, {"STATUS after the ", what});
+    expect_mode(32'h0, {"PANEL_MODE after the settle, ", what});
+    ahb_sync();
+    state = rdata_of(status)[2:0];
+    taken = state[1];
+    if (state != (3'b001 | 3'(bank << STATUS_ACTIVE_BANK)) && state != (3'b011 | 3'(bank << STATUS_ACTIVE_BANK)))
+      error($sformatf("%s: STATUS[2:0] %03b, running on bank %0d expected", what, state, bank));
+
+    // The register file never sees the data of a START cut at its data edge.
+    // Cut three edges later, the request has been high for more than the
+    // four core cycles in which the core takes it.
+    if (cut == 0 && taken)
+      error({what, ": taken by the core"});
+    if (cut >= 3 && !taken)
+      error({what, ": not taken by the core"});
+    outcome = taken ? "taken" : "not taken";
+    $display("%s: %s, %s", what, resp_name(result_of(start)), outcome);
+  endtask
+
+  // Panels 0 to 5 are normal, inverted, normal, inverted, inverted, normal.
+  // PANEL_MODE is written only where a check needs it, so every START after
+  // the first arms a value that was written earlier, kept through a core
+  // reset or cleared by a fabric reset.
+  task automatic test_invert();
+    bit     plan [INVERT_PANELS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
+    int     ends [INVERT_PANELS];
+    int     lines;
+    int     released;
+    int     first_write;
+    int     bank;
+    int     cut;
+    bit     taken;
+    int     taken_count = 0;
+
+    if (panel_count != INVERT_PANELS)
+      fatal($sformatf("invert case needs %0d panels, has %0d", INVERT_PANELS, panel_count));
+    for (int panel = 0; panel < INVERT_PANELS; panel++)
+      if (panel_invert[panel] != plan[panel])
+        fatal($sformatf("panel %0d has INVERT %0b, the run needs %0b", panel, panel_invert[panel], plan[panel]));
+    power_up();
+
+    // Reset value, read-back and decode
+    expect_mode(32'h0, "PANEL_MODE after power-up");
+    write_geometry(0);
+    write_mode(32'hFFFF_FFFF, "PANEL_MODE write of ones");
+    expect_mode(32'h1, "PANEL_MODE read right after a write of ones");
+    write_mode(32'hFFFF_FFFE, "PANEL_MODE write of ones but bit 0");
+    expect_mode(32'h0, "PANEL_MODE after a write of ones but bit 0");
+    write_mode(32'h8000_0001, "PANEL_MODE write of bits 31 and 0");
+    expect_mode(32'h1, "PANEL_MODE after a write of bits 31 and 0");
+    void'(ahb_push(1'b1, ADDR_PANEL_MODE, 32'h0, RESP_ERROR, "PANEL_MODE byte write", 3'b000));
+    void'(ahb_push(1'b0, ADDR_PANEL_MODE, '0, RESP_ERROR, "PANEL_MODE halfword read", 3'b001));
+    expect_mode(32'h1, "PANEL_MODE after ERROR transfers");
+    expect_geometry(0, "geometry after PANEL_MODE writes");
+    reg_expect(ADDR_STATUS, '1, 32'h204, "STATUS after PANEL_MODE writes");
+    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after PANEL_MODE writes");
+    write_mode(32'h0, "PANEL_MODE write of 0 for panel 0");
+    ahb_sync();
+
+    // Normal panel 0 on bank 0, lines of panels 0 to 3 requested without a gap
+    load_mesh(0, 0, 1'b1);
+    write_start(RESP_OKAY, "START of panel 0");
+    ahb_sync();
+    lines = 0;
+    for (int panel = 0; panel < 4; panel++) begin
+      band_append_panel(panel);
+      expect_append(panel);
+      ends[panel] = exp_length;
+      lines += panel_lines[panel];
+    end
+    band_run = 1'b1;
+    pix_mode = PIX_HOLD;
+    lines_to_request = lines;
+
+    // Write while panel 0 runs, START, write while panel 1 is armed
+    poll_status(32'h7, 32'h1, "panel 0 running on bank 0");
+    write_mode(32'h1, "PANEL_MODE write of 1 while panel 0 runs");
+    load_mesh(1, 1, 1'b1);
+    write_geometry(1);
+    write_start(RESP_OKAY, "START of panel 1, PANEL_MODE written while panel 0 runs");
+    write_mode(32'h0, "PANEL_MODE write of 0 right behind the START of panel 1");
+    ahb_sync();
+    poll_status(32'h7, 32'h3, "panel 1 armed behind panel 0");
+    write_start(RESP_ERROR, "START while panel 1 is armed");
+    expect_mode(32'h0, "PANEL_MODE while panel 1 is armed");
+    ahb_sync();
+
+    // Normal to inverted under random pix_ready
+    pix_mode = PIX_RANDOM;
+    pix_pct  = 55;
+    poll_status(32'h7, 32'h5, "panel 1 running on bank 1");
+    pix_mode = PIX_HOLD;
+    load_mesh(2, 0, 1'b1);
+    write_geometry(2);
+    write_start(RESP_OKAY, "START of panel 2, PANEL_MODE written while panel 1 was armed");
+    ahb_sync();
+    poll_status(32'h7, 32'h7, "panel 2 armed behind panel 1");
+
+    // Inverted to normal with pix_ready held low across the switch. Holding
+    // 40 beats before the end of panel 1 fills the credits with its last
+    // beats and the first of panel 2.
+    pix_mode = PIX_RANDOM;
+    wait_beats(ends[0] + LINE_BEATS * panel_lines[1] - 40, "panel 1 up to its last 40 beats");
+    pix_mode = PIX_HOLD;
+    wait_core(400);
+    released    = beats_done;
+    current_run = 0;
+    longest_run = 0;
+    pix_mode    = PIX_ALWAYS;
+    wait_beats(ends[1] + 16, "first beats of panel 2");
+    if (released >= ends[1])
+      error($sformatf("pix_ready released at beat %0d, after the last beat %0d of panel 1", released, ends[1] - 1));
+    $display("switch from panel 1 to panel 2 released at beat %0d of %0d, %0d beats back to back after it",
+             released, ends[1], longest_run);
+
+    // Write while panel 2 runs, panel 3 armed behind it
+    poll_status(32'h7, 32'h1, "panel 2 running on bank 0");
+    pix_mode = PIX_HOLD;
+    write_mode(32'h1, "PANEL_MODE write of 1 while panel 2 runs");
+    load_mesh(3, 1, 1'b1);
+    write_geometry(3);
+    write_start(RESP_OKAY, "START of panel 3, PANEL_MODE written while panel 2 runs");
+    ahb_sync();
+    poll_status(32'h7, 32'h3, "panel 3 armed behind panel 2");
+    pix_mode = PIX_RANDOM;
+    pix_pct  = 70;
+
+    // Core reset in the middle of inverted panel 3, with beats held
+    wait_beats(ends[2] + 100, "first beats of panel 3");
+    pix_mode = PIX_HOLD;
+    wait_core(200);
+    if (!pix_valid)
+      error("no beat of panel 3 held before the core reset");
+    $display("%0d beats of panels 0 to 3 checked before the core reset, %0d of them from panel 3",
+             beats_done, beats_done - ends[2]);
+    @(posedge core_clk);
+    #(core_period * 0.5);
+    core_rst_n = 1'b0;
+    req_force  = 1'b1;
+    poll_status(32'h1 << STATUS_IN_RESET, 32'h1 << STATUS_IN_RESET, "core reset seen");
+    expect_mode(32'h1, "PANEL_MODE during the core reset");
+    write_start(RESP_ERROR, "START during the core reset");
+    ahb_sync();
+    while (core_edge - fall_edge < 40)
+      @(posedge core_clk);
+    @(posedge core_clk);
+    #(core_period * 0.25);
+    core_rst_n = 1'b1;
+    expect_mode(32'h1, "PANEL_MODE in the first fabric cycle after the core reset");
+    ahb_sync();
+    wait_core(30);
+    req_force = 1'b0;
+    bookkeeping_restart();
+    poll_status(32'h20F, 32'h204, "core out of reset with bank 1 active");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_RESET_SEEN, RESP_OKAY, "CORE_RESET_SEEN W1C");
+    ahb_sync();
+
+    // Panel 3 again from its band, START with PANEL_MODE as the reset left it
+    lines = 0;
+    for (int panel = 3; panel < INVERT_PANELS; panel++) begin
+      band_append_panel(panel);
+      expect_append(panel);
+      ends[panel] = exp_length;
+      lines += panel_lines[panel];
+    end
+    load_mesh(3, 0, 1'b1);
+    write_geometry(3);
+    write_start(RESP_OKAY, "START of panel 3 after the core reset, PANEL_MODE not rewritten");
+    ahb_sync();
+    lines_to_request = lines;
+    poll_status(32'h7, 32'h1, "panel 3 running on bank 0");
+    load_mesh(4, 1, 1'b1);
+    write_geometry(4);
+    write_start(RESP_OKAY, "START of panel 4, PANEL_MODE not rewritten");
+    ahb_sync();
+    poll_status(32'h7, 32'h3, "panel 4 armed behind panel 3");
+
+    // Fabric reset with panel 4 armed, a PANEL_MODE write presented during it
+    fabric_junk_addr  = ADDR_PANEL_MODE;
+    fabric_reset_junk = 1'b1;
+    fabric_reset_cycle(4);
+    expect_mode(32'h0, "PANEL_MODE in the first cycle after the fabric reset");
+    fabric_reset_req  = 1'b0;
+    fabric_reset_junk = 1'b0;
+    reg_expect(ADDR_STATUS, 32'h300, 32'h0, "sticky STATUS bits after the fabric reset");
+    ahb_sync();
+    poll_status(32'h7, 32'h3, "panel 3 running and panel 4 armed after the fabric reset");
+
+    // Inverted panel 4 to normal panel 5 under random pix_ready
+    pix_mode = PIX_RANDOM;
+    pix_pct  = 60;
+    poll_status(32'h7, 32'h5, "panel 4 running on bank 1");
+    pix_mode = PIX_HOLD;
+    load_mesh(5, 0, 1'b1);
+    write_geometry(5);
+    write_start(RESP_OKAY, "START of panel 5 after the fabric reset, PANEL_MODE not rewritten");
+    expect_mode(32'h0, "PANEL_MODE with panel 5 armed");
+    ahb_sync();
+    poll_status(32'h7, 32'h7, "panel 5 armed behind panel 4");
+    pix_mode = PIX_RANDOM;
+    wait_beats(exp_length, "panels 3 to 5");
+    pix_mode = PIX_ALWAYS;
+    end_checks(0);
+
+    // Write in the first cycle after a second fabric reset
+    fabric_reset_cycle(3);
+    first_write = ahb_push(1'b1, ADDR_PANEL_MODE, 32'hFFFF_FFFF, RESP_OKAY,
+                           "PANEL_MODE write in the first cycle after the fabric reset");
+    fabric_reset_req = 1'b0;
+    expect_mode(32'h1, "PANEL_MODE after its write in the first cycle");
+    reg_expect(ADDR_STATUS, 32'h300, 32'h0, "sticky STATUS bits after the second fabric reset");
+    ahb_sync();
+    $display("PANEL_MODE write in the first cycle after the fabric reset: %0d wait states",
+             ahb_q_held[first_write % AHB_SLOTS]);
+
+    // Inverted panel 4 on bank 1 with PANEL_MODE from that write. Its last
+    // scanline is withheld, so it keeps running and a START behind it arms.
+    bank = 1;
+    load_mesh(CUT_PANEL, bank, 1'b1);
+    write_geometry(CUT_PANEL);
+    write_start(RESP_OKAY, "START of panel 4, PANEL_MODE written in the first cycle after the fabric reset");
+    ahb_sync();
+    $display("START of panel 4 whole: %0d wait states", ahb_q_held[(ahb_tail - 1) % AHB_SLOTS]);
+    band_append_panel(CUT_PANEL);
+    expect_append(CUT_PANEL);
+    lines_to_request += panel_lines[CUT_PANEL] - 1;
+    poll_status(32'h7, 32'h5, "panel 4 running on bank 1");
+
+    // Panel 4 again, its START cut by a fabric reset at each edge and offset
+    for (int index = 0; index < 2 * (CUT_LAST + 1); index++) begin
+      cut = index % (CUT_LAST + 1);
+      load_mesh(CUT_PANEL, 1 - bank, 1'b1);
+      write_mode(32'h1, "PANEL_MODE write of 1 before the cut START");
+      ahb_sync();
+      band_append_panel(CUT_PANEL);
+      expect_append(CUT_PANEL);
+      cut_start(cut, index <= CUT_LAST ? 0.2 : 0.7, bank, taken);
+      taken_count += taken;
+      if (taken) begin
+        write_start(RESP_ERROR, "START while the panel of the cut START is armed");
+      end else begin
+        write_mode(32'h1, "PANEL_MODE write of 1 after the cut START");
+        write_start(RESP_OKAY, "START after the cut START");
+      end
+      ahb_sync();
+      poll_status(32'h7, 32'h3 | (32'(bank) << STATUS_ACTIVE_BANK), "panel 4 armed behind panel 4");
+
+      // Switch, the new panel running with its last scanline withheld
+      lines_to_request += panel_lines[CUT_PANEL];
+      bank = 1 - bank;
+      poll_status(32'h7, 32'h1 | (32'(bank) << STATUS_ACTIVE_BANK), "panel 4 after the cut START running");
+    end
+    $display("%0d of %0d cut STARTs taken by the core", taken_count, 2 * (CUT_LAST + 1));
+    lines_to_request++;
+    wait_beats(exp_length, "panels behind the cut STARTs");
+    end_checks(bank);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1943,6 +2295,7 @@
     case (test_name)
       "workload", "split", "split_first", "window", "panels", "mesh16": case_name = test_name;
       "ahb", "stall", "core_reset", "fabric_reset", "mesh":              case_name = "small";
+      "invert":                                                          case_name = "invert";
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -2031,6 +2384,14 @@
       conclude();
     end
   end
+
+  initial begin : run_invert
+    wait (run_ready);
+    if (test_name == "invert") begin
+      test_invert();
+      conclude();
+    end
+  end
 
   // Watchdog
   initial begin : watchdog

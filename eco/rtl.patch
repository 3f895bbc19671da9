diff -ruN a/rtl/bwe.sv b/rtl/bwe.sv
--- a/rtl/bwe.sv
+++ b/rtl/bwe.sv
@@ -73,6 +73,7 @@
   logic [14:0]  source_rows;
   logic [6:0]   cell_chunks;
   logic [14:0]  cell_lines;
+  logic         panel_invert;
   logic         commit_req;
   logic         commit_ack;
   logic         commit_ok;
@@ -90,6 +91,7 @@
   logic [14:0]  cfg_source_rows;
   logic [6:0]   cfg_cell_chunks;
   logic [14:0]  cfg_cell_lines;
+  logic         cfg_invert;
   logic         armed;
   logic         running;
   logic         active_bank;
@@ -120,6 +122,7 @@
     .source_rows            (source_rows),
     .cell_chunks            (cell_chunks),
     .cell_lines             (cell_lines),
+    .panel_invert           (panel_invert),
     .commit_req             (commit_req),
     .commit_ack             (commit_ack),
     .commit_ok              (commit_ok),
@@ -143,6 +146,7 @@
     .source_rows            (source_rows),
     .cell_chunks            (cell_chunks),
     .cell_lines             (cell_lines),
+    .panel_invert           (panel_invert),
     .commit_req             (commit_req),
     .commit_ack             (commit_ack),
     .commit_ok              (commit_ok),
@@ -163,6 +167,7 @@
     .cfg_source_rows        (cfg_source_rows),
     .cfg_cell_chunks        (cfg_cell_chunks),
     .cfg_cell_lines         (cfg_cell_lines),
+    .cfg_invert             (cfg_invert),
     .armed                  (armed),
     .active_bank            (active_bank),
     .running                (running),
@@ -243,6 +248,7 @@
   logic [5:0]             e7_lane_count;
   logic                   e7_part_last;
   logic                   e7_line_last;
+  logic                   e7_invert;
   logic                   beat_sent;
   logic                   line_sent;
 
@@ -273,6 +279,7 @@
     .cfg_source_rows (cfg_source_rows),
     .cfg_cell_chunks (cfg_cell_chunks),
     .cfg_cell_lines  (cfg_cell_lines),
+    .cfg_invert      (cfg_invert),
     .armed           (armed),
     .running         (running),
     .active_bank     (active_bank),
@@ -302,6 +309,7 @@
     .e7_lane_count   (e7_lane_count),
     .e7_part_last    (e7_part_last),
     .e7_line_last    (e7_line_last),
+    .e7_invert       (e7_invert),
     .beat_sent       (beat_sent),
     .line_sent       (line_sent)
   );
@@ -392,6 +400,7 @@
     .e7_lane_count (e7_lane_count),
     .e7_part_last  (e7_part_last),
     .e7_line_last  (e7_line_last),
+    .e7_invert     (e7_invert),
     .beat_valid    (beat_valid),
     .beat_data     (beat_data)
   );
diff -ruN a/rtl/bwe_cdc.sv b/rtl/bwe_cdc.sv
--- a/rtl/bwe_cdc.sv
+++ b/rtl/bwe_cdc.sv
@@ -13,6 +13,7 @@
   input  logic [14:0]  source_rows,
   input  logic [6:0]   cell_chunks,
   input  logic [14:0]  cell_lines,
+  input  logic         panel_invert,
   input  logic         commit_req,
   output logic         commit_ack,
   output logic         commit_ok,
@@ -34,6 +35,7 @@
   output logic [14:0]  cfg_source_rows,
   output logic [6:0]   cfg_cell_chunks,
   output logic [14:0]  cfg_cell_lines,
+  output logic         cfg_invert,
   input  logic         armed,
   input  logic         active_bank,
   input  logic         running,
@@ -191,6 +193,7 @@
   assign cfg_source_rows = source_rows;
   assign cfg_cell_chunks = cell_chunks;
   assign cfg_cell_lines  = cell_lines;
+  assign cfg_invert      = panel_invert;
 
   assign mesh_we    = mesh_we_q;
   assign mesh_bank  = mesh_bank_sel;
diff -ruN a/rtl/bwe_coordgen.sv b/rtl/bwe_coordgen.sv
--- a/rtl/bwe_coordgen.sv
+++ b/rtl/bwe_coordgen.sv
@@ -18,6 +18,7 @@
   input  logic [14:0]            cfg_source_rows,
   input  logic [6:0]             cfg_cell_chunks,
   input  logic [14:0]            cfg_cell_lines,
+  input  logic                   cfg_invert,
 
   output logic                   armed,
   output logic                   running,
@@ -54,6 +55,7 @@
   output logic [5:0]             e7_lane_count,
   output logic                   e7_part_last,
   output logic                   e7_line_last,
+  output logic                   e7_invert,
 
   input  logic                   beat_sent,
   input  logic                   line_sent
@@ -238,6 +240,7 @@
   logic [14:0] next_source_rows;
   logic [6:0]  next_cell_chunks;
   logic [14:0] next_cell_lines;
+  logic        next_invert;
 
   bwe_icg u_icg_next (
     .clk     (clk),
@@ -252,6 +255,13 @@
     next_source_rows <= cfg_source_rows;
     next_cell_chunks <= cfg_cell_chunks;
     next_cell_lines  <= cfg_cell_lines;
+
+    if (reset) begin
+      next_invert <= 1'b0;
+    end
+    else begin
+      next_invert <= cfg_invert;
+    end
   end
 
   // Active panel
@@ -264,6 +274,7 @@
   logic [15:0] base_next;
   logic [15:0] base_next_above;
   logic [15:0] base_top;
+  logic        active_invert;
 
   bwe_icg u_icg_active (
     .clk     (clk),
@@ -280,6 +291,13 @@
     base_next        <= base + {1'b0, next_source_rows};
     base_next_above  <= base_above + {1'b0, next_source_rows};
     base_top         <= base + {1'b0, next_source_rows} - 16'd1;
+
+    if (reset) begin
+      active_invert <= 1'b0;
+    end
+    else begin
+      active_invert <= next_invert;
+    end
   end
 
   // Panel state and row release
@@ -1638,6 +1656,7 @@
   logic [6:0]  e1_chunk;
   logic        e1_part_last;
   logic        e1_chunk_last;
+  logic        e1_invert;
 
   bwe_icg u_icg_e1 (
     .clk     (clk),
@@ -1665,6 +1684,11 @@
     e1_chunk       <= e0_chunk;
     e1_part_last   <= e0_part_last;
     e1_chunk_last  <= e0_chunk_last;
+
+    // Each part takes the active setting as it issues. The old panel's last
+    // part issues before the switch, and no part of the new panel reaches
+    // e0 until after it.
+    e1_invert      <= active_invert;
   end
 
   // e2: group origins and the multiples 1 to 7
@@ -1685,6 +1709,7 @@
   logic [5:0]               e2_count;
   logic                     e2_part_last;
   logic                     e2_chunk_last;
+  logic                     e2_invert;
 
   assign multiple_u[1] = e1_slope_u;
   assign multiple_u[2] = e1_slope_u << 1;
@@ -1739,6 +1764,7 @@
     e2_count      <= e1_count;
     e2_part_last  <= e1_part_last;
     e2_chunk_last <= e1_chunk_last;
+    e2_invert     <= e1_invert;
   end
 
   // e3: lane coordinates, kept from bit 20 up
@@ -1754,6 +1780,7 @@
   logic [5:0]             e3_count;
   logic                   e3_part_last;
   logic                   e3_chunk_last;
+  logic                   e3_invert;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     if (i % 8 == 0) begin : g_origin
@@ -1787,6 +1814,7 @@
     e3_count      <= e2_count;
     e3_part_last  <= e2_part_last;
     e3_chunk_last <= e2_chunk_last;
+    e3_invert     <= e2_invert;
   end
 
   // e4: lane outputs
@@ -1802,6 +1830,7 @@
   logic [5:0] e4_count;
   logic       e4_part_last;
   logic       e4_chunk_last;
+  logic       e4_invert;
 
   bwe_icg u_icg_e4 (
     .clk     (clk),
@@ -1829,6 +1858,7 @@
     e4_count      <= e3_count;
     e4_part_last  <= e3_part_last;
     e4_chunk_last <= e3_chunk_last;
+    e4_invert     <= e3_invert;
   end
 
   // ===========================================================================
@@ -1841,6 +1871,7 @@
   logic [5:0] e5_count;
   logic       e5_part_last;
   logic       e5_chunk_last;
+  logic       e5_invert;
 
   bwe_icg u_icg_e5 (
     .clk     (clk),
@@ -1856,6 +1887,7 @@
     e5_count      <= e4_count;
     e5_part_last  <= e4_part_last;
     e5_chunk_last <= e4_chunk_last;
+    e5_invert     <= e4_invert;
   end
 
   logic       e6_clock;
@@ -1864,6 +1896,7 @@
   logic [5:0] e6_count;
   logic       e6_part_last;
   logic       e6_chunk_last;
+  logic       e6_invert;
 
   bwe_icg u_icg_e6 (
     .clk     (clk),
@@ -1879,6 +1912,7 @@
     e6_count      <= e5_count;
     e6_part_last  <= e5_part_last;
     e6_chunk_last <= e5_chunk_last;
+    e6_invert     <= e5_invert;
   end
 
   logic e7_clock;
@@ -1897,6 +1931,7 @@
     e7_lane_count <= e6_count;
     e7_part_last  <= e6_part_last;
     e7_line_last  <= e6_chunk_last;
+    e7_invert     <= e6_invert;
   end
 
 endmodule
diff -ruN a/rtl/bwe_packer.sv b/rtl/bwe_packer.sv
--- a/rtl/bwe_packer.sv
+++ b/rtl/bwe_packer.sv
@@ -16,6 +16,7 @@
   input  logic [5:0]             e7_lane_count,
   input  logic                   e7_part_last,
   input  logic                   e7_line_last,
+  input  logic                   e7_invert,
   output logic                   beat_valid,
   output logic [127:0]           beat_data
 );
@@ -63,7 +64,11 @@
   assign placed     = 256'(part_grey) << {offset, 2'b00};
   assign merged     = assembly | (in_low_beat ? placed[127:0] : placed[255:128]);
   assign beat_valid = e7_valid & complete;
-  assign beat_data  = merged;
+
+  // An inverted panel flips the finished beat only. The assembly keeps plain
+  // levels because it merges by OR, and every beat lies in one scanline, so
+  // the part that completes it carries the setting of the whole beat.
+  assign beat_data = merged ^ {128{e7_invert}};
 
   // ---------------------------------------------------------------------------
   // Assembly register
diff -ruN a/rtl/bwe_regfile.sv b/rtl/bwe_regfile.sv
--- a/rtl/bwe_regfile.sv
+++ b/rtl/bwe_regfile.sv
@@ -29,6 +29,7 @@
   output logic [14:0]  source_rows,
   output logic [6:0]   cell_chunks,
   output logic [14:0]  cell_lines,
+  output logic         panel_invert,
 
   output logic         commit_req,
   input  logic         commit_ack,
@@ -72,6 +73,7 @@
         5'd0:    select = SEL_ID;
         5'd1:    select = SEL_CTRL;
         5'd2:    select = SEL_STATUS;
+        5'd3:    select = SEL_GEOMETRY;
         5'd4:    select = SEL_GEOMETRY;
         5'd5:    select = SEL_GEOMETRY;
         5'd6:    select = SEL_GEOMETRY;
@@ -294,6 +296,7 @@
 
   logic       write_now;
   logic [3:0] write_geometry;
+  logic       write_panel_mode;
   logic [7:0] write_staging;
   logic       write_mesh_addr;
   logic       write_status;
@@ -302,9 +305,13 @@
   assign write_mesh_addr = write_now & (dp_select_q == SEL_MESH_ADDR);
   assign write_status    = write_now & (dp_select_q == SEL_STATUS);
 
+  // PANEL_MODE is decoded as a geometry word, so a write to it is held
+  // during a START like theirs. Index bit 2 separates it from words 4 to 7.
+  assign write_panel_mode = write_now & (dp_select_q == SEL_GEOMETRY) & ~dp_index_q[2];
+
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      write_geometry[i] = write_now & (dp_select_q == SEL_GEOMETRY) & (dp_index_q[1:0] == i[1:0]);
+      write_geometry[i] = write_now & (dp_select_q == SEL_GEOMETRY) & dp_index_q[2] & (dp_index_q[1:0] == i[1:0]);
     end
     for (int k = 0; k < 8; k++) begin
       write_staging[k] = write_now & (dp_select_q == SEL_STAGING) & (dp_index_q == k[2:0]);
@@ -340,6 +347,7 @@
   logic [14:0]       source_rows_next;
   logic [6:0]        cell_chunks_next;
   logic [14:0]       cell_lines_next;
+  logic              panel_invert_next;
   logic [7:0][31:0]  staging_next;
   logic [5:0]        mesh_cell_next;
   logic              mesh_bank_next;
@@ -348,15 +356,17 @@
   logic [14:0]       source_rows_q;
   logic [6:0]        cell_chunks_q;
   logic [14:0]       cell_lines_q;
+  logic              panel_invert_q;
   logic [5:0]        mesh_cell_q;
   logic              mesh_bank_q;
 
-  assign panel_lines_next = write_geometry[0] ? ahb_hwdata[14:0] : panel_lines_q;
-  assign source_rows_next = write_geometry[1] ? ahb_hwdata[14:0] : source_rows_q;
-  assign cell_chunks_next = write_geometry[2] ? ahb_hwdata[6:0] : cell_chunks_q;
-  assign cell_lines_next  = write_geometry[3] ? ahb_hwdata[14:0] : cell_lines_q;
-  assign mesh_cell_next   = write_mesh_addr ? ahb_hwdata[5:0] : mesh_cell_q;
-  assign mesh_bank_next   = write_mesh_addr ? ahb_hwdata[8] : mesh_bank_q;
+  assign panel_lines_next  = write_geometry[0] ? ahb_hwdata[14:0] : panel_lines_q;
+  assign source_rows_next  = write_geometry[1] ? ahb_hwdata[14:0] : source_rows_q;
+  assign cell_chunks_next  = write_geometry[2] ? ahb_hwdata[6:0] : cell_chunks_q;
+  assign cell_lines_next   = write_geometry[3] ? ahb_hwdata[14:0] : cell_lines_q;
+  assign panel_invert_next = write_panel_mode ? ahb_hwdata[0] : panel_invert_q;
+  assign mesh_cell_next    = write_mesh_addr ? ahb_hwdata[5:0] : mesh_cell_q;
+  assign mesh_bank_next    = write_mesh_addr ? ahb_hwdata[8] : mesh_bank_q;
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
@@ -375,12 +385,17 @@
       SEL_ID:        read_value = ID_VALUE;
       SEL_STATUS:    read_value = {22'd0, reset_seen_next, window_error_next, 4'd0, st_core_in_reset, st_active_bank, st_armed, st_running};
       SEL_GEOMETRY:  begin
-        case (index[1:0])
-          2'd0:    read_value = {17'd0, panel_lines_next};
-          2'd1:    read_value = {17'd0, source_rows_next};
-          2'd2:    read_value = {25'd0, cell_chunks_next};
-          default: read_value = {17'd0, cell_lines_next};
-        endcase
+        if (!index[2]) begin
+          read_value = {31'd0, panel_invert_next & ~settling};
+        end
+        else begin
+          case (index[1:0])
+            2'd0:    read_value = {17'd0, panel_lines_next};
+            2'd1:    read_value = {17'd0, source_rows_next};
+            2'd2:    read_value = {25'd0, cell_chunks_next};
+            default: read_value = {17'd0, cell_lines_next};
+          endcase
+        end
       end
       SEL_STAGING:   read_value = staging_next[index];
       SEL_MESH_ADDR: read_value = {23'd0, mesh_bank_next, 2'd0, mesh_cell_next};
@@ -410,29 +425,33 @@
 
   always_ff @(posedge control_clk) begin
     if (reset) begin
-      state_q       <= IDLE;
-      hreadyout_q   <= 1'b1;
-      hresp_q       <= 1'b0;
-      dp_valid_q    <= 1'b0;
-      dp_write_q    <= 1'b0;
-      dp_select_q   <= SEL_NONE;
-      dp_index_q    <= 3'd0;
-      commit_kind_q <= 1'b0;
-      start_req_q   <= 1'b0;
-      commit_req_q  <= 1'b0;
-      settle_q      <= 2'd3;
+      state_q        <= IDLE;
+      hreadyout_q    <= 1'b1;
+      hresp_q        <= 1'b0;
+      dp_valid_q     <= 1'b0;
+      dp_write_q     <= 1'b0;
+      dp_select_q    <= SEL_NONE;
+      dp_index_q     <= 3'd0;
+      commit_kind_q  <= 1'b0;
+      start_req_q    <= 1'b0;
+      commit_req_q   <= 1'b0;
+      settle_q       <= 2'd3;
     end else begin
-      state_q       <= state_next;
-      hreadyout_q   <= hreadyout_next;
-      hresp_q       <= hresp_next;
-      dp_valid_q    <= dp_valid_next;
-      dp_write_q    <= dp_write_next;
-      dp_select_q   <= dp_select_next;
-      dp_index_q    <= dp_index_next;
-      commit_kind_q <= commit_kind_next;
-      start_req_q   <= start_req_next;
-      commit_req_q  <= commit_req_next;
-      settle_q      <= settle_next;
+      state_q        <= state_next;
+      hreadyout_q    <= hreadyout_next;
+      hresp_q        <= hresp_next;
+      dp_valid_q     <= dp_valid_next;
+      dp_write_q     <= dp_write_next;
+      dp_select_q    <= dp_select_next;
+      dp_index_q     <= dp_index_next;
+      commit_kind_q  <= commit_kind_next;
+      start_req_q    <= start_req_next;
+      commit_req_q   <= commit_req_next;
+      settle_q       <= settle_next;
+      // PANEL_MODE is START payload with a reset. A START cut by a fabric
+      // reset can still copy it into the core, so it keeps its value through
+      // the reset and clears as the settle ends.
+      panel_invert_q <= (settle_q == 2'd1) ? 1'b0 : panel_invert_next;
     end
   end
 
@@ -558,6 +577,7 @@
   assign source_rows   = source_rows_q;
   assign cell_chunks   = cell_chunks_q;
   assign cell_lines    = cell_lines_q;
+  assign panel_invert  = panel_invert_q;
   assign mesh_staging  = staging_q;
   assign mesh_cell     = mesh_cell_q;
   assign mesh_bank_sel = mesh_bank_q;

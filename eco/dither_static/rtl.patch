Static dither pattern (FRAME bit 31) and ID revision 0x02 on the release 1.2 RTL
Applied by make to a copy of rtl/, with patch -p1 from the project's root.

diff --git a/rtl/sfs_regs.sv b/rtl/sfs_regs.sv
--- a/rtl/sfs_regs.sv
+++ b/rtl/sfs_regs.sv
@@ -42,7 +42,7 @@ module sfs_regs #(
   localparam logic [9:0] ADDR_FRAME_COUNT = 10'h004;
   localparam logic [9:0] ADDR_ROW_COUNT   = 10'h005;
 
-  localparam logic [31:0] ID_VALUE      = {16'h5346, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE      = {16'h5346, 8'h02, 8'(LANES)};
   localparam logic [6:0]  BLOCKS_RESET  = 7'd90;
   localparam logic [11:0] PAIRS_RESET   = 12'd2160;
   localparam logic [2:0]  OPTIONS_RESET = 3'b111;
@@ -57,14 +57,15 @@ module sfs_regs #(
   logic        address_held;
   logic        data_held;
   logic [9:0]  held_address;
-  logic [30:0] held_data;
+  logic [31:0] held_data;
   logic [3:0]  held_strobe;
 
   logic        enable_q;
   logic [6:0]  frame_blocks;
   logic [11:0] frame_pairs;
   logic [2:0]  frame_options;
-  logic [30:0] frame_value;
+  logic        frame_static;
+  logic [31:0] frame_value;
   logic [3:0]  status_q;
 
   // Gate the handshakes with the asynchronous reset
@@ -94,17 +95,17 @@ module sfs_regs #(
   // Complete a write once both halves are in
   logic        write_go;
   logic [9:0]  write_address;
-  logic [30:0] write_data;
+  logic [31:0] write_data;
   logic [3:0]  write_strobe;
-  logic [30:0] strobe_mask;
+  logic [31:0] strobe_mask;
 
   assign write_go = (aw_fire | address_held) & (w_fire | data_held);
   assign write_address = address_held ? held_address : s_axil_awaddr[11:2];
-  assign write_data = data_held ? held_data : s_axil_wdata[30:0];
+  assign write_data = data_held ? held_data : s_axil_wdata;
   assign write_strobe = data_held ? held_strobe : s_axil_wstrb;
 
   always_comb begin
-    for (int i = 0; i < 31; i++) begin
+    for (int i = 0; i < 32; i++) begin
       strobe_mask[i] = write_strobe[i / 8];
     end
   end
@@ -140,7 +141,7 @@ module sfs_regs #(
       held_address <= s_axil_awaddr[11:2];
     end
     if (w_fire) begin
-      held_data <= s_axil_wdata[30:0];
+      held_data <= s_axil_wdata;
       held_strobe <= s_axil_wstrb;
     end
   end
@@ -148,10 +149,10 @@ module sfs_regs #(
   // Rebuild the frame register from its variable fields
   // A legal row length has its low byte at zero and a legal row count is even,
   // so those nine bits are constants and get no register.
-  assign frame_value = {frame_options, frame_pairs, 1'b0, frame_blocks, 8'h00};
+  assign frame_value = {frame_static, frame_options, frame_pairs, 1'b0, frame_blocks, 8'h00};
 
   // Merge and check a frame write
-  logic [30:0] frame_merged;
+  logic [31:0] frame_merged;
   logic [14:0] merged_row_length;
   logic [12:0] merged_rows;
   logic [6:0]  row_blocks;
@@ -182,6 +183,7 @@ module sfs_regs #(
       frame_blocks <= BLOCKS_RESET;
       frame_pairs <= PAIRS_RESET;
       frame_options <= OPTIONS_RESET;
+      frame_static <= 1'b0;
     end else begin
       if (write_go && write_address == ADDR_CTRL && write_strobe[0]) begin
         enable_q <= write_data[0];
@@ -190,12 +192,13 @@ module sfs_regs #(
         frame_blocks <= row_blocks;
         frame_pairs <= merged_rows[12:1];
         frame_options <= frame_merged[30:28];
+        frame_static <= frame_merged[31];
       end
     end
   end
 
   assign enable = enable_q;
-  assign frame = {1'b0, frame_value};
+  assign frame = frame_value;
 
   // Set sticky status bits, set wins over clear
   logic [3:0] status_set;
@@ -219,7 +222,7 @@ module sfs_regs #(
     case (s_axil_araddr[11:2])
       ADDR_ID:          read_value = ID_VALUE;
       ADDR_CTRL:        read_value = {31'd0, enable_q};
-      ADDR_FRAME:       read_value = {1'b0, frame_value};
+      ADDR_FRAME:       read_value = frame_value;
       ADDR_STATUS:      read_value = {28'd0, status_q};
       ADDR_FRAME_COUNT: read_value = frame_count;
       ADDR_ROW_COUNT:   read_value = {19'd0, row_count};
diff --git a/rtl/sfs_frontend.sv b/rtl/sfs_frontend.sv
--- a/rtl/sfs_frontend.sv
+++ b/rtl/sfs_frontend.sv
@@ -121,6 +121,7 @@ module sfs_frontend #(
     .dither_enable     (frame[28]),
     .plane_rotate      (frame[29]),
     .pair_rotate       (frame[30]),
+    .dither_static     (frame[31]),
     .run               (run),
     .pixel_ready       (pixel_ready),
     .pixel_begin       (pixel_begin),
diff --git a/rtl/sfs_issue.sv b/rtl/sfs_issue.sv
--- a/rtl/sfs_issue.sv
+++ b/rtl/sfs_issue.sv
@@ -13,6 +13,7 @@ module sfs_issue #(
   input  logic                dither_enable,
   input  logic                plane_rotate,
   input  logic                pair_rotate,
+  input  logic                dither_static,
   output logic                run,
 
   input  logic                pixel_ready,
@@ -66,6 +67,7 @@ module sfs_issue #(
   logic               dither_q;
   logic               plane_rotate_q;
   logic               pair_rotate_q;
+  logic               dither_static_q;
   logic               half_any;
   logic               half_choice;
 
@@ -75,6 +77,7 @@ module sfs_issue #(
   logic               frame_dither;
   logic               frame_plane_rotate;
   logic               frame_pair_rotate;
+  logic               frame_dither_static;
 
   // Framing state
   logic               in_frame;
@@ -121,6 +124,8 @@ module sfs_issue #(
   logic               start_dither;
   logic               start_plane_rotate;
   logic               start_pair_rotate;
+  logic               start_dither_static;
+  logic [5:0]         start_phase;
 
   // Lane-cycle pipeline to E1
   logic               valid_m1;
@@ -159,6 +164,7 @@ module sfs_issue #(
     dither_q <= dither_enable;
     plane_rotate_q <= plane_rotate;
     pair_rotate_q <= pair_rotate;
+    dither_static_q <= dither_static;
   end
 
   // Classify the heads
@@ -274,6 +280,10 @@ module sfs_issue #(
   assign start_dither = frame_start ? dither_q : frame_dither;
   assign start_plane_rotate = frame_start ? plane_rotate_q : frame_plane_rotate;
   assign start_pair_rotate = frame_start ? pair_rotate_q : frame_pair_rotate;
+  assign start_dither_static = frame_start ? dither_static_q : frame_dither_static;
+
+  // Take the dither pattern of frame 0 in a static frame
+  assign start_phase = start_dither_static ? 6'd0 : start_low;
 
   // Step the framing state
   always_ff @(posedge clk) begin
@@ -337,6 +347,7 @@ module sfs_issue #(
       frame_dither <= dither_q;
       frame_plane_rotate <= plane_rotate_q;
       frame_pair_rotate <= pair_rotate_q;
+      frame_dither_static <= dither_static_q;
       frame_low <= frame_count[5:0];
       frame_mod10 <= count_mod10;
     end
@@ -427,8 +438,8 @@ module sfs_issue #(
         half_m1 <= lane_start ? half_choice : row_half;
       end
       if (lane_start) begin
-        bayer_row_m1 <= start_row[2:0] + start_low[2:0];
-        bayer_col_m1 <= start_low[5:3];
+        bayer_row_m1 <= start_row[2:0] + start_phase[2:0];
+        bayer_col_m1 <= start_phase[5:3];
         dither_m1 <= start_dither;
       end
       if (valid_m1) begin

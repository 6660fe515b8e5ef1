Static dither pattern (FRAME bit 31) and ID revision 0x02 in the bench and its model
Applied by make to a copy of tb/, with patch -p1 from the project's root.

diff --git a/tb/sfs_model.sv b/tb/sfs_model.sv
--- a/tb/sfs_model.sv
+++ b/tb/sfs_model.sv
@@ -13,7 +13,11 @@ package sfs_model_pkg;
   localparam int COEF_FRAME_ERROR = 2;
   localparam int SETTING_ERROR = 3;
 
+  // Register values
+  localparam logic [31:0] ID_VALUE = {16'h5346, 8'h02, 8'(LANES)};
   localparam logic [31:0] FRAME_RESET = 32'h7870_5A00;
+  localparam logic [31:0] FRAME_WRITABLE = 32'hFFFF_FFFF;
+  localparam int DITHER_STATIC = 31;
 
   // Bayer matrix, row by row
   localparam int BAYER [64] = '{
@@ -37,7 +41,7 @@ package sfs_model_pkg;
   endfunction
 
   function automatic logic [31:0] frame_value(int row_length, int rows, bit dither, bit plane_rotate,
-                                              bit pair_rotate);
+                                              bit pair_rotate, bit dither_static = 0);
     logic [31:0] value;
     value = '0;
     value[14:0] = row_length[14:0];
@@ -45,9 +49,19 @@ package sfs_model_pkg;
     value[28] = dither;
     value[29] = plane_rotate;
     value[30] = pair_rotate;
+    value[DITHER_STATIC] = dither_static;
     return value;
   endfunction
 
+  // Merge a FRAME write into the old value byte by byte
+  function automatic logic [31:0] frame_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
+    logic [31:0] mask;
+    for (int b = 0; b < 4; b++) begin
+      mask[8 * b +: 8] = strobe[b] ? 8'hFF : 8'h00;
+    end
+    return ((old_value & ~mask) | (data & mask)) & FRAME_WRITABLE;
+  endfunction
+
   function automatic bit frame_legal(logic [31:0] value);
     int row_length;
     int rows;
@@ -215,6 +229,7 @@ package sfs_model_pkg;
     int row_length;
     int rows_per_frame;
     bit dither;
+    bit dither_static;
     bit plane_rotate;
     bit pair_rotate;
     sfs_row current_row;
@@ -273,6 +288,7 @@ package sfs_model_pkg;
       copy.row_length = row_length;
       copy.rows_per_frame = rows_per_frame;
       copy.dither = dither;
+      copy.dither_static = dither_static;
       copy.plane_rotate = plane_rotate;
       copy.pair_rotate = pair_rotate;
       copy.current_row = current_row == null ? null : current_row.clone();
@@ -305,6 +321,7 @@ package sfs_model_pkg;
       row_length = frame_row_length(FRAME_RESET);
       rows_per_frame = frame_rows(FRAME_RESET);
       dither = 1;
+      dither_static = 0;
       plane_rotate = 1;
       pair_rotate = 1;
       current_row = null;
@@ -355,6 +372,7 @@ package sfs_model_pkg;
       row_length = frame_row_length(settings);
       rows_per_frame = frame_rows(settings);
       dither = settings[28];
+      dither_static = settings[DITHER_STATIC];
       plane_rotate = settings[29];
       pair_rotate = settings[30];
       in_frame = 1;
@@ -402,8 +420,9 @@ package sfs_model_pkg;
       lane_cycle = 0;
     endfunction
 
+    // A static frame takes the thresholds of frame 0, while the rotation and the pair order follow the frame count
     function int threshold(int column);
-      return dither ? bayer_threshold(current_row.row, column, frame) : 0;
+      return dither ? bayer_threshold(current_row.row, column, dither_static ? 0 : frame) : 0;
     endfunction
 
     // Complete the row with lane-cycles of code 0 and word 0
diff --git a/tb/sfs_tb.sv b/tb/sfs_tb.sv
--- a/tb/sfs_tb.sv
+++ b/tb/sfs_tb.sv
@@ -13,7 +13,6 @@ module sfs_tb;
   localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
   localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h010;
   localparam logic [11:0] ROW_COUNT_ADDRESS = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5346_0118;
 
   // Sink patterns
   localparam int SINK_READY = 0;
@@ -210,6 +209,12 @@ module sfs_tb;
   longint reads_done;
   longint writes_done;
 
+  // Plane-write beats kept for comparing frames, by frame, row, plane and beat
+  bit capture_on;
+  logic [255:0] captured_beats[string];
+  int captured_first_plane[string];
+  string captured_order[$];
+
   // Bench procedures
   class sfs_bench;
 
@@ -422,6 +427,20 @@ module sfs_tb;
       end
     endfunction
 
+    // Keep a beat under the frame that the model sends, with the row, plane and position seen at the port
+    function automatic void capture_beat(sfs_model reference);
+      string row_key;
+      if (!capture_on || reference.send_queue.size() == 0) begin
+        return;
+      end
+      row_key = $sformatf("%0d/%0d", reference.send_queue[0].frame, m_pln_row);
+      if (reference.send_step == 0 && reference.send_beat == 0) begin
+        captured_first_plane[row_key] = int'(m_pln_plane);
+        captured_order.push_back(row_key);
+      end
+      captured_beats[$sformatf("%s/%0d/%0d", row_key, m_pln_plane, reference.send_beat)] = m_pln_tdata;
+    endfunction
+
     function automatic void check_plane_beat();
       string problem;
       string first_problem;
@@ -433,6 +452,7 @@ module sfs_tb;
         if (problem != "") begin
           fail(problem);
         end
+        capture_beat(model);
         if (model.send_queue.size() > 0 && model.next_beat()) begin
           row_sent();
         end
@@ -520,7 +540,7 @@ module sfs_tb;
           ctrl_mirror = ((ctrl_mirror & ~mask) | (data & mask)) & 32'h1;
         end
         FRAME_ADDRESS: begin
-          merged = ((frame_mirror & ~mask) | (data & mask)) & 32'h7FFF_FFFF;
+          merged = frame_merge(frame_mirror, data, strobe);
           if (frame_legal(merged)) begin
             frame_mirror = merged;
             set_model_frame(merged);
@@ -1380,7 +1400,7 @@ module sfs_tb;
       check_status("byte write giving an odd row count");
       clear_status();
       reg_write_strobe(FRAME_ADDRESS, 32'hF000_0000, 4'b1000, done);
-      current = {1'b0, 3'b111, current[27:0]};
+      current = frame_merge(current, 32'hF000_0000, 4'b1000);
       expect_register(FRAME_ADDRESS, current, "FRAME after a legal byte write of the options");
       check_status("legal byte write");
       reg_write_strobe(FRAME_ADDRESS, 32'h0000_0C00, 4'b0010, done);
@@ -1403,6 +1423,207 @@ module sfs_tb;
       core_cycles(1500);
       pixel_valid_percent = 100;
       checkpoint("DMA far ahead", 0);
+
+      note("dither_static written in mid-frame, set and then cleared");
+      set_sink(SINK_RANDOM, 60);
+      static_mid_frame(frame_value(768, 4, 1, 1, 1, 0), frame_value(768, 4, 1, 1, 1, 1),
+                       "dither_static set in mid-frame");
+      static_mid_frame(frame_value(768, 4, 1, 1, 1, 1), frame_value(768, 4, 1, 1, 1, 0),
+                       "dither_static cleared in mid-frame");
+
+      static_frames();
+    endtask
+
+    // Start frames of the present settings until none of the next frames has a count of 0 mod 64, whose
+    // pattern is also the static one
+    task automatic clear_of_pattern_zero(int frames);
+      bit hit;
+      forever begin
+        hit = 0;
+        for (int i = 0; i < frames; i++) begin
+          hit |= (reference_model().frames_started + i) % 64 == 0;
+        end
+        if (!hit) begin
+          return;
+        end
+        note($sformatf("one frame more, so that frames %0d to %0d all differ from frame 0 mod 64",
+                       reference_model().frames_started + 1, reference_model().frames_started + frames));
+        queue_frame(frame_row_length(frame_mirror), frame_rows(frame_mirror));
+        checkpoint("frame ahead of the dither_static case", 0);
+      end
+    endtask
+
+    // Offer pixel beats up to a count and wait until the block has taken them all
+    task automatic hold_pixels_at(longint stop, string where);
+      longint start;
+      pixel_stop_at = stop;
+      start = core_edge;
+      while (pixel_accepted < stop) begin
+        core_cycles(8);
+        if (core_edge - start > 20000) begin
+          fail($sformatf("%s: %0d pixel beats taken, %0d intended", where, pixel_accepted, stop));
+          return;
+        end
+      end
+      core_cycles(40);
+    endtask
+
+    // Hold the pixels in row 2 of a frame, write FRAME, then let the frame finish and run one more
+    task automatic static_mid_frame(logic [31:0] running, logic [31:0] written, string where);
+      logic [31:0] data;
+      bit done;
+      reg_write(FRAME_ADDRESS, running);
+      clear_of_pattern_zero(2);
+      queue_frame(768, 4);
+      hold_pixels_at(pixel_presented + 2 * 24 + 6, where);
+      reg_read(ROW_COUNT_ADDRESS, data, done);
+      if (!done || data == 0 || data >= 4) begin
+        fail($sformatf("%s: ROW_COUNT reads %0d with the pixels held, so the FRAME write is not in mid-frame", where,
+                       data));
+      end
+      note($sformatf("%s: frame %0d held with %0d rows started, FRAME written with dither_static %0d", where,
+                     reference_model().frames_started - 1, data, written[DITHER_STATIC]));
+      reg_write(FRAME_ADDRESS, written);
+      pixel_stop_at = -1;
+      queue_frame(768, 4);
+      checkpoint(where, 0);
+    endtask
+
+    // Queue one frame of given beats, tuser on the first and tlast on each row's last
+    function automatic void queue_frame_beats(logic [511:0] pixel_beats[$], logic [511:0] coef_beats[$],
+                                              int row_length);
+      foreach (pixel_beats[b]) begin
+        queue_pixel(pixel_beats[b], b == 0, b % (row_length / 32) == row_length / 32 - 1);
+        queue_coef(coef_beats[b], b == 0, b % (row_length / 32) == row_length / 32 - 1);
+      end
+    endfunction
+
+    // Compare the captured beats of two frames; return the number of beats that differ
+    function automatic int compare_frames(longint first, longint second, int rows, int beats, string where);
+      string first_key;
+      string second_key;
+      int differ;
+      differ = 0;
+      for (int r = 0; r < rows; r++) begin
+        for (int p = 0; p < PLANES; p++) begin
+          for (int b = 0; b < beats; b++) begin
+            first_key = $sformatf("%0d/%0d/%0d/%0d", first, r, p, b);
+            second_key = $sformatf("%0d/%0d/%0d/%0d", second, r, p, b);
+            if (!captured_beats.exists(first_key) || !captured_beats.exists(second_key)) begin
+              fail($sformatf("%s: no beat kept for row %0d plane %0d beat %0d of frame %0d or %0d", where, r, p, b,
+                             first, second));
+              return -1;
+            end
+            if (captured_beats[first_key] !== captured_beats[second_key]) begin
+              differ++;
+            end
+          end
+        end
+      end
+      return differ;
+    endfunction
+
+    // Frames with dither_static and both rotations, all with the same beats: the codes repeat from frame to frame
+    // while the start plane and the pair order move, then the moving pattern returns
+    task automatic static_frames();
+      logic [31:0] fixed;
+      logic [31:0] moving;
+      logic [31:0] plain;
+      logic [31:0] sequence_settings[$];
+      logic [511:0] pixel_beats[$];
+      logic [511:0] coef_beats[$];
+      longint first;
+      longint frame;
+      int differ;
+      int first_row;
+      int previous_plane;
+      int previous_row;
+      string row_key;
+      string other_key;
+
+      fixed = frame_value(768, 2, 1, 1, 1, 1);
+      moving = frame_value(768, 2, 1, 1, 1, 0);
+      plain = frame_value(768, 2, 0, 1, 1, 1);
+      sequence_settings = '{fixed, fixed, fixed, fixed, moving, plain, fixed};
+      for (int b = 0; b < 2 * 24; b++) begin
+        pixel_beats.push_back(random_pixel_beat());
+        coef_beats.push_back(random_coef_beat());
+      end
+      set_sources(100, 100, 2);
+      set_sink(SINK_RANDOM, 70);
+      reg_write(FRAME_ADDRESS, fixed);
+      clear_of_pattern_zero(sequence_settings.size());
+      first = reference_model().frames_started;
+      note($sformatf("dither_static: frames %0d to %0d with the same beats, %s", first,
+                     first + sequence_settings.size() - 1, "four static, one moving, one without dither, one static"));
+      captured_beats.delete();
+      captured_first_plane.delete();
+      captured_order.delete();
+      capture_on = 1;
+      pixel_starts_allowed = 0;
+      coef_starts_allowed = 0;
+      foreach (sequence_settings[i]) begin
+        if (i > 0 && sequence_settings[i] != sequence_settings[i - 1]) begin
+          change_frame(sequence_settings[i], int'(first) + i);
+        end
+        queue_frame_beats(pixel_beats, coef_beats, 768);
+        pixel_starts_allowed++;
+        coef_starts_allowed++;
+      end
+      checkpoint("static frames", 0);
+      capture_on = 0;
+      pixel_starts_allowed = -1;
+      coef_starts_allowed = -1;
+
+      // Compare static frames with the first one
+      foreach (sequence_settings[i]) begin
+        if (i == 0 || sequence_settings[i] != fixed) begin
+          continue;
+        end
+        differ = compare_frames(first, first + i, 2, 3, "static frames");
+        if (differ != 0) begin
+          fail($sformatf("static frame %0d differs from static frame %0d in %0d of 60 beats", first + i, first,
+                         differ));
+        end
+      end
+      differ = compare_frames(first, first + 4, 2, 3, "moving frame");
+      note($sformatf("moving frame %0d differs from static frame %0d in %0d of 60 beats", first + 4, first, differ));
+      if (differ == 0) begin
+        fail($sformatf("frame %0d with dither_static 0 gives the codes of static frame %0d", first + 4, first));
+      end
+
+      // Check that the start plane steps and the pair order alternates in the static frames
+      previous_plane = -1;
+      previous_row = -1;
+      for (int i = 0; i < 4; i++) begin
+        frame = first + i;
+        row_key = $sformatf("%0d/0", frame);
+        other_key = $sformatf("%0d/1", frame);
+        first_row = -1;
+        foreach (captured_order[k]) begin
+          if (first_row < 0 && (captured_order[k] == row_key || captured_order[k] == other_key)) begin
+            first_row = captured_order[k] == row_key ? 0 : 1;
+          end
+        end
+        if (!captured_first_plane.exists(row_key) || first_row < 0) begin
+          fail($sformatf("static frames: row 0 of frame %0d was never seen", frame));
+          return;
+        end
+        note($sformatf("static frame %0d: row 0 starts at plane %0d, row %0d goes first", frame,
+                       captured_first_plane[row_key], first_row));
+        if (i > 0 && captured_first_plane[row_key] != (previous_plane + 1) % PLANES) begin
+          fail($sformatf("static frame %0d starts at plane %0d, after plane %0d in the frame before", frame,
+                         captured_first_plane[row_key], previous_plane));
+        end
+        if (i > 0 && first_row == previous_row) begin
+          fail($sformatf("static frames %0d and %0d send row %0d first in both", frame - 1, frame, first_row));
+        end
+        previous_plane = captured_first_plane[row_key];
+        previous_row = first_row;
+      end
+      captured_beats.delete();
+      captured_first_plane.delete();
+      captured_order.delete();
     endtask
 
     // Live enable: clear and set it mid-row, while beats wait, after a frame's last beat
@@ -1776,7 +1997,8 @@ module sfs_tb;
       expect_register(CTRL_ADDRESS, 32'h1, "CTRL after a byte-0 write");
       reg_write(CTRL_ADDRESS, 32'h0);
       reg_write(FRAME_ADDRESS, 32'hFFFF_FFFF & frame_value(2304, 6, 0, 1, 0) | 32'h8000_0000);
-      expect_register(FRAME_ADDRESS, frame_value(2304, 6, 0, 1, 0), "FRAME with bit 31 written");
+      expect_register(FRAME_ADDRESS, (frame_value(2304, 6, 0, 1, 0) | 32'h8000_0000) & FRAME_WRITABLE,
+                      "FRAME with bit 31 written");
       reg_write(ID_ADDRESS, 32'h0);
       reg_write(FRAME_COUNT_ADDRESS, 32'h5);
       reg_write(ROW_COUNT_ADDRESS, 32'h7);
@@ -1864,6 +2086,94 @@ module sfs_tb;
       queue_frame(768, 4);
       queue_rows(1, 1, 768, 3, 1);
       checkpoint("counters", 0);
+
+      static_register_checks();
+    endtask
+
+    // FRAME bit 31 (dither_static) at the register port
+    task automatic static_register_checks();
+      logic [31:0] data;
+      logic [31:0] expected;
+      logic [31:0] current;
+      logic [31:0] bad_values[$];
+      bit done;
+      longint aw_edge;
+      longint w_edge;
+      longint b_edge;
+      string order_name;
+
+      note("dither_static: every byte strobe, with the address and data together, address first and data first");
+      reg_write(FRAME_ADDRESS, frame_value(1536, 2, 1, 1, 1));
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        for (int order = 0; order < 3; order++) begin
+          order_name = order == 0 ? "together" : (order == 1 ? "address first" : "data first");
+
+          // Every byte mix of these two geometries is legal, and bit 31 always asks for a change
+          data = frame_value(strobe % 2 == 0 ? 768 : 1536, order == 1 ? 4 : 2, random_below(2), random_below(2),
+                             random_below(2), !frame_mirror[DITHER_STATIC]);
+          expected = frame_merge(frame_mirror, data, 4'(strobe));
+          if (!frame_legal(expected)) begin
+            fail($sformatf("scenario: the byte mix %h is not legal", expected));
+          end
+          axi_acquire();
+          axi_write_raw(FRAME_ADDRESS, data, 4'(strobe), order == 2 ? 2 : 0, order == 1 ? 2 : 0, 0, done, aw_edge,
+                        w_edge, b_edge);
+          if (done) begin
+            mirror_write(FRAME_ADDRESS, data, 4'(strobe));
+          end
+          axi_release();
+          if (order != 0 && (aw_edge - w_edge) != (order == 2 ? 2 : -2)) begin
+            fail($sformatf("write %s: address taken at register edge %0d and data at %0d", order_name, aw_edge,
+                           w_edge));
+          end
+          expect_register(FRAME_ADDRESS, expected, $sformatf("FRAME after writing %h with strobe %b, %s", data,
+                                                             4'(strobe), order_name));
+        end
+      end
+      check_status("dither_static written under every strobe");
+
+      note("dither_static in a read and a write of FRAME in one cycle");
+      same_cycle_access(FRAME_ADDRESS, frame_value(768, 4, 1, 1, 1, !frame_mirror[DITHER_STATIC]), frame_mirror, 0);
+      same_cycle_access(FRAME_ADDRESS, frame_value(768, 4, 1, 1, 1, !frame_mirror[DITHER_STATIC]), frame_mirror, 1);
+
+      note("dither_static in FRAME writes that are not legal");
+      reg_write(FRAME_ADDRESS, frame_value(768, 4, 1, 0, 1));
+      current = frame_mirror;
+      bad_values = '{frame_value(1000, 4, 1, 0, 1, 1), frame_value(768, 3, 1, 0, 1, 1), frame_value(768, 0, 1, 0, 1, 1),
+                     frame_value(33024, 4, 1, 0, 1, 1)};
+      foreach (bad_values[i]) begin
+        reg_write(FRAME_ADDRESS, bad_values[i]);
+        expect_register(FRAME_ADDRESS, current, $sformatf("FRAME after writing %h", bad_values[i]));
+        check_status($sformatf("FRAME write %h with dither_static", bad_values[i]));
+        if (!status_must[SETTING_ERROR]) begin
+          fail("scenario: the bench expected no setting_error");
+        end
+        clear_status();
+      end
+      reg_write_strobe(FRAME_ADDRESS, 32'h8000_0001, 4'b1001, done);
+      expect_register(FRAME_ADDRESS, current, "FRAME after a write of bytes 3 and 0 that gives row length 769");
+      check_status("bytes 3 and 0 giving row length 769");
+      clear_status();
+      reg_write(FRAME_ADDRESS, frame_value(768, 4, 1, 0, 1, 1));
+      current = frame_mirror;
+      reg_write(FRAME_ADDRESS, frame_value(768, 6, 1, 0, 1, 0) | 32'h0000_0001);
+      expect_register(FRAME_ADDRESS, current, "FRAME with dither_static after a write that clears it and is not legal");
+      check_status("illegal write clearing dither_static");
+      clear_status();
+      reg_write_strobe(FRAME_ADDRESS, 32'h0000_0000, 4'b1000, done);
+      expect_register(FRAME_ADDRESS, frame_merge(current, 32'h0000_0000, 4'b1000),
+                      "FRAME after a byte-3 write of zero");
+      check_status("byte-3 write of zero");
+      reg_write_strobe(FRAME_ADDRESS, 32'h8000_0000, 4'b1000, done);
+      current = frame_merge(frame_merge(current, 32'h0000_0000, 4'b1000), 32'h8000_0000, 4'b1000);
+      expect_register(FRAME_ADDRESS, current, "FRAME after a byte-3 write of 0x80");
+      check_status("byte-3 write of 0x80");
+
+      note("dither_static over a core reset alone and over a register reset alone");
+      apply_resets(1, 0, 4, 0, 0, 0.5, 0);
+      expect_register(FRAME_ADDRESS, current, "FRAME with dither_static after a core reset");
+      apply_resets(0, 1, 4, 4, 0, 0.5, 1);
+      expect_reset_registers("dither_static after a register reset");
     endtask
 
     // Write and read one register with both transfers in one cycle, or with the read one cycle later
@@ -1876,7 +2186,7 @@ module sfs_tb;
       longint ar_edge;
       logic [31:0] read_data;
       logic [31:0] stored;
-      stored = value & (address == CTRL_ADDRESS ? 32'h1 : 32'h7FFF_FFFF);
+      stored = value & (address == CTRL_ADDRESS ? 32'h1 : FRAME_WRITABLE);
       axi_acquire();
       @(posedge clk_reg);
       fork
@@ -2135,6 +2445,28 @@ module sfs_tb;
         wait_sources_empty("tlast error in flight");
         checkpoint($sformatf("core reset %0d cycles after the bad beat", offset));
       end
+
+      note("dither_static over a core reset in mid-traffic: FRAME keeps the bit, later frames keep frame 0's pattern");
+      settings = frame_value(768, 2, 1, 1, 1, 1);
+      reg_write(FRAME_ADDRESS, settings);
+      for (int i = 0; i < 3; i++) begin
+        queue_frame(768, 2);
+      end
+      core_cycles(random_range(150, 400));
+      apply_resets(1, 0, 4, 0, random_below(2), 0.5, 0);
+      expect_register(FRAME_ADDRESS, settings, "FRAME with dither_static after a core reset");
+
+      // Start both streams afresh, since the reset took coefficient beats that ran ahead of the pixels
+      flush_sources();
+      for (int i = 0; i < 4; i++) begin
+        queue_frame(768, 2);
+      end
+      wait_sources_empty("static frames after a core reset");
+      checkpoint("static frames after a core reset", 0);
+      if (reference_model().frames_started < 3) begin
+        fail($sformatf("only %0d frames started after the core reset, too few to show the static pattern",
+                       reference_model().frames_started));
+      end
     endtask
 
     // Register reset alone: mid-traffic, during responses, with an event in flight, against the FRAME copy
@@ -2221,6 +2553,31 @@ module sfs_tb;
 
       note("register reset just before the core copies FRAME");
       frame_copy_sweep();
+
+      note("dither_static over a register reset in mid-frame: the frame keeps its static copy");
+      settings = frame_value(768, 4, 1, 1, 1, 1);
+      configure(settings, 1);
+      set_sink(SINK_RANDOM, 70);
+      for (int i = 0; i < 3; i++) begin
+        queue_frame(768, 4);
+      end
+      hold_pixels_at(pixel_presented + 2 * 96 + 24 + 6, "static frames before a register reset");
+      expect_register(FRAME_COUNT_ADDRESS, 32'd3, "FRAME_COUNT with the pixels held in the third static frame");
+      reg_read(ROW_COUNT_ADDRESS, data, done);
+      if (!done || data == 0 || data >= 4) begin
+        fail($sformatf("ROW_COUNT reads %0d with the pixels held in row 1, so the register reset is not in mid-frame",
+                       data));
+      end
+      apply_resets(0, 1, 4, 4, 0, 0.5, 1);
+      expect_reset_registers("dither_static after a register reset");
+
+      // Write FRAME before the enable, so the next frame copies the new value and not the reset value
+      configure(frame_value(768, 4, 1, 1, 1, 0), 1);
+      pixel_stop_at = -1;
+      queue_frame(768, 4);
+      queue_frame(768, 4);
+      wait_sources_empty("static frame over a register reset");
+      checkpoint("static frame over a register reset", 0);
     endtask
 
     // Start a frame at each core cycle around a register reset; the copy is the old or the rewritten value
@@ -2750,6 +3107,7 @@ module sfs_tb;
     write_update_delay = 0;
     reads_done = 0;
     writes_done = 0;
+    capture_on = 0;
     s_pix_tdata = '0;
     s_pix_tvalid = 0;
     s_pix_tuser = 0;

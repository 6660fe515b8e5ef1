// Lane-cycle issue

module sfs_issue #(
  parameter int LANES = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_n_async,

  input  logic                enable,
  input  logic [11:0]         row_groups,
  input  logic [12:0]         rows_per_frame,
  input  logic                dither_enable,
  input  logic                plane_rotate,
  input  logic                pair_rotate,
  input  logic                dither_static,
  output logic                run,

  input  logic                pixel_ready,
  input  logic [LANES/8-1:0]  pixel_begin,
  input  logic [LANES/8-1:0]  pixel_user,
  input  logic [LANES/8-1:0]  pixel_last,
  output logic [1:0]          pixel_pop,

  input  logic                coef_ready,
  input  logic [LANES/8-1:0]  coef_begin,
  input  logic [LANES/8-1:0]  coef_user,
  input  logic [LANES/8-1:0]  coef_last,
  output logic [1:0]          coef_pop,

  output logic                issue,

  input  logic [1:0]          half_free,

  output logic                e1_valid,
  output logic                e1_fill,
  output logic                e1_row_start,
  output logic                e1_row_end,
  output logic                e1_half,
  output logic [2:0]          e1_bayer_row,
  output logic [2:0]          e1_bayer_col,
  output logic                e1_dither,

  output logic                tag_write,
  output logic                tag_half,
  output logic [12:0]         tag_row,
  output logic [3:0]          tag_plane,
  output logic                tag_odd_first,
  output logic [6:0]          tag_words,
  output logic                tag_frame_odd,
  output logic                lone_write,
  output logic                lone_half,

  output logic [31:0]         frame_count,
  output logic [12:0]         row_count,
  output logic                pixel_tlast_error,
  output logic                pixel_frame_error,
  output logic                coef_frame_error
);

  localparam int GROUPS = LANES / 8;
  localparam logic [11:0] STEP = 12'(GROUPS);

  // Register clock domain copies
  logic [11:0]        groups_q;
  logic [12:0]        rows_q;
  logic               dither_q;
  logic               plane_rotate_q;
  logic               pair_rotate_q;
  logic               dither_static_q;
  logic               half_any;
  logic               half_choice;

  // Frame settings copy
  logic [11:0]        frame_groups;
  logic [12:0]        frame_rows;
  logic               frame_dither;
  logic               frame_plane_rotate;
  logic               frame_pair_rotate;
  logic               frame_dither_static;

  // Framing state
  logic               in_frame;
  logic               at_row_start;
  logic               filling;
  logic               rows_done;
  logic               final_row;
  logic [11:0]        position;
  logic               row_last;
  logic               row_half;
  logic [3:0]         count_mod10;
  logic [5:0]         frame_low;
  logic [3:0]         frame_mod10;

  // Decision
  logic               both_ready;
  logic               pixel_start;
  logic               coef_start;
  logic               pixel_start_any;
  logic               coef_start_any;
  logic [LANES/8-1:0] pixel_starts;
  logic [LANES/8-1:0] coef_starts;
  logic [1:0]         pixel_discard;
  logic [1:0]         coef_discard;
  logic               frame_start;
  logic               row_start;
  logic               lane_start;
  logic               advance;
  logic               fill;
  logic               frame_end;
  logic               lone;
  logic               pixel_frame_hit;
  logic               coef_frame_hit;
  logic               pixel_tlast_hit;
  logic               coef_tlast_hit;
  logic               split_check;
  logic               last_after;

  // Row start fields
  logic [12:0]        start_row;
  logic [5:0]         start_low;
  logic [3:0]         start_mod10;
  logic [6:0]         start_words;
  logic               start_dither;
  logic               start_plane_rotate;
  logic               start_pair_rotate;
  logic               start_dither_static;
  logic [5:0]         start_phase;

  // Lane-cycle pipeline to E1
  logic               valid_m1;
  logic               fill_m1;
  logic               row_start_m1;
  logic               row_end_m1;
  logic               half_m1;
  logic [2:0]         bayer_row_m1;
  logic [2:0]         bayer_col_m1;
  logic               dither_m1;
  logic               valid_e0;
  logic               fill_e0;
  logic               row_start_e0;
  logic               row_end_e0;
  logic               half_e0;
  logic [2:0]         bayer_row_e0;
  logic [2:0]         bayer_col_e0;
  logic               dither_e0;

  // Register the clock domain crossing levels
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      half_any <= 1'b0;
      half_choice <= 1'b0;
    end else begin
      run <= enable;
      half_any <= |half_free;
      half_choice <= ~half_free[0];
    end
  end

  always_ff @(posedge clk) begin
    groups_q <= row_groups;
    rows_q <= rows_per_frame;
    dither_q <= dither_enable;
    plane_rotate_q <= plane_rotate;
    pair_rotate_q <= pair_rotate;
    dither_static_q <= dither_static;
  end

  // Classify the heads
  assign both_ready = pixel_ready & coef_ready;
  assign pixel_starts = pixel_begin & pixel_user;
  assign coef_starts = coef_begin & coef_user;
  assign pixel_start = pixel_starts[0];
  assign coef_start = coef_starts[0];
  assign pixel_start_any = |pixel_starts;
  assign coef_start_any = |coef_starts;

  // Discard up to the first frame start after the head group
  always_comb begin
    pixel_discard = 2'(GROUPS);
    coef_discard = 2'(GROUPS);
    for (int i = GROUPS - 1; i >= 1; i--) begin
      if (pixel_starts[i]) begin
        pixel_discard = 2'(i);
      end
      if (coef_starts[i]) begin
        coef_discard = 2'(i);
      end
    end
  end

  // Decide the lane-cycle
  always_comb begin
    frame_start = 1'b0;
    row_start = 1'b0;
    advance = 1'b0;
    fill = 1'b0;
    frame_end = 1'b0;
    lone = 1'b0;
    pixel_frame_hit = 1'b0;
    coef_frame_hit = 1'b0;
    split_check = 1'b0;
    pixel_pop = '0;
    coef_pop = '0;
    if (run) begin
      if (!in_frame) begin
        if (pixel_ready && !pixel_start) begin
          pixel_pop = pixel_discard;
        end
        if (coef_ready && !coef_start) begin
          coef_pop = coef_discard;
        end
        frame_start = both_ready & pixel_start & coef_start & half_any;
      end else if (filling) begin
        fill = 1'b1;
      end else if (both_ready) begin
        if (at_row_start) begin
          if (rows_done && pixel_start && coef_start) begin
            frame_start = half_any;
          end else if (rows_done || pixel_start || coef_start) begin
            // End the frame here. An early start on both heads begins the next frame from out of
            // frame in the following cycle, since neither head has anything to discard.
            frame_end = 1'b1;
            pixel_frame_hit = pixel_start ^ rows_done;
            coef_frame_hit = pixel_start ^ coef_start;
            lone = row_count[0];
          end else begin
            row_start = half_any;
          end
        end else if (pixel_start_any || coef_start_any) begin
          // Fill from this lane-cycle to the row end, then leave the frame
          fill = 1'b1;
          split_check = 1'b1;
          pixel_frame_hit = pixel_start_any;
          coef_frame_hit = coef_start_any;
          lone = row_count[0];
        end else begin
          advance = 1'b1;
        end
      end
    end
    lane_start = frame_start | row_start;
    issue = lane_start | advance;
    if (issue) begin
      pixel_pop = 2'(GROUPS);
      coef_pop = 2'(GROUPS);
    end
  end

  // Check row ends on issued lane-cycles
  // The head of a row that a frame start cuts is filled, not issued, but the
  // tail of the beat split there has issued and is checked as well.
  assign pixel_tlast_hit = (issue & ((|pixel_last[GROUPS-2:0]) | (pixel_last[GROUPS-1] ^ (advance & row_last))))
                         | (split_check & (|pixel_last));
  assign coef_tlast_hit = (issue & ((|coef_last[GROUPS-2:0]) | (coef_last[GROUPS-1] ^ (advance & row_last))))
                        | (split_check & (|coef_last));

  // Look one lane-cycle ahead on the row
  assign last_after = (position + STEP + STEP == frame_groups);

  // Compare the row count with the frame's rows ahead of the row start
  // The compare is registered in every cycle. The row count and the frame's rows change only
  // when a row or a frame starts, at least a row's lane-cycles before the next row start uses
  // the compare, so it is always current there.
  always_ff @(posedge clk) begin
    final_row <= (row_count + 13'd1 == frame_rows);
  end

  final_row_current : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || reset_n_async !== 1'b1)
    row_start |-> final_row == (row_count + 13'd1 == frame_rows)
  ) else $error("final row compare is stale at a row start");

  // Pick the fields of a starting row
  assign start_row = frame_start ? 13'd0 : row_count;
  assign start_low = frame_start ? frame_count[5:0] : frame_low;
  assign start_mod10 = frame_start ? count_mod10 : frame_mod10;
  assign start_words = frame_start ? groups_q[11:5] : frame_groups[11:5];
  assign start_dither = frame_start ? dither_q : frame_dither;
  assign start_plane_rotate = frame_start ? plane_rotate_q : frame_plane_rotate;
  assign start_pair_rotate = frame_start ? pair_rotate_q : frame_pair_rotate;
  assign start_dither_static = frame_start ? dither_static_q : frame_dither_static;

  // Take the dither pattern of frame 0 in a static frame
  assign start_phase = start_dither_static ? 6'd0 : start_low;

  // Step the framing state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      at_row_start <= 1'b0;
      filling <= 1'b0;
      rows_done <= 1'b0;
      position <= '0;
      row_last <= 1'b0;
      row_half <= 1'b0;
      row_count <= '0;
      frame_count <= '0;
      count_mod10 <= '0;
    end else begin
      if (lane_start) begin
        in_frame <= 1'b1;
      end else if (frame_end || (fill && row_last)) begin
        in_frame <= 1'b0;
      end

      if (lane_start) begin
        at_row_start <= 1'b0;
      end else if (advance && row_last) begin
        at_row_start <= 1'b1;
      end

      if (fill) begin
        filling <= ~row_last;
      end

      if (lane_start) begin
        position <= STEP;
        row_last <= 1'b0;
        row_half <= half_choice;
      end else if (advance || fill) begin
        position <= row_last ? 12'd0 : position + STEP;
        row_last <= ~row_last & last_after;
      end

      if (frame_start) begin
        row_count <= 13'd1;
        rows_done <= 1'b0;
      end else if (row_start) begin
        row_count <= row_count + 13'd1;
        rows_done <= final_row;
      end

      if (frame_start) begin
        frame_count <= frame_count + 32'd1;
        count_mod10 <= (count_mod10 == 4'd9) ? 4'd0 : count_mod10 + 4'd1;
      end
    end
  end

  // Copy the settings when a frame starts
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_groups <= groups_q;
      frame_rows <= rows_q;
      frame_dither <= dither_q;
      frame_plane_rotate <= plane_rotate_q;
      frame_pair_rotate <= pair_rotate_q;
      frame_dither_static <= dither_static_q;
      frame_low <= frame_count[5:0];
      frame_mod10 <= count_mod10;
    end
  end

  // Write tags, lone marks and events
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write <= 1'b0;
      lone_write <= 1'b0;
      pixel_tlast_error <= 1'b0;
      pixel_frame_error <= 1'b0;
      coef_frame_error <= 1'b0;
    end else begin
      tag_write <= lane_start;
      lone_write <= lone;
      pixel_tlast_error <= pixel_tlast_hit;
      pixel_frame_error <= pixel_frame_hit;
      coef_frame_error <= coef_frame_hit | coef_tlast_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_half <= 1'b0;
      tag_row <= '0;
      tag_plane <= '0;
      tag_odd_first <= 1'b0;
      tag_words <= '0;
      tag_frame_odd <= 1'b0;
      lone_half <= 1'b0;
    end else begin
      if (lane_start) begin
        tag_half <= half_choice;
        tag_row <= start_row;
        tag_plane <= start_plane_rotate ? start_mod10 : 4'd0;
        tag_odd_first <= start_pair_rotate & start_low[0];
        tag_words <= start_words;
        tag_frame_odd <= start_low[0];
      end
      if (lone) begin
        lone_half <= row_half;
      end
    end
  end

  // Carry the lane-cycle to E1
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_m1 <= 1'b0;
      valid_e0 <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      valid_m1 <= issue | fill;
      valid_e0 <= valid_m1;
      e1_valid <= valid_e0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_m1 <= 1'b0;
      row_start_m1 <= 1'b0;
      row_end_m1 <= 1'b0;
      half_m1 <= 1'b0;
      bayer_row_m1 <= '0;
      bayer_col_m1 <= '0;
      dither_m1 <= 1'b0;
      fill_e0 <= 1'b0;
      row_start_e0 <= 1'b0;
      row_end_e0 <= 1'b0;
      half_e0 <= 1'b0;
      bayer_row_e0 <= '0;
      bayer_col_e0 <= '0;
      dither_e0 <= 1'b0;
      e1_fill <= 1'b0;
      e1_row_start <= 1'b0;
      e1_row_end <= 1'b0;
      e1_half <= 1'b0;
      e1_bayer_row <= '0;
      e1_bayer_col <= '0;
      e1_dither <= 1'b0;
    end else begin
      if (issue || fill) begin
        fill_m1 <= fill;
        row_start_m1 <= lane_start;
        row_end_m1 <= row_last & ~lane_start;
        half_m1 <= lane_start ? half_choice : row_half;
      end
      if (lane_start) begin
        bayer_row_m1 <= start_row[2:0] + start_phase[2:0];
        bayer_col_m1 <= start_phase[5:3];
        dither_m1 <= start_dither;
      end
      if (valid_m1) begin
        fill_e0 <= fill_m1;
        row_start_e0 <= row_start_m1;
        row_end_e0 <= row_end_m1;
        half_e0 <= half_m1;
        bayer_row_e0 <= bayer_row_m1;
        bayer_col_e0 <= bayer_col_m1;
        dither_e0 <= dither_m1;
      end
      if (valid_e0) begin
        e1_fill <= fill_e0;
        e1_row_start <= row_start_e0;
        e1_row_end <= row_end_e0;
        e1_half <= half_e0;
        e1_bayer_row <= bayer_row_e0;
        e1_bayer_col <= bayer_col_e0;
        e1_dither <= dither_e0;
      end
    end
  end

endmodule

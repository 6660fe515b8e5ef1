// Row scheduler

module sfs_scheduler #(
  parameter int                  LANES         = 24,
  parameter int                  PLANES        = 10,
  parameter int                  CHANNELS      = 3,
  parameter logic [2*PLANES-1:0] PLANE_CHANNEL = {2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0},
  parameter int                  FIFO_DEPTH    = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_n_async,
  input  logic                  scan_en,

  input  logic                  e7_valid,
  input  logic                  e7_row_start,
  input  logic                  e7_row_end,
  input  logic                  e7_half,

  input  logic                  tag_write,
  input  logic                  tag_half,
  input  logic [12:0]           tag_row,
  input  logic [3:0]            tag_plane,
  input  logic                  tag_odd_first,
  input  logic [6:0]            tag_words,
  input  logic                  tag_frame_odd,
  input  logic                  lone_write,
  input  logic                  lone_half,
  output logic [1:0]            half_free,

  output logic [PLANES-1:0]     read_enable,
  output logic [7:0]            read_address,
  output logic [PLANES-1:0]     read_load,
  input  logic [PLANES*256-1:0] read_data,

  output logic [255:0]          m_pln_tdata,
  output logic                  m_pln_tvalid,
  input  logic                  m_pln_tready,
  output logic                  m_pln_tlast,
  output logic [12:0]           m_pln_row,
  output logic [3:0]            m_pln_plane
);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FULL,
    HALF_SENDING
  } half_state_t;

  typedef struct packed {
    logic        last;
    logic        release_half;
    logic        half;
    logic [12:0] row;
    logic [3:0]  plane;
  } beat_info_t;

  localparam int INFO_BITS = $bits(beat_info_t);
  localparam int OUTSTANDING_BITS = $clog2(FIFO_DEPTH + 1);

  // Map planes to channels
  function automatic logic [PLANES-1:0] channel_planes(input int channel);
    logic [PLANES-1:0] planes;
    for (int p = 0; p < PLANES; p++) begin
      planes[p] = (int'(PLANE_CHANNEL[2*p +: 2]) == channel);
    end
    return planes;
  endfunction

  half_state_t                 half_state [2];
  half_state_t                 half_state_next [2];
  logic [12:0]                 half_row [2];
  logic [3:0]                  half_plane [2];
  logic                        pair_odd_first;
  logic [6:0]                  half_words [2];
  logic [1:0]                  half_frame_odd;
  logic [1:0]                  half_lone;

  logic                        row_end_valid;
  logic                        row_end_half;

  logic                        active;
  logic                        current_half;
  logic                        second_pending;
  logic [3:0]                  burst;
  logic [3:0]                  plane;
  logic [6:0]                  beat;
  logic                        beat_last;
  logic [6:0]                  next_words;
  logic [31:0]                 unused_start;
  logic                        write_next;
  logic                        write_cycle;

  logic                        request_valid;
  beat_info_t                  request_info;
  logic                        stage_a_valid;
  beat_info_t                  stage_a_info;
  logic [PLANES-1:0]           merge_select;
  logic                        stage_b_valid;
  beat_info_t                  stage_b_info;
  logic [CHANNELS-1:0]         channel_load;
  logic [CHANNELS-1:0]         channel_valid;
  logic [255:0]                channel_data [CHANNELS];
  logic [CHANNELS-1:0]         channel_clock;
  logic                        stage_c_valid;
  beat_info_t                  stage_c_info;
  logic [255:0]                merged_data;

  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        fifo_empty;
  logic                        fifo_pop;
  logic [255:0]                head_data;
  beat_info_t                  head_info;

  logic                        spare_valid;
  logic                        spare_select;
  logic [255:0]                spare_data;
  beat_info_t                  spare_info;
  logic                        spare_clock;
  logic                        out_valid;
  logic                        port_valid;
  beat_info_t                  out_info;
  logic [255:0]                out_data;
  logic                        output_clock;
  logic                        stall;
  logic                        pending;
  logic                        output_load;
  logic                        accept;
  logic                        release_valid;
  logic                        release_half;

  logic [1:0]                  full;
  logic [1:0]                  lone_ready;
  logic                        pair_ready;
  logic                        pair_first;
  logic                        start;
  logic                        start_half;
  logic                        start_pair;
  logic                        collision;
  logic                        request_open;
  logic                        issue;
  logic                        burst_last;
  logic [3:0]                  plane_step;
  logic [PLANES-1:0]           plane_select;

  // Report free halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = (half_state[h] == HALF_FREE);
    end
  end

  // Find a pair or a lone row
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      full[h] = (half_state[h] == HALF_FULL);
      lone_ready[h] = full[h] & half_lone[h];
    end
    pair_ready = full[0] & full[1] & ~half_lone[0] & ~half_lone[1]
               & (half_frame_odd[0] == half_frame_odd[1])
               & (half_row[0][12:1] == half_row[1][12:1])
               & (half_row[0][0] != half_row[1][0]);
    pair_first = (half_row[1][0] == pair_odd_first);
    start = ~active & (lone_ready[0] | lone_ready[1] | pair_ready);
    start_pair = ~lone_ready[0] & ~lone_ready[1];
    if (lone_ready[0]) begin
      start_half = 1'b0;
    end else if (lone_ready[1]) begin
      start_half = 1'b1;
    end else begin
      start_half = pair_first;
    end
  end

  // Predict the packer writes
  // Every packer writes in the same cycles, so a copy of their offset counter tells the
  // scheduler of a write without a path from the plane columns.
  sfs_packer_offset #(
    .LANES (LANES)
  ) u_write_offset (
    .clk        (clk),
    .reset      (reset),
    .lane_valid (e7_valid),
    .row_start  (e7_row_start),
    .start      (unused_start),
    .complete   (write_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= write_next;
    end
  end

  // Decide the next read
  // A packer write takes every macro in its cycle, so a colliding request stays and retries.
  always_comb begin
    collision = request_valid & write_cycle;
    request_open = ~request_valid | ~write_cycle;
    issue = active & request_open & (outstanding != OUTSTANDING_BITS'(FIFO_DEPTH));
    burst_last = (burst == 4'(PLANES - 1));
    next_words = (burst_last & second_pending) ? half_words[~current_half] : half_words[current_half];
    plane_step = (plane == 4'(PLANES - 1)) ? 4'd0 : plane + 4'd1;
    for (int p = 0; p < PLANES; p++) begin
      plane_select[p] = (plane == 4'(p));
    end
  end

  // Track the half states
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_state_next[h] = half_state[h];
      if (row_end_valid && row_end_half == 1'(h) && half_state[h] == HALF_FILLING) begin
        half_state_next[h] = HALF_FULL;
      end
      if (start && (start_half == 1'(h) || start_pair)) begin
        half_state_next[h] = HALF_SENDING;
      end
      if (release_valid && release_half == 1'(h)) begin
        half_state_next[h] = HALF_FREE;
      end
      if (tag_write && tag_half == 1'(h)) begin
        half_state_next[h] = HALF_FILLING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      half_lone <= '0;
      row_end_valid <= 1'b0;
      row_end_half <= 1'b0;
    end else begin
      half_state <= half_state_next;
      row_end_valid <= e7_valid & e7_row_end;
      row_end_half <= e7_half;
      for (int h = 0; h < 2; h++) begin
        if (tag_write && tag_half == 1'(h)) begin
          half_lone[h] <= lone_write & (lone_half == 1'(h));
        end else if (lone_write && lone_half == 1'(h)) begin
          half_lone[h] <= 1'b1;
        end
      end
    end
  end

  // Check the half handshake with the issue unit
  tag_into_free_half : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || reset_n_async !== 1'b1)
    tag_write |-> half_state[tag_half] == HALF_FREE
  ) else $error("tag written into a half that is not free");

  row_end_of_filling_half : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || reset_n_async !== 1'b1)
    row_end_valid |-> half_state[row_end_half] == HALF_FILLING
  ) else $error("row end for a half that is not filling");

  // Keep the tags
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < 2; h++) begin
        half_row[h] <= '0;
        half_plane[h] <= '0;
        half_words[h] <= '0;
      end
      pair_odd_first <= 1'b0;
      half_frame_odd <= '0;
    end else if (tag_write) begin
      half_row[tag_half] <= tag_row;
      half_plane[tag_half] <= tag_plane;
      half_words[tag_half] <= tag_words;
      pair_odd_first <= tag_odd_first;
      half_frame_odd[tag_half] <= tag_frame_odd;
    end
  end

  // Walk rows, bursts and beats
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      current_half <= 1'b0;
      second_pending <= 1'b0;
      burst <= '0;
      plane <= '0;
      beat <= '0;
      beat_last <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      current_half <= start_half;
      second_pending <= start_pair;
      burst <= '0;
      plane <= half_plane[start_half];
      beat <= '0;
      beat_last <= (half_words[start_half] == 7'd1);
    end else if (issue) begin
      if (!beat_last) begin
        beat <= beat + 7'd1;
        beat_last <= (beat + 7'd2 == half_words[current_half]);
      end else begin
        beat <= '0;
        beat_last <= (next_words == 7'd1);
        if (!burst_last) begin
          burst <= burst + 4'd1;
          plane <= plane_step;
        end else begin
          burst <= '0;
          if (second_pending) begin
            current_half <= ~current_half;
            second_pending <= 1'b0;
            plane <= half_plane[~current_half];
          end else begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Load the read request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_enable <= '0;
      read_address <= '0;
      request_info <= '0;
    end else if (request_open) begin
      request_valid <= issue;
      read_enable <= issue ? plane_select : '0;
      if (issue) begin
        read_address <= {current_half, beat};
        request_info.last <= beat_last;
        request_info.release_half <= beat_last & burst_last;
        request_info.half <= current_half;
        request_info.row <= half_row[current_half];
        request_info.plane <= plane;
      end
    end
  end

  // Follow each read to the merge
  always_ff @(posedge clk) begin
    if (reset) begin
      read_load <= '0;
      stage_a_valid <= 1'b0;
      merge_select <= '0;
      stage_b_valid <= 1'b0;
      channel_load <= '0;
      channel_valid <= '0;
      stage_c_valid <= 1'b0;
    end else begin
      read_load <= read_enable & ~{PLANES{write_cycle}};
      stage_a_valid <= request_valid & ~collision;
      merge_select <= read_load;
      stage_b_valid <= stage_a_valid;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_load[c] <= |(read_load & channel_planes(c));
      end
      channel_valid <= channel_load;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_info <= request_info;
    stage_b_info <= stage_a_info;
    stage_c_info <= stage_b_info;
  end

  // Merge the planes of each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam logic [PLANES-1:0] MEMBERS = channel_planes(c);

    logic [255:0] channel_merge;
    logic [255:0] channel_register;

    always_comb begin
      channel_merge = '0;
      for (int p = 0; p < PLANES; p++) begin
        if (MEMBERS[p]) begin
          channel_merge = channel_merge | (read_data[256*p +: 256] & {256{merge_select[p]}});
        end
      end
    end

    sfs_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (channel_load[c] | reset),
      .test_enable (scan_en),
      .clk_gated   (channel_clock[c])
    );

    always_ff @(posedge channel_clock[c]) begin
      channel_register <= channel_merge;
    end

    assign channel_data[c] = channel_register;
  end

  // Merge the channels
  always_comb begin
    merged_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      merged_data = merged_data | (channel_data[c] & {256{channel_valid[c]}});
    end
  end

  // Queue beats for the sink
  sfs_output_fifo #(
    .WIDTH (256 + INFO_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (stage_c_valid),
    .push_data ({merged_data, stage_c_info}),
    .pop       (fifo_pop),
    .head      ({head_data, head_info}),
    .empty     (fifo_empty)
  );

  // Pop into the output stage while its spare register is empty
  assign fifo_pop = ~fifo_empty & ~spare_valid;

  // Count reads not yet handed to the output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (issue && !fifo_pop) begin
      outstanding <= outstanding + 1'b1;
    end else if (fifo_pop && !issue) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // Drive the plane-write port
  // The output register and a spare register form a skid buffer, so the sink's ready only
  // enables the output stage and never reaches the FIFO or the credit count. The port's valid
  // and the data select take their own copies of the valid bits, so the reset gate sits at the
  // pin and the copies beside the ready input have few loads. The copies must not be merged in
  // synthesis.
  assign accept = out_valid & reset_n_async & m_pln_tready;
  assign stall = out_valid & ~accept;
  assign pending = spare_valid | ~fifo_empty;
  assign output_load = pending & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_select <= 1'b0;
    end else begin
      out_valid <= pending | stall;
      port_valid <= pending | stall;
      spare_valid <= pending & stall;
      spare_select <= pending & stall;
    end
  end

  sfs_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (fifo_pop | reset),
    .test_enable (scan_en),
    .clk_gated   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= head_data;
    spare_info <= head_info;
  end

  sfs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_data <= '0;
      out_info <= '0;
    end else if (spare_select) begin
      out_data <= spare_data;
      out_info <= spare_info;
    end else begin
      out_data <= head_data;
      out_info <= head_info;
    end
  end

  // Gate the port with the reset
  // The output register can still load in the two edges before the synchronous reset
  // arrives, so data and sideband take the same reset gate as the valid and read zero
  // from the moment the reset pin falls.
  assign m_pln_tvalid = port_valid & reset_n_async;
  assign m_pln_tdata = out_data & {256{reset_n_async}};
  assign m_pln_tlast = out_info.last & reset_n_async;
  assign m_pln_row = out_info.row & {13{reset_n_async}};
  assign m_pln_plane = out_info.plane & {4{reset_n_async}};

  // Check the port is quiet as the reset releases
  // The constraints give the path from the reset release to the port gates two cycles,
  // which holds only while everything behind the gates stays zero for two edges.
  plane_port_quiet_at_release : assert property (
    @(posedge clk) ($rose(reset_n_async) || $past($rose(reset_n_async))) |->
      (!port_valid && out_data == '0 && out_info == '0)
  ) else $error("plane-write port changed within two edges of the reset release");

  // Free a half after its last beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_half <= 1'b0;
    end else begin
      release_valid <= accept & out_info.release_half;
      release_half <= out_info.half;
    end
  end

endmodule

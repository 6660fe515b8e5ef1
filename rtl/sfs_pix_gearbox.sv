// Pixel gearbox

module sfs_pix_gearbox #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_n_async,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic [511:0]         s_pix_tdata,
  input  logic                 s_pix_tvalid,
  output logic                 s_pix_tready,
  input  logic                 s_pix_tuser,
  input  logic                 s_pix_tlast,

  output logic                 head_ready,
  output logic [LANES/8-1:0]   head_begin,
  output logic [LANES/8-1:0]   head_user,
  output logic [LANES/8-1:0]   head_last,
  input  logic [1:0]           pop_count,
  input  logic                 issue,

  output logic [LANES*16-1:0]  e1_code
);

  localparam int GROUPS = LANES / 8;
  localparam int SLOTS = 3;

  logic                tready_q;
  logic                accept;
  logic                port_clock;
  logic [511:0]        port_data;
  logic                port_user;
  logic                port_last;
  logic                port_valid;
  logic                port_valid_next;
  logic                port_move;
  logic                take_q;
  logic                take_next;

  logic [SLOTS-1:0]    slot_clock;
  logic [511:0]        slot_data [SLOTS];
  logic [SLOTS-1:0]    slot_user;
  logic [SLOTS-1:0]    slot_last;
  logic [SLOTS-1:0]    slot_user_in;
  logic [SLOTS-1:0]    slot_last_in;
  logic [1:0]          user_next;
  logic [1:0]          last_next;
  logic [LANES/8-1:0]  begin_next;
  logic [LANES/8-1:0]  head_user_next;
  logic [LANES/8-1:0]  head_last_next;
  logic [SLOTS-1:0]    slot_load;
  logic [SLOTS-1:0]    slot_from_port;
  logic [SLOTS-1:0]    from_port_next;
  logic [1:0]          slot_count;
  logic [1:0]          count_kept;
  logic [1:0]          count_next;
  logic [1:0]          offset;
  logic [3:0]          offset_select;
  logic [2:0]          offset_sum;
  logic                shift;
  logic [3:0]          groups_next;

  logic [127:0]        window [8];
  logic [LANES*16-1:0] head_code;
  logic [LANES*16-1:0] code_capture;
  logic [LANES*16-1:0] code_delay;
  logic                capture_valid;
  logic                delay_valid;

  // Accept into the port register
  assign s_pix_tready = tready_q & reset_n_async;
  assign accept = s_pix_tvalid & s_pix_tready;
  assign port_move = port_valid & take_q;

  // Open the port gate whenever the port is ready
  // The register is free at every edge after a ready cycle, so it may also load
  // a beat that is not valid, which port_valid then leaves unused. The valid
  // pin arrives late in the cycle, and the gate's clock leads the registers'.
  sfs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (tready_q | reset),
    .test_enable (scan_en),
    .clk_gated   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= s_pix_tdata;
    port_user <= s_pix_tuser;
    port_last <= s_pix_tlast;
  end

  // Pop groups and shift slots
  assign offset_sum = {1'b0, offset} + {1'b0, pop_count};
  assign shift = offset_sum[2];
  assign count_kept = slot_count - {1'b0, shift};
  assign count_next = count_kept + {1'b0, port_move};
  assign groups_next = {count_next, 2'b00} - {2'b00, offset_sum[1:0]};

  // A slot takes its neighbour whenever the neighbour holds a beat, and the port beat otherwise.
  // The choice is registered with the count, so that the wide data muxes hang on a flop.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      from_port_next[i] = (i + 1 >= int'(count_next));
      slot_load[i] = (shift && !slot_from_port[i]) || (port_move && count_kept == 2'(i));
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    sfs_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[i] | reset),
      .test_enable (scan_en),
      .clk_gated   (slot_clock[i])
    );

    logic [511:0] data;
    logic         user;
    logic         last;
    logic [511:0] data_in;

    if (i == SLOTS - 1) begin : g_last
      assign data_in = port_data;
      assign slot_user_in[i] = port_user;
      assign slot_last_in[i] = port_last;
    end else begin : g_inner
      assign data_in = slot_from_port[i] ? port_data : slot_data[i+1];
      assign slot_user_in[i] = slot_from_port[i] ? port_user : slot_user[i+1];
      assign slot_last_in[i] = slot_from_port[i] ? port_last : slot_last[i+1];
    end

    always_ff @(posedge slot_clock[i]) begin
      data <= data_in;
      if (reset) begin
        user <= 1'b0;
        last <= 1'b0;
      end else begin
        user <= slot_user_in[i];
        last <= slot_last_in[i];
      end
    end

    assign slot_data[i] = data;
    assign slot_user[i] = user;
    assign slot_last[i] = last;
  end

  // Update occupancy and ready
  assign port_valid_next = accept | (port_valid & ~port_move);
  assign take_next = (count_next < 2'(SLOTS));

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      take_q <= 1'b0;
      tready_q <= 1'b0;
      slot_count <= '0;
      slot_from_port <= '1;
      offset <= '0;
      offset_select <= 4'b0001;
      head_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      take_q <= take_next;
      tready_q <= enable & (~port_valid_next | take_next);
      slot_count <= count_next;
      slot_from_port <= from_port_next;
      offset <= offset_sum[1:0];
      offset_select <= 4'b0001 << offset_sum[1:0];
      head_ready <= (groups_next >= 4'(GROUPS));
    end
  end

  // Form the two-beat window
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < 4; g++) begin
        window[4*s+g] = slot_data[s][128*g +: 128];
      end
    end
  end

  // Select codes by a one-hot copy of the offset, which saves the decode on this wide mux.
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      head_code[128*i +: 128] = '0;
      for (int k = 0; k < 4; k++) begin
        head_code[128*i +: 128] |= window[i + k] & {128{offset_select[k]}};
      end
    end
  end

  // Flag the head groups one cycle ahead, so that the issue decision starts at flops
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      user_next[s] = slot_load[s] ? slot_user_in[s] : slot_user[s];
      last_next[s] = slot_load[s] ? slot_last_in[s] : slot_last[s];
    end
    for (int i = 0; i < GROUPS; i++) begin
      logic [2:0] position;
      position = {1'b0, offset_sum[1:0]} + 3'(i);
      begin_next[i] = (position[1:0] == 2'd0);
      head_user_next[i] = position[2] ? user_next[1] : user_next[0];
      head_last_next[i] = (position[1:0] == 2'd3) && (position[2] ? last_next[1] : last_next[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_begin <= '0;
      head_user <= '0;
      head_last <= '0;
    end else begin
      head_begin <= begin_next;
      head_user <= head_user_next;
      head_last <= head_last_next;
    end
  end

  // Delay codes to meet their words at E2
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      delay_valid <= 1'b0;
    end else begin
      capture_valid <= issue;
      delay_valid <= capture_valid;
    end
  end

  // Capture the head every cycle, so that the issue decision does not fan out to these enables.
  always_ff @(posedge clk) begin
    code_capture <= head_code;
    if (capture_valid) begin
      code_delay <= code_capture;
    end
    if (delay_valid) begin
      e1_code <= code_delay;
    end
  end

endmodule

// Coefficient FIFO

module sfs_coef_fifo #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_n_async,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic [511:0]         s_coef_tdata,
  input  logic                 s_coef_tvalid,
  output logic                 s_coef_tready,
  input  logic                 s_coef_tuser,
  input  logic                 s_coef_tlast,

  output logic                 head_ready,
  output logic [LANES/8-1:0]   head_begin,
  output logic [LANES/8-1:0]   head_user,
  output logic [LANES/8-1:0]   head_last,
  input  logic [1:0]           pop_count,
  input  logic                 issue,

  output logic [LANES*16-1:0]  e1_word
);

  localparam int GROUPS = LANES / 8;
  localparam int BANKS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [10:0] CAPACITY = 11'd1024;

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

  logic [1:0]          stage_clock;
  logic [511:0]        stage_data [2];
  logic [3:0]          stage_pending [2];
  logic [3:0]          pending_next [2];
  logic [8:0]          in_beat;
  logic [8:0]          in_beat_next;

  logic [8:0]          read_beat;
  logic [8:0]          read_beat_plus;
  logic [8:0]          read_beat_next;
  logic [8:0]          read_beat_plus_next;
  logic [1:0]          read_offset;
  logic [2:0]          offset_sum;
  logic                carry;
  logic [10:0]         available;
  logic [10:0]         available_next;
  logic [10:0]         available_moved;
  logic [3:0]          ready_by_pop;

  logic [8:0]          done_beat [BANKS];
  logic [8:0]          bank_lead [BANKS];
  logic [1:0]          bank_index [BANKS];
  logic [8:0]          bank_beat [BANKS];
  logic [BANKS-1:0]    involved;
  logic [BANKS-1:0]    staged;
  logic [BANKS-1:0]    read_bank;
  logic [BANKS-1:0]    load_bypass;
  logic [BANKS-1:0]    consume;
  logic [BANKS-1:0]    write_bank;
  logic [BANKS-1:0]    advance;

  logic [BANKS-1:0]    bank_enable_q;
  logic [BANKS-1:0]    bank_write_q;
  logic [BANKS-1:0]    bank_read_q;
  logic [BANKS-1:0]    write_slot_q;
  logic [BANKS-1:0]    bypass_load_q;
  logic [BANKS-1:0]    bypass_slot_q;
  logic [7:0]          bank_address_q [BANKS];
  logic [127:0]        bank_write_data [BANKS];
  logic [127:0]        bank_read_data [BANKS];

  logic [1:0]          rotate_m1;
  logic [1:0]          rotate_e0;
  logic                read_e0;
  logic [BANKS-1:0]    from_bank_e0;
  logic [127:0]        bypass_data [BANKS];
  logic [127:0]        source_data [BANKS];

  logic                coef_read_bank;
  logic                coef_read_bypass;

  logic [8:0]          queue_beat [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_user;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [4:0]          queue_count;
  logic [4:0]          queue_kept;
  logic [4:0]          queue_count_next;
  logic                queue_pop;
  logic                queue_push;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_from_port;
  logic [1:0]          first_head_by_carry;
  logic [1:0]          first_next_by_carry;
  logic [1:0]          second_next_by_carry;
  logic                first_at_head;
  logic [1:0]          queue_user_in;
  logic [1:0]          queue_last_in;
  logic [1:0]          entry_user_next;
  logic [1:0]          entry_last_next;
  logic                first_head_next;
  logic                first_next_next;
  logic                second_next_next;
  logic                head_beat_user;
  logic                head_beat_last;
  logic                next_beat_user;
  logic                next_beat_last;
  logic [LANES/8-1:0]  begin_next;
  logic [LANES/8-1:0]  head_user_next;
  logic [LANES/8-1:0]  head_last_next;

  // Accept into the port register
  assign s_coef_tready = tready_q & reset_n_async;
  assign accept = s_coef_tvalid & s_coef_tready;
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
    port_data <= s_coef_tdata;
    port_user <= s_coef_tuser;
    port_last <= s_coef_tlast;
  end

  // Stage beats by beat parity
  for (genvar s = 0; s < 2; s++) begin : g_stage
    sfs_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((port_move & (in_beat[0] == 1'(s))) | reset),
      .test_enable (scan_en),
      .clk_gated   (stage_clock[s])
    );

    logic [511:0] data;

    always_ff @(posedge stage_clock[s]) begin
      data <= port_data;
    end

    assign stage_data[s] = data;
  end

  // Place each group of the head lane-cycle
  assign offset_sum = {1'b0, read_offset} + {1'b0, pop_count};
  assign carry = offset_sum[2];

  // A bank's next unread group is still staged while the bank has taken no beat beyond it. A bank
  // that this lane-cycle leaves idle writes its oldest staged quarter at once, because only these
  // early writes drain the two staging beats fast enough when the DMA runs in step.
  always_comb begin
    for (int q = 0; q < BANKS; q++) begin
      bank_index[q] = 2'(q) - read_offset;
      involved[q] = ({1'b0, bank_index[q]} < {1'b0, pop_count});
      bank_beat[q] = (2'(q) < read_offset) ? read_beat_plus : read_beat;
      staged[q] = (bank_lead[q] == 9'd0);
      read_bank[q] = issue & involved[q] & ~staged[q];
      load_bypass[q] = issue & involved[q] & staged[q];
      consume[q] = involved[q] & staged[q];
      write_bank[q] = stage_pending[done_beat[q][0]][q] & ~read_bank[q] & ~consume[q];
      advance[q] = consume[q] | write_bank[q];
    end
  end

  // Clear quarters taken by a bank or by the bypass
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < BANKS; q++) begin
        pending_next[s][q] = (stage_pending[s][q] & ~(advance[q] & (done_beat[q][0] == 1'(s))))
                           | (port_move & (in_beat[0] == 1'(s)));
      end
    end
  end

  // Update pointers and occupancy
  assign in_beat_next = in_beat + {8'd0, port_move};
  assign read_beat_next = carry ? read_beat_plus : read_beat;
  assign read_beat_plus_next = read_beat_plus + {8'd0, carry};
  assign available_moved = available + {8'd0, port_move, 2'b00};
  assign available_next = available_moved - {9'd0, pop_count};
  assign port_valid_next = accept | (port_valid & ~port_move);

  // Ignore this cycle's pops in the room checks, so that they do not wait for the decision.
  assign take_next = ~(|pending_next[in_beat_next[0]])
                   & (available_moved <= CAPACITY - 11'd4)
                   & (queue_count + {4'd0, queue_push} < 5'(QUEUE_DEPTH));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ready_by_pop[p] = (available_moved >= 11'(GROUPS + p));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      take_q <= 1'b0;
      tready_q <= 1'b0;
      stage_pending[0] <= '0;
      stage_pending[1] <= '0;
      in_beat <= '0;
      read_beat <= '0;
      read_beat_plus <= 9'd1;
      read_offset <= '0;
      available <= '0;
      head_ready <= 1'b0;
      for (int q = 0; q < BANKS; q++) begin
        done_beat[q] <= '0;
        bank_lead[q] <= '0;
      end
    end else begin
      port_valid <= port_valid_next;
      take_q <= take_next;
      tready_q <= enable & (~port_valid_next | take_next);
      stage_pending[0] <= pending_next[0];
      stage_pending[1] <= pending_next[1];
      in_beat <= in_beat_next;
      read_beat <= read_beat_next;
      read_beat_plus <= read_beat_plus_next;
      read_offset <= offset_sum[1:0];
      available <= available_next;
      head_ready <= ready_by_pop[pop_count];
      for (int q = 0; q < BANKS; q++) begin
        done_beat[q] <= done_beat[q] + {8'd0, advance[q]};
        if (advance[q] && !involved[q]) begin
          bank_lead[q] <= bank_lead[q] + 9'd1;
        end else if (!advance[q] && involved[q]) begin
          bank_lead[q] <= bank_lead[q] - 9'd1;
        end
      end
    end
  end

  // Register bank controls one cycle ahead of the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
      bank_read_q <= '0;
      bypass_load_q <= '0;
    end else begin
      bank_enable_q <= read_bank | write_bank;
      bank_write_q <= write_bank;
      bank_read_q <= read_bank;
      bypass_load_q <= load_bypass;
    end
  end

  always_ff @(posedge clk) begin
    rotate_m1 <= read_offset;
    for (int q = 0; q < BANKS; q++) begin
      bank_address_q[q] <= read_bank[q] ? bank_beat[q][7:0] : done_beat[q][7:0];
      write_slot_q[q] <= done_beat[q][0];
      bypass_slot_q[q] <= bank_beat[q][0];
    end
  end

  assign coef_read_bank = |bank_read_q;
  assign coef_read_bypass = |bypass_load_q;

  // Bank macros
  for (genvar q = 0; q < BANKS; q++) begin : g_bank
    assign bank_write_data[q] = stage_data[write_slot_q[q]][128*q +: 128];

    sfs_sram_256x128 u_sram (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable_q[q]),
      .write_enable (bank_write_q[q]),
      .address      (bank_address_q[q]),
      .write_data   (bank_write_data[q]),
      .read_data    (bank_read_data[q])
    );
  end

  // Load the bypass register at E0
  always_ff @(posedge clk) begin
    if (reset) begin
      read_e0 <= 1'b0;
    end else begin
      read_e0 <= coef_read_bank | coef_read_bypass;
    end
  end

  always_ff @(posedge clk) begin
    rotate_e0 <= rotate_m1;
    from_bank_e0 <= bank_read_q;
    for (int q = 0; q < BANKS; q++) begin
      if (bypass_load_q[q]) begin
        bypass_data[q] <= stage_data[bypass_slot_q[q]][128*q +: 128];
      end
    end
  end

  // Rotate banks into lane order at E1
  always_comb begin
    for (int q = 0; q < BANKS; q++) begin
      source_data[q] = from_bank_e0[q] ? bank_read_data[q] : bypass_data[q];
    end
  end

  always_ff @(posedge clk) begin
    if (read_e0) begin
      for (int i = 0; i < GROUPS; i++) begin
        e1_word[128*i +: 128] <= source_data[rotate_e0 + 2'(i)];
      end
    end
  end

  // Keep the framing of flagged beats
  assign queue_pop = carry & first_at_head;
  assign queue_push = port_move & (port_user | port_last);
  assign queue_kept = queue_count - {4'd0, queue_pop};
  assign queue_count_next = queue_kept + {4'd0, queue_push};

  // An entry takes its neighbour whenever the neighbour is valid, and the port beat otherwise.
  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_from_port[k] = (k + 1 >= int'(queue_count));
      queue_load[k] = (queue_pop && !queue_from_port[k]) || (queue_push && queue_kept == 5'(k));
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic [8:0] beat_in;
    logic       user_in;
    logic       last_in;

    if (k == QUEUE_DEPTH - 1) begin : g_last
      assign beat_in = in_beat;
      assign user_in = port_user;
      assign last_in = port_last;
    end else begin : g_inner
      assign beat_in = queue_from_port[k] ? in_beat : queue_beat[k+1];
      assign user_in = queue_from_port[k] ? port_user : queue_user[k+1];
      assign last_in = queue_from_port[k] ? port_last : queue_last[k+1];
    end

    if (k < 2) begin : g_head
      assign queue_user_in[k] = user_in;
      assign queue_last_in[k] = last_in;
    end

    always_ff @(posedge clk) begin
      if (queue_load[k]) begin
        queue_beat[k] <= beat_in;
        queue_user[k] <= user_in;
        queue_last[k] <= last_in;
      end
    end
  end

  // Compare the first two entries with the head beats one cycle ahead, for either carry
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic       pop;
      logic [4:0] kept;
      logic [8:0] first;
      logic [8:0] second;
      logic [8:0] head;
      logic [8:0] next;
      pop = (c == 1) && first_at_head;
      kept = queue_count - {4'd0, pop};
      first = (pop && queue_count > 5'd1) ? queue_beat[1] : (kept == 5'd0) ? in_beat : queue_beat[0];
      second = (pop && queue_count > 5'd2) ? queue_beat[2] : (kept == 5'd1) ? in_beat : queue_beat[1];
      head = (c == 1) ? read_beat_plus : read_beat;
      next = (c == 1) ? read_beat_plus + 9'd1 : read_beat_plus;
      first_head_by_carry[c] = ((kept != 5'd0) || queue_push) && (first == head);
      first_next_by_carry[c] = ((kept != 5'd0) || queue_push) && (first == next);
      second_next_by_carry[c] = ((kept > 5'd1) || (kept == 5'd1 && queue_push)) && (second == next);
    end
  end

  assign first_head_next = first_head_by_carry[carry];
  assign first_next_next = first_next_by_carry[carry];
  assign second_next_next = second_next_by_carry[carry];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      first_at_head <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      first_at_head <= first_head_next;
    end
  end

  // Flag the head lane-cycle one cycle ahead, so that the issue decision starts at flops
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_user_next[k] = queue_load[k] ? queue_user_in[k] : queue_user[k];
      entry_last_next[k] = queue_load[k] ? queue_last_in[k] : queue_last[k];
    end
    head_beat_user = first_head_next & entry_user_next[0];
    head_beat_last = first_head_next & entry_last_next[0];
    next_beat_user = (first_next_next & entry_user_next[0]) | (second_next_next & entry_user_next[1]);
    next_beat_last = (first_next_next & entry_last_next[0]) | (second_next_next & entry_last_next[1]);
    for (int i = 0; i < GROUPS; i++) begin
      logic [2:0] position;
      position = {1'b0, offset_sum[1:0]} + 3'(i);
      begin_next[i] = (position[1:0] == 2'd0);
      head_user_next[i] = position[2] ? next_beat_user : head_beat_user;
      head_last_next[i] = (position[1:0] == 2'd3) && (position[2] ? next_beat_last : head_beat_last);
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

endmodule

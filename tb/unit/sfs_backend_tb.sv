// Backend unit testbench

module sfs_backend_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 24;
  localparam int PLANES = 10;
  localparam int ISSUE_TO_E6 = 6;
  localparam longint WATCHDOG = 40000;

  // A reset pin held low for its minimum of four cycles keeps reset high for four edges
  // before reset_n_async rises, so the plane-write port is zero when its gates open.
  localparam int RESET_CYCLES = 4;

  localparam int SINK_RANDOM = 0;
  localparam int SINK_ALWAYS = 1;
  localparam int SINK_HALF = 2;

  typedef struct {
    int frame;
    int row;
    int length;
    int start_plane;
    bit odd_first;
    bit lone;
    int base;
    int half;
  } row_t;

  logic                 clk;
  logic                 reset = 1'b1;
  logic                 reset_n_async = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 e6_valid = 1'b0;
  logic                 e6_row_start = 1'b0;
  logic                 e6_row_end = 1'b0;
  logic                 e6_half = 1'b0;
  logic [LANES*10-1:0]  e6_code = '0;
  logic                 tag_write = 1'b0;
  logic                 tag_half = 1'b0;
  logic [12:0]          tag_row = '0;
  logic [3:0]           tag_plane = '0;
  logic                 tag_odd_first = 1'b0;
  logic [6:0]           tag_words = '0;
  logic                 tag_frame_odd = 1'b0;
  logic                 lone_write = 1'b0;
  logic                 lone_half = 1'b0;
  logic [1:0]           half_free;
  logic [255:0]         m_pln_tdata;
  logic                 m_pln_tvalid;
  logic                 m_pln_tready = 1'b0;
  logic                 m_pln_tlast;
  logic [12:0]          m_pln_row;
  logic [3:0]           m_pln_plane;

  sfs_backend #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .reset_n_async (reset_n_async),
    .scan_en       (scan_en),
    .e6_valid      (e6_valid),
    .e6_row_start  (e6_row_start),
    .e6_row_end    (e6_row_end),
    .e6_half       (e6_half),
    .e6_code       (e6_code),
    .tag_write     (tag_write),
    .tag_half      (tag_half),
    .tag_row       (tag_row),
    .tag_plane     (tag_plane),
    .tag_odd_first (tag_odd_first),
    .tag_words     (tag_words),
    .tag_frame_odd (tag_frame_odd),
    .lone_write    (lone_write),
    .lone_half     (lone_half),
    .half_free     (half_free),
    .m_pln_tdata   (m_pln_tdata),
    .m_pln_tvalid  (m_pln_tvalid),
    .m_pln_tready  (m_pln_tready),
    .m_pln_tlast   (m_pln_tlast),
    .m_pln_row     (m_pln_row),
    .m_pln_plane   (m_pln_plane)
  );

  always begin
    clk = 1'b0;
    #0.5;
    clk = 1'b1;
    #0.5;
  end

  // Test plan state
  row_t       rows [$];
  logic [9:0] codes [$];
  int         send_order [$];
  int         frame_count;
  int         errors;
  longint     cycle;

  // Issue model state
  int     next_row;
  bit     in_row;
  int     issue_row;
  int     lane_cycle;
  bit     lone_pending;
  bit     lone_target;
  longint lone_due;
  bit     busy [2];
  int     release_wait [2];
  int     sink_mode;
  int     bubble_percent;
  bit     issue_stopped;

  logic                pipe_valid [ISSUE_TO_E6];
  logic                pipe_row_start [ISSUE_TO_E6];
  logic                pipe_row_end [ISSUE_TO_E6];
  logic                pipe_half [ISSUE_TO_E6];
  logic [LANES*10-1:0] pipe_code [ISSUE_TO_E6];

  // Coverage counts
  int     lone_rows_sent;
  int     odd_first_pairs_sent;
  int     rotated_rows_sent;
  int     lone_marks_filling;
  int     lone_marks_full;
  int     stalled_cycles;
  int     longest_rows_sent;
  bit     row_end_seen [2];

  // Checker state
  int           send_index;
  int           send_plane;
  int           send_beat;
  longint       last_progress;
  longint       row_done_cycle [$];
  longint       row_span [$];
  longint       row_first_cycle;
  logic [255:0] previous_data;
  logic         previous_valid;
  logic         previous_ready;
  logic         previous_last;
  logic [12:0]  previous_row;
  logic [3:0]   previous_plane;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Plan frames of rows with random codes
  function automatic void plan_frames(int frames, bit long_rows, int rows_per_frame);
    for (int fi = 0; fi < frames; fi++) begin
      int  f;
      int  length;
      int  count;
      bit  plane_rotate;
      bit  pair_rotate;
      int  start_plane;
      bit  odd_first;
      int  first;

      f = frame_count;
      frame_count++;
      if (long_rows) begin
        length = 23040;
      end else if ($urandom_range(0, 11) == 0) begin
        length = 32256;
      end else begin
        length = 768 * (1 + $urandom_range(0, 3));
      end
      count = (rows_per_frame > 0) ? rows_per_frame : 1 + $urandom_range(0, 5);
      plane_rotate = long_rows ? 1'b1 : 1'($urandom_range(0, 3) != 0);
      pair_rotate = long_rows ? 1'b1 : 1'($urandom_range(0, 3) != 0);
      start_plane = plane_rotate ? f % PLANES : 0;
      odd_first = pair_rotate & f[0];
      first = rows.size();

      for (int r = 0; r < count; r++) begin
        row_t entry;
        entry.frame = f;
        entry.row = r;
        entry.length = length;
        entry.start_plane = start_plane;
        entry.odd_first = odd_first;
        entry.lone = (count % 2 == 1) && (r == count - 1);
        entry.base = codes.size();
        entry.half = -1;
        rows.push_back(entry);
        for (int i = 0; i < length; i++) begin
          codes.push_back(10'($urandom_range(0, 1023)));
        end
      end

      for (int r = 0; r + 1 < count; r += 2) begin
        if (odd_first) begin
          send_order.push_back(first + r + 1);
          send_order.push_back(first + r);
        end else begin
          send_order.push_back(first + r);
          send_order.push_back(first + r + 1);
        end
      end
      if (count % 2 == 1) begin
        send_order.push_back(first + count - 1);
      end
    end
  endfunction

  // Forget all traffic
  function automatic void clear_plan();
    rows.delete();
    codes.delete();
    send_order.delete();
    row_done_cycle.delete();
    row_span.delete();
    next_row = 0;
    in_row = 1'b0;
    lone_pending = 1'b0;
    busy[0] = 1'b0;
    busy[1] = 1'b0;
    release_wait[0] = 0;
    release_wait[1] = 0;
    send_index = 0;
    send_plane = 0;
    send_beat = 0;
    issue_stopped = 1'b0;
    for (int s = 0; s < ISSUE_TO_E6; s++) begin
      pipe_valid[s] = 1'b0;
      pipe_row_start[s] = 1'b0;
      pipe_row_end[s] = 1'b0;
      pipe_half[s] = 1'b0;
      pipe_code[s] = '0;
    end
  endfunction

  // Build the expected beat at the send cursor
  function automatic logic [255:0] expected_data(row_t entry, logic [3:0] plane, int beat);
    logic [255:0] data;
    for (int i = 0; i < 256; i++) begin
      data[i] = codes[entry.base + 256 * beat + i][plane];
    end
    return data;
  endfunction

  // Check the plane-write port and the half status
  function automatic void check_outputs();
    if (!reset_n_async && m_pln_tvalid) begin
      fail("m_pln_tvalid high while reset_n_async is low");
    end

    if ($isunknown({m_pln_tvalid, m_pln_tlast, m_pln_row, m_pln_plane, half_free})) begin
      fail("unknown control output");
    end

    if (previous_valid && !previous_ready) begin
      stalled_cycles++;
      if (!m_pln_tvalid) begin
        fail("m_pln_tvalid dropped before the beat was accepted");
      end
      if (m_pln_tdata !== previous_data || m_pln_tlast !== previous_last
          || m_pln_row !== previous_row || m_pln_plane !== previous_plane) begin
        fail("beat changed while stalled");
      end
    end

    if (!m_pln_tvalid) begin
      if (m_pln_tdata !== previous_data || m_pln_tlast !== previous_last
          || m_pln_row !== previous_row || m_pln_plane !== previous_plane) begin
        fail("plane-write outputs changed outside a valid beat");
      end
    end

    if (!reset && (half_free[0] !== !busy[0] || half_free[1] !== !busy[1])) begin
      fail($sformatf("half_free %b, expected %b", half_free, {!busy[1], !busy[0]}));
    end
  endfunction

  // Take one beat from the sink side
  function automatic void sink_step();
    case (sink_mode)
      SINK_ALWAYS: m_pln_tready = 1'b1;
      SINK_HALF: m_pln_tready = cycle[0];
      default: m_pln_tready = 1'($urandom_range(0, 99) < 60);
    endcase

    if (m_pln_tvalid && m_pln_tready) begin
      row_t         entry;
      int           plane;
      int           words;
      logic [255:0] data;

      last_progress = cycle;
      if (send_plane == 0 && send_beat == 0) begin
        row_first_cycle = cycle;
      end
      if (send_index >= send_order.size()) begin
        fail("beat after the last expected beat");
        return;
      end

      entry = rows[send_order[send_index]];
      words = entry.length / 256;
      plane = (entry.start_plane + send_plane) % PLANES;
      data = expected_data(entry, 4'(plane), send_beat);

      if (m_pln_tdata !== data) begin
        fail($sformatf("data of frame %0d row %0d plane %0d beat %0d", entry.frame, entry.row, plane, send_beat));
      end
      if (m_pln_row !== 13'(entry.row)) begin
        fail($sformatf("m_pln_row %0d, expected %0d (frame %0d)", m_pln_row, entry.row, entry.frame));
      end
      if (m_pln_plane !== 4'(plane)) begin
        fail($sformatf("m_pln_plane %0d, expected %0d (frame %0d row %0d)", m_pln_plane, plane, entry.frame, entry.row));
      end
      if (m_pln_tlast !== (send_beat == words - 1)) begin
        fail($sformatf("m_pln_tlast %b at beat %0d of %0d", m_pln_tlast, send_beat, words));
      end

      send_beat++;
      if (send_beat == words) begin
        send_beat = 0;
        send_plane++;
        if (send_plane == PLANES) begin
          send_plane = 0;
          release_wait[entry.half] = 2;
          if (entry.lone) begin
            lone_rows_sent++;
          end
          if (entry.start_plane != 0) begin
            rotated_rows_sent++;
          end
          if (entry.length == 32256) begin
            longest_rows_sent++;
          end
          if (entry.odd_first && entry.row % 2 == 1 && !entry.lone) begin
            odd_first_pairs_sent++;
          end
          row_done_cycle.push_back(cycle);
          row_span.push_back(cycle - row_first_cycle + 1);
          send_index++;
        end
      end
    end
  endfunction

  // Issue lane-cycles, tags and lone marks
  function automatic void issue_step();
    logic                valid;
    logic                row_start;
    logic                row_end;
    logic                half;
    logic [LANES*10-1:0] code;

    e6_valid = pipe_valid[ISSUE_TO_E6-1];
    e6_row_start = pipe_row_start[ISSUE_TO_E6-1];
    e6_row_end = pipe_row_end[ISSUE_TO_E6-1];
    e6_half = pipe_half[ISSUE_TO_E6-1];
    e6_code = pipe_code[ISSUE_TO_E6-1];
    if (e6_valid && e6_row_end) begin
      row_end_seen[e6_half] = 1'b1;
    end
    for (int s = ISSUE_TO_E6 - 1; s > 0; s--) begin
      pipe_valid[s] = pipe_valid[s-1];
      pipe_row_start[s] = pipe_row_start[s-1];
      pipe_row_end[s] = pipe_row_end[s-1];
      pipe_half[s] = pipe_half[s-1];
      pipe_code[s] = pipe_code[s-1];
    end

    tag_write = 1'b0;
    lone_write = 1'b0;
    valid = 1'b0;
    row_start = 1'b0;
    row_end = 1'b0;
    half = 1'b0;
    code = '0;

    if (lone_pending && cycle >= lone_due) begin
      if (row_end_seen[lone_target]) begin
        lone_marks_full++;
      end else begin
        lone_marks_filling++;
      end
      lone_write = 1'b1;
      lone_half = lone_target;
      lone_pending = 1'b0;
    end

    if (!issue_stopped && !in_row && !lone_pending && next_row < rows.size()
        && (!busy[0] || !busy[1])) begin
      row_t entry;
      entry = rows[next_row];
      half = busy[0] ? 1'b1 : 1'b0;
      rows[next_row].half = int'(half);
      busy[half] = 1'b1;
      row_end_seen[half] = 1'b0;
      tag_write = 1'b1;
      tag_half = half;
      tag_row = 13'(entry.row);
      tag_plane = 4'(entry.start_plane);
      tag_odd_first = entry.odd_first;
      tag_words = 7'(entry.length / 256);
      tag_frame_odd = 1'(entry.frame % 2);
      in_row = 1'b1;
      issue_row = next_row;
      lane_cycle = 0;
      next_row++;
      if (entry.lone) begin
        lone_pending = 1'b1;
        lone_target = half;
        lone_due = cycle + 1 + longint'($urandom_range(0, entry.length / LANES + 40));
      end
    end

    if (!issue_stopped && in_row && (lane_cycle == 0 || $urandom_range(0, 99) >= bubble_percent)) begin
      row_t entry;
      int   lane_cycles;
      entry = rows[issue_row];
      lane_cycles = entry.length / LANES;
      valid = 1'b1;
      row_start = (lane_cycle == 0);
      row_end = (lane_cycle == lane_cycles - 1);
      half = 1'(entry.half);
      for (int l = 0; l < LANES; l++) begin
        code[10*l +: 10] = codes[entry.base + LANES * lane_cycle + l];
      end
      lane_cycle++;
      if (lane_cycle == lane_cycles) begin
        in_row = 1'b0;
      end
    end

    pipe_valid[0] = valid;
    pipe_row_start[0] = row_start;
    pipe_row_end[0] = row_end;
    pipe_half[0] = half;
    pipe_code[0] = code;
  endfunction

  // Remember the port for the hold check
  function automatic void keep_outputs();
    previous_valid = m_pln_tvalid;
    previous_ready = m_pln_tready;
    previous_data = m_pln_tdata;
    previous_last = m_pln_tlast;
    previous_row = m_pln_row;
    previous_plane = m_pln_plane;
  endfunction

  // Free a half one cycle after the edge that takes its last beat
  function automatic void release_step();
    for (int h = 0; h < 2; h++) begin
      if (release_wait[h] > 0) begin
        release_wait[h]--;
        if (release_wait[h] == 0) begin
          busy[h] = 1'b0;
        end
      end
    end
  endfunction

  // Step one cycle at the falling edge
  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    sink_step();
    issue_step();
    release_step();
    keep_outputs();
  endtask

  // Run a core reset of the given length
  task automatic core_reset(int length);
    @(negedge clk);
    cycle++;
    reset_n_async = 1'b0;
    issue_stopped = 1'b1;
    tag_write = 1'b0;
    lone_write = 1'b0;
    e6_valid = 1'b0;
    m_pln_tready = 1'b0;
    #0.1;
    if (m_pln_tvalid) begin
      fail("m_pln_tvalid high right after reset_n_async fell");
    end
    repeat (2) begin
      @(negedge clk);
      cycle++;
      if (m_pln_tvalid) begin
        fail("m_pln_tvalid high while reset_n_async is low");
      end
    end
    reset = 1'b1;
    repeat (length) begin
      @(negedge clk);
      cycle++;
      if (m_pln_tvalid) begin
        fail("m_pln_tvalid high in reset");
      end
    end
    reset_n_async = 1'b1;
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end
    reset = 1'b0;
    @(negedge clk);
    cycle++;
    clear_plan();
    if (m_pln_tvalid !== 1'b0 || m_pln_tdata !== '0 || m_pln_tlast !== 1'b0
        || m_pln_row !== '0 || m_pln_plane !== '0) begin
      fail("plane-write outputs not zero after reset");
    end
    if (half_free !== 2'b11) begin
      fail($sformatf("half_free %b after reset", half_free));
    end
    keep_outputs();
    last_progress = cycle;
  endtask

  // Run planned traffic to the end, or to a reset
  task automatic run_traffic(string name, longint stop_after);
    longint start;
    int     reported;
    start = cycle;
    reported = 0;
    last_progress = cycle;
    $display("[%0d] %s: %0d rows to send, %0d beats planned so far", cycle, name,
             send_order.size() - send_index, total_beats());
    while (send_index < send_order.size() || next_row < rows.size() || in_row) begin
      step();
      if (send_index >= reported + 8) begin
        reported = send_index;
        $display("[%0d] %s: %0d of %0d rows sent", cycle, name, send_index, send_order.size());
      end
      if (stop_after > 0 && cycle - start >= stop_after) begin
        $display("[%0d] %s: stopped with %0d of %0d rows sent", cycle, name, send_index, send_order.size());
        return;
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("%s: no beat for %0d cycles (%0d of %0d rows sent, half_free %b)",
                       name, WATCHDOG, send_index, send_order.size(), half_free));
        $fatal(1, "deadlock");
      end
    end
    repeat (20) begin
      step();
    end
    if (half_free !== 2'b11 || m_pln_tvalid !== 1'b0) begin
      fail($sformatf("%s: not idle at the end (half_free %b)", name, half_free));
    end
    $display("[%0d] %s: done, %0d rows sent in %0d cycles", cycle, name, send_index, cycle - start);
  endtask

  function automatic int total_beats();
    int beats;
    beats = 0;
    foreach (rows[i]) begin
      beats += PLANES * rows[i].length / 256;
    end
    return beats;
  endfunction

  // Print the steady-state cycles per pair
  function automatic void report_pairs(string name);
    int     pairs;
    longint sum;
    longint shortest;
    longint longest;
    pairs = row_done_cycle.size() / 2;
    sum = 0;
    shortest = row_span[0];
    longest = row_span[0];
    foreach (row_span[i]) begin
      shortest = (row_span[i] < shortest) ? row_span[i] : shortest;
      longest = (row_span[i] > longest) ? row_span[i] : longest;
    end
    $display("%s: first to last beat of a row took %0d to %0d cycles", name, shortest, longest);
    for (int k = 1; k < pairs; k++) begin
      longint period;
      period = row_done_cycle[2*k+1] - row_done_cycle[2*k-1];
      $display("%s: pair %0d took %0d cycles", name, k, period);
      if (k < pairs - 1) begin
        sum += period;
      end
    end
    if (pairs >= 3) begin
      $display("FIGURE %s %0d", name, sum / (longint'(pairs) - 2));
    end
  endfunction

  initial begin
    int reset_cycle;
    errors = 0;
    cycle = 0;
    frame_count = 0;
    lone_rows_sent = 0;
    odd_first_pairs_sent = 0;
    rotated_rows_sent = 0;
    lone_marks_filling = 0;
    lone_marks_full = 0;
    stalled_cycles = 0;
    longest_rows_sent = 0;
    clear_plan();
    keep_outputs();
    core_reset(RESET_CYCLES);

    $display("[%0d] phase random: short rows, random sink, bubbles, lone rows", cycle);
    sink_mode = SINK_RANDOM;
    bubble_percent = 20;
    plan_frames(24, 1'b0, 0);
    run_traffic("random", 0);

    $display("[%0d] phase reset: core reset in mid-traffic", cycle);
    plan_frames(6, 1'b0, 0);
    reset_cycle = 1500 + $urandom_range(0, 1500);
    run_traffic("before reset", longint'(reset_cycle));
    core_reset(RESET_CYCLES);
    frame_count = 0;
    plan_frames(12, 1'b0, 0);
    run_traffic("after reset", 0);

    $display("[%0d] phase stall: short rows, one-in-two sink, no bubbles", cycle);
    sink_mode = SINK_HALF;
    bubble_percent = 0;
    plan_frames(10, 1'b0, 0);
    run_traffic("stall", 0);

    $display("[%0d] phase ready: 23,040-subpixel rows, sink always ready", cycle);
    core_reset(RESET_CYCLES);
    sink_mode = SINK_ALWAYS;
    bubble_percent = 0;
    plan_frames(1, 1'b1, 10);
    run_traffic("ready", 0);
    report_pairs("pair_cycles_ready");

    $display("[%0d] phase half: 23,040-subpixel rows, one-in-two sink", cycle);
    core_reset(RESET_CYCLES);
    sink_mode = SINK_HALF;
    plan_frames(1, 1'b1, 10);
    run_traffic("half", 0);
    report_pairs("pair_cycles_half");

    $display("coverage: %0d lone rows sent (%0d marked while filling, %0d after), %0d odd-first pairs, %0d rotated rows, %0d rows of 32,256, %0d stalled cycles",
             lone_rows_sent, lone_marks_filling, lone_marks_full, odd_first_pairs_sent, rotated_rows_sent,
             longest_rows_sent, stalled_cycles);
    if (lone_rows_sent == 0 || lone_marks_filling == 0 || lone_marks_full == 0 || odd_first_pairs_sent == 0
        || rotated_rows_sent == 0 || longest_rows_sent == 0 || stalled_cycles == 0) begin
      fail("a planned case was not reached");
    end
    if (errors == 0) begin
      $display("sfs_backend_tb: PASS after %0d cycles", cycle);
    end else begin
      $display("sfs_backend_tb: FAIL, %0d errors", errors);
      $error("sfs_backend_tb failed");
    end
    $finish;
  end

endmodule

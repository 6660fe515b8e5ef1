// Shungite-SFS top-level testbench

module sfs_tb;
  import sfs_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] FRAME_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] ROW_COUNT_ADDRESS = 12'h014;

  // Sink patterns
  localparam int SINK_READY = 0;
  localparam int SINK_HALF = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_STALL = 3;

  // Ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic [511:0] s_pix_tdata;
  logic s_pix_tvalid;
  logic s_pix_tready;
  logic s_pix_tuser;
  logic s_pix_tlast;
  logic [511:0] s_coef_tdata;
  logic s_coef_tvalid;
  logic s_coef_tready;
  logic s_coef_tuser;
  logic s_coef_tlast;
  logic [255:0] m_pln_tdata;
  logic m_pln_tvalid;
  logic m_pln_tready;
  logic m_pln_tlast;
  logic [12:0] m_pln_row;
  logic [3:0] m_pln_plane;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sfs dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .s_coef_tdata(s_coef_tdata),
    .s_coef_tvalid(s_coef_tvalid),
    .s_coef_tready(s_coef_tready),
    .s_coef_tuser(s_coef_tuser),
    .s_coef_tlast(s_coef_tlast),
    .m_pln_tdata(m_pln_tdata),
    .m_pln_tvalid(m_pln_tvalid),
    .m_pln_tready(m_pln_tready),
    .m_pln_tlast(m_pln_tlast),
    .m_pln_row(m_pln_row),
    .m_pln_plane(m_pln_plane),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int seed;
  int failures;
  int failure_limit;
  bit armed;
  bit finishing;
  longint core_edge;
  longint reg_edge;
  real period_ns;
  realtime core_period;
  realtime core_high;
  realtime core_low;
  longint unsigned random_state;

  // Reference model, and the candidates while a FRAME copy is undecided
  sfs_model model;
  sfs_model candidates[$];
  string candidate_names[$];

  // Status expectation: bits that must be set, bits that may be set, events not yet settled
  bit [3:0] status_must;
  bit [3:0] status_may;
  bit [3:0] status_pending;

  // Register mirror
  logic [31:0] ctrl_mirror;
  logic [31:0] frame_mirror;

  // Pixel source
  logic [511:0] pixel_data_queue[$];
  bit pixel_user_queue[$];
  bit pixel_last_queue[$];
  int pixel_valid_percent;
  int pixel_starts_allowed;
  bit pixel_pause;
  longint pixel_accepted;
  longint pixel_presented;
  longint pixel_stop_at;

  // Coefficient source
  logic [511:0] coef_data_queue[$];
  bit coef_user_queue[$];
  bit coef_last_queue[$];
  int coef_valid_percent;
  int coef_starts_allowed;
  int coef_lead;
  bit coef_pause;
  longint coef_accepted;
  longint coef_presented;
  longint coef_stop_at;

  // Plane-write sink and monitor
  int sink_mode;
  int sink_percent;
  logic [255:0] held_data;
  logic [12:0] held_row;
  logic [3:0] held_plane;
  logic held_last;
  bit beat_waiting;
  longint beats_checked;
  longint row_done_edge[$];
  longint last_activity_edge;

  // Register-interface drive, copied to the pins on axi_drive
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_rready;
  event axi_drive;

  // Reset state
  bit core_in_reset;
  int core_reset_edges;
  bit reg_in_reset;
  int reg_edges_out_of_reset;
  longint address_reads;
  longint responses_read;
  longint address_writes;
  longint data_writes;
  longint responses_written;
  bit address_pending;
  bit data_pending;
  int reg_reset_epoch;
  bit resets_active;
  int core_reset_epoch;
  bit inputs_stopped;
  int axi_tickets;
  int axi_serving;
  bit reset_caller_holds_axi;
  int enable_writes;
  bit background_stop;
  bit random_resets_on;
  longint trial_edges[$];
  int write_update_delay;
  bit trial_bits[$];
  longint reads_done;
  longint writes_done;

  // Plane-write beats kept for comparing frames, by frame, row, plane and beat
  bit capture_on;
  logic [255:0] captured_beats[string];
  int captured_first_plane[string];
  string captured_order[$];

  // Bench procedures
  class sfs_bench;

    // Random numbers of the bench's own, the same in every simulator
    function automatic int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function automatic int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function automatic bit chance(int percent);
      return percent >= 100 || random_below(100) < percent;
    endfunction

    function automatic void reseed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'h0000_0001_0000_01B3);
      if (random_state == 0) begin
        random_state = 1;
      end
      void'(random32());
      void'(random32());
    endfunction

    // Report
    function automatic void note(string message);
      $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
    endfunction

    function automatic void fail(string message);
      failures++;
      $display("BENCH FAIL [%9.3f us, core cycle %0d] %s", $realtime / 1000.0, core_edge, message);
    endfunction

    // Pick a calibration word or code with weight on the corners
    function automatic int random_code();
      case (random_below(16))
        0: return 0;
        1: return 16'hFFFF;
        2: return random_below(256);
        3: return 16'hFF00 + random_below(256);
        default: return int'(random32() & 32'hFFFF);
      endcase
    endfunction

    function automatic int random_word();
      int gain;
      int offset;
      case (random_below(8))
        0: gain = 0;
        1: gain = 1023;
        2: gain = 512;
        default: gain = random_below(1024);
      endcase
      case (random_below(8))
        0: offset = 6'h20;
        1: offset = 6'h1F;
        2: offset = 0;
        default: offset = random_below(64);
      endcase
      return (gain << 6) | offset;
    endfunction

    function automatic logic [511:0] random_pixel_beat();
      logic [511:0] beat;
      for (int k = 0; k < 32; k++) begin
        beat[16 * k +: 16] = 16'(random_code());
      end
      return beat;
    endfunction

    function automatic logic [511:0] random_coef_beat();
      logic [511:0] beat;
      for (int k = 0; k < 32; k++) begin
        beat[16 * k +: 16] = 16'(random_word());
      end
      return beat;
    endfunction

    // Model access
    function automatic void collect_events();
      bit [3:0] events;
      events = '0;
      if (candidates.size() > 0) begin
        foreach (candidates[i]) begin
          events |= candidates[i].take_events();
        end
      end else begin
        events = model.take_events();
      end
      status_pending |= events;
      status_may |= events;
    endfunction

    function automatic void accept_pixel(logic [511:0] data, logic user, logic last);
      if (candidates.size() > 0) begin
        foreach (candidates[i]) begin
          candidates[i].push_pixel(data, user, last);
        end
      end else begin
        model.push_pixel(data, user, last);
      end
      collect_events();
    endfunction

    function automatic void accept_coef(logic [511:0] data, logic user, logic last);
      if (candidates.size() > 0) begin
        foreach (candidates[i]) begin
          candidates[i].push_coef(data, user, last);
        end
      end else begin
        model.push_coef(data, user, last);
      end
      collect_events();
    endfunction

    function automatic void set_model_frame(logic [31:0] value);
      model.frame_register = value;
      foreach (candidates[i]) begin
        candidates[i].frame_register = value;
      end

      // A frame that has not started by this write can only copy this value
      if (candidates.size() > 0 && candidates[0].override_pending) begin
        model = candidates[0];
        model.override_pending = 0;
        candidates.delete();
        candidate_names.delete();
        note("FRAME copy decided: the frame had not started when FRAME was written again");
      end
    endfunction

    // The model in force, or the first candidate while a FRAME copy is open
    function automatic sfs_model reference_model();
      return candidates.size() > 0 ? candidates[0] : model;
    endfunction

    function automatic int beats_expected();
      int most;
      if (candidates.size() == 0) begin
        return model.beats_pending();
      end
      most = 0;
      foreach (candidates[i]) begin
        if (candidates[i].beats_pending() > most) begin
          most = candidates[i].beats_pending();
        end
      end
      return most;
    endfunction

    // Open a choice between FRAME copies; beats from now on go to every candidate
    function automatic void open_candidates(logic [31:0] values[$], string names[$]);
      candidates.delete();
      candidate_names.delete();
      foreach (values[i]) begin
        candidates.push_back(model.clone());
        candidates[i].override_pending = 1;
        candidates[i].frame_override = values[i];
        candidate_names.push_back(names[i]);
      end
    endfunction

    // Compare one plane-write beat with a model
    function automatic string beat_problem(sfs_model reference);
      logic [255:0] data;
      logic [12:0] row;
      logic [3:0] plane;
      logic last;
      string where;
      if (!reference.expected_beat(data, row, plane, last)) begin
        return $sformatf("unexpected beat (row %0d plane %0d tlast %0d), none expected", m_pln_row, m_pln_plane,
                         m_pln_tlast);
      end
      where = $sformatf("beat %0d (row %0d of frame %0d, plane step %0d, beat %0d of %0d)", reference.beats_sent,
                        reference.send_queue[0].row, reference.send_queue[0].frame, reference.send_step,
                        reference.send_beat, reference.send_queue[0].beats_per_plane());
      if (m_pln_row !== row) begin
        return $sformatf("%s: m_pln_row %0d, expected %0d", where, m_pln_row, row);
      end
      if (m_pln_plane !== plane) begin
        return $sformatf("%s: m_pln_plane %0d, expected %0d", where, m_pln_plane, plane);
      end
      if (m_pln_tlast !== last) begin
        return $sformatf("%s: m_pln_tlast %0d, expected %0d", where, m_pln_tlast, last);
      end
      if (m_pln_tdata !== data) begin
        for (int j = 0; j < 256; j++) begin
          if (m_pln_tdata[j] !== data[j]) begin
            return $sformatf("%s: m_pln_tdata differs first at column %0d (bit %0d, expected %0d); seen %h expected %h",
                             where, 256 * reference.send_beat + j, m_pln_tdata[j], data[j], m_pln_tdata, data);
          end
        end
      end
      return "";
    endfunction

    function automatic void row_sent();
      row_done_edge.push_back(core_edge);
      if (model.rows_sent % 8 == 0 || row_done_edge.size() <= 2) begin
        note($sformatf("%0d rows sent, %0d beats checked", model.rows_sent, beats_checked));
      end
    endfunction

    // Keep a beat under the frame that the model sends, with the row, plane and position seen at the port
    function automatic void capture_beat(sfs_model reference);
      string row_key;
      if (!capture_on || reference.send_queue.size() == 0) begin
        return;
      end
      row_key = $sformatf("%0d/%0d", reference.send_queue[0].frame, m_pln_row);
      if (reference.send_step == 0 && reference.send_beat == 0) begin
        captured_first_plane[row_key] = int'(m_pln_plane);
        captured_order.push_back(row_key);
      end
      captured_beats[$sformatf("%s/%0d/%0d", row_key, m_pln_plane, reference.send_beat)] = m_pln_tdata;
    endfunction

    function automatic void check_plane_beat();
      string problem;
      string first_problem;
      sfs_model survivors[$];
      string survivor_names[$];
      beats_checked++;
      if (candidates.size() == 0) begin
        problem = beat_problem(model);
        if (problem != "") begin
          fail(problem);
        end
        capture_beat(model);
        if (model.send_queue.size() > 0 && model.next_beat()) begin
          row_sent();
        end
        return;
      end
      first_problem = "";
      foreach (candidates[i]) begin
        problem = beat_problem(candidates[i]);
        if (problem == "") begin
          survivors.push_back(candidates[i]);
          survivor_names.push_back(candidate_names[i]);
        end else if (first_problem == "") begin
          first_problem = $sformatf("%s copy: %s", candidate_names[i], problem);
        end
      end
      if (survivors.size() == 0) begin
        fail($sformatf("no FRAME copy explains the beat; %s", first_problem));
        model = candidates[0];
        candidates.delete();
        candidate_names.delete();
        return;
      end
      foreach (survivors[i]) begin
        void'(survivors[i].next_beat());
      end
      candidates = survivors;
      candidate_names = survivor_names;
      if (candidates.size() == 1) begin
        note($sformatf("FRAME copy resolved to the %s value", candidate_names[0]));
        model = candidates[0];
        candidates.delete();
        candidate_names.delete();
      end
    endfunction

    // Outputs that must fall as soon as a reset pin falls
    function automatic void check_outputs_in_reset(bit core, bit regs, string when);
      if (core && (s_pix_tready !== 0 || s_coef_tready !== 0 || m_pln_tvalid !== 0)) begin
        fail($sformatf("core handshake outputs not low %s (s_pix_tready %b s_coef_tready %b m_pln_tvalid %b)", when,
                       s_pix_tready, s_coef_tready, m_pln_tvalid));
      end
      if (regs && (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0 || s_axil_bvalid !== 0
                   || s_axil_rvalid !== 0 || s_axil_rdata !== '0)) begin
        fail($sformatf("register outputs not low %s (awready %b wready %b arready %b bvalid %b rvalid %b rdata %h)",
                       when, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                       s_axil_rdata));
      end
    endfunction

    function automatic void core_reset_fell();
      core_in_reset = 1;
      core_reset_edges = 0;
      core_reset_epoch++;
      beat_waiting = 0;
      if (candidates.size() > 0) begin
        model = candidates[0];
        candidates.delete();
        candidate_names.delete();
      end
      model.core_reset();
      status_pending = '0;
    endfunction

    function automatic void reg_reset_fell();
      reg_in_reset = 1;
      reg_reset_epoch++;
      ctrl_mirror = '0;
      frame_mirror = FRAME_RESET;

      // Events still on their way may be lost or may set after the reset
      status_must = '0;
      status_may = status_pending;
      status_pending = '0;
    endfunction

    // Keep the register mirror in step with a completed write
    function automatic void mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      logic [31:0] merged;
      for (int b = 0; b < 4; b++) begin
        mask[8 * b +: 8] = strobe[b] ? 8'hFF : 8'h00;
      end
      case ({address[11:2], 2'b00})
        CTRL_ADDRESS: begin
          ctrl_mirror = ((ctrl_mirror & ~mask) | (data & mask)) & 32'h1;
        end
        FRAME_ADDRESS: begin
          merged = frame_merge(frame_mirror, data, strobe);
          if (frame_legal(merged)) begin
            frame_mirror = merged;
            set_model_frame(merged);
          end else begin
            status_must[SETTING_ERROR] = 1;
          end
        end
        STATUS_ADDRESS: begin
          status_must &= ~(data[3:0] & mask[3:0]);
          status_may = (status_may & ~(data[3:0] & mask[3:0])) | status_pending;
        end
        default: begin
        end
      endcase
    endfunction

    // Queue beats on the sources
    function automatic void queue_pixel(logic [511:0] data, bit user, bit last);
      pixel_data_queue.push_back(data);
      pixel_user_queue.push_back(user);
      pixel_last_queue.push_back(last);
    endfunction

    function automatic void queue_coef(logic [511:0] data, bit user, bit last);
      coef_data_queue.push_back(data);
      coef_user_queue.push_back(user);
      coef_last_queue.push_back(last);
    endfunction

    // Queue whole rows; the first beat starts a frame when asked
    function automatic void queue_rows(bit on_pixel, bit on_coef, int row_length, int rows, bit frame_start);
      int beats;
      beats = row_length / 32;
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < beats; b++) begin
          if (on_pixel) begin
            queue_pixel(random_pixel_beat(), frame_start && r == 0 && b == 0, b == beats - 1);
          end
          if (on_coef) begin
            queue_coef(random_coef_beat(), frame_start && r == 0 && b == 0, b == beats - 1);
          end
        end
      end
    endfunction

    // Queue loose beats, the first one a frame start when asked, without tlast
    function automatic void queue_beats(bit on_pixel, bit on_coef, int count, bit frame_start);
      for (int b = 0; b < count; b++) begin
        if (on_pixel) begin
          queue_pixel(random_pixel_beat(), frame_start && b == 0, 0);
        end
        if (on_coef) begin
          queue_coef(random_coef_beat(), frame_start && b == 0, 0);
        end
      end
    endfunction

    function automatic void queue_frame(int row_length, int rows);
      queue_rows(1, 1, row_length, rows, 1);
    endfunction

    function automatic void set_sources(int pixel_percent, int coef_percent, int lead);
      pixel_valid_percent = pixel_percent;
      coef_valid_percent = coef_percent;
      coef_lead = lead;
    endfunction

    function automatic void set_sink(int mode, int percent = 100);
      sink_mode = mode;
      sink_percent = percent;
    endfunction

    function automatic bit sources_empty();
      return pixel_data_queue.size() == 0 && coef_data_queue.size() == 0 && s_pix_tvalid !== 1 && s_coef_tvalid !== 1;
    endfunction

    function automatic void flush_sources();
      pixel_data_queue.delete();
      pixel_user_queue.delete();
      pixel_last_queue.delete();
      coef_data_queue.delete();
      coef_user_queue.delete();
      coef_last_queue.delete();
    endfunction

    function automatic logic [31:0] random_settings();
      return frame_value(768 * random_range(1, 4), 2 * random_range(1, 3), random_below(2), random_below(2),
                         random_below(2));
    endfunction

    // The events the bench meant a case to raise, against the model
    function automatic void expect_case(bit [3:0] intended, string where);
      if (status_must != intended) begin
        fail($sformatf("scenario %s: the model raised %b, the case was meant to raise %b", where, status_must,
                       intended));
      end
    endfunction


    // Waits
    task automatic core_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    task automatic reg_cycles(int count);
      repeat (count) @(posedge clk_reg);
    endtask

    // Handshake outputs stay low for five edges of their own clock after the pin rises
    task automatic check_release(bit core, bit regs);
      for (int edge_count = 1; edge_count <= 5; edge_count++) begin
        if (core) begin
          @(posedge clk_core);
          if (s_pix_tready !== 0 || s_coef_tready !== 0 || m_pln_tvalid !== 0) begin
            fail($sformatf("a core handshake output is high at core edge %0d after rst_core_n rose", edge_count));
          end
        end else begin
          @(posedge clk_reg);
          if (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0 || s_axil_bvalid !== 0
              || s_axil_rvalid !== 0) begin
            fail($sformatf("a register handshake output is high at register edge %0d after rst_reg_n rose",
                           edge_count));
          end
        end
      end
    endtask

    // Drop the chosen reset pins together between edges and release each after its own length
    task automatic apply_resets(bit core, bit regs, int core_length, int reg_length, int core_offset, real phase,
                                int first_access);

      // Let one reset sequence finish before another starts
      while (resets_active) begin
        @(posedge clk_core);
      end
      resets_active = 1;
      if (regs) begin
        @(posedge clk_reg);
      end else begin
        @(posedge clk_core);
      end
      repeat (core_offset) @(posedge clk_core);
      #(phase * core_period);

      // A beat offered in this cycle is the last one the outputs must hold
      if (core && m_pln_tvalid === 1) begin
        held_data = m_pln_tdata;
        held_row = m_pln_row;
        held_plane = m_pln_plane;
        held_last = m_pln_tlast;
      end
      if (core) begin
        rst_core_n = 0;
        core_reset_fell();
      end
      if (regs) begin
        rst_reg_n = 0;
        reg_reset_fell();
      end
      #0.001;
      check_outputs_in_reset(core, regs, "just after the reset pin fell");
      fork
        begin
          if (core) begin
            #(core_length * core_period - 0.001);
            if (s_pix_tready !== 0 || s_coef_tready !== 0 || m_pln_tvalid !== 0 || m_pln_tdata !== '0
                || m_pln_row !== '0 || m_pln_plane !== '0 || m_pln_tlast !== 0) begin
              fail("plane-write outputs are not zero at the end of a core reset");
            end
            held_data = '0;
            held_row = '0;
            held_plane = '0;
            held_last = 0;
            rst_core_n = 1;
            core_in_reset = 0;
            check_release(1, 0);
          end
        end
        begin
          if (regs) begin
            #(reg_length * 2 * core_period - 0.001);
            rst_reg_n = 1;
            reg_in_reset = 0;
            status_may |= status_pending;
            status_pending = '0;
            fork
              stop_inputs_later();
            join_none
            fork
              check_release(0, 1);
              first_register_access(first_access);
            join
          end
        end
      join
      resets_active = 0;
    endtask

    // The enable is clear once the register reset has reached the core
    task automatic stop_inputs_later();
      int writes;
      writes = enable_writes;
      core_cycles(3);
      #0.05;
      if (enable_writes == writes) begin
        inputs_stopped = 1;
      end
    endtask

    // Offer a register access in the first cycle after the register reset ends
    task automatic first_register_access(int kind);
      logic [31:0] data;
      bit done;
      longint ar_edge;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      if (kind == 0) begin
        return;
      end
      if (!reset_caller_holds_axi) begin
        axi_acquire();
      end
      if (kind == 1) begin
        axi_read_raw(ID_ADDRESS, 0, done, data, ar_edge);
        if (done && data !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after a register reset gives %h", data));
        end
      end else begin
        axi_write_raw(FRAME_ADDRESS, model.frame_register, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
        if (done) begin
          mirror_write(FRAME_ADDRESS, model.frame_register, 4'hF);
        end
      end
      if (!reset_caller_holds_axi) begin
        axi_release();
      end
    endtask

    // AXI4-Lite master
    // Take turns in arrival order, so that a polling loop cannot starve another user
    task automatic axi_acquire();
      int ticket;
      ticket = axi_tickets;
      axi_tickets++;
      while (axi_serving != ticket) begin
        @(posedge clk_reg);
      end
    endtask

    task automatic axi_release();
      axi_serving++;
    endtask

    // Present AW and W, each after its own delay; report the edges of the handshakes
    task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay, output bit done,
                                 output longint aw_edge, output longint w_edge, output longint b_edge);
      int epoch;
      bit aw_done;
      bit w_done;

      // A write that may set the enable lets the input ports run again
      if ({address[11:2], 2'b00} == CTRL_ADDRESS && data[0] && strobe[0]) begin
        inputs_stopped = 0;
        enable_writes++;
      end
      epoch = reg_reset_epoch;
      aw_edge = -1;
      w_edge = -1;
      b_edge = -1;
      aw_done = 0;
      w_done = 0;
      fork
        begin
          repeat (aw_delay) @(posedge clk_reg);
          axi_awaddr = address;
          axi_awvalid = 1;
          -> axi_drive;
          do begin
            @(posedge clk_reg);
          end while (s_axil_awready !== 1 && epoch == reg_reset_epoch);
          if (epoch == reg_reset_epoch) begin
            aw_edge = reg_edge;
            aw_done = 1;
          end
          axi_awvalid = 0;
          -> axi_drive;
        end
        begin
          repeat (w_delay) @(posedge clk_reg);
          axi_wdata = data;
          axi_wstrb = strobe;
          axi_wvalid = 1;
          -> axi_drive;
          do begin
            @(posedge clk_reg);
          end while (s_axil_wready !== 1 && epoch == reg_reset_epoch);
          if (epoch == reg_reset_epoch) begin
            w_edge = reg_edge;
            w_done = 1;
          end
          axi_wvalid = 0;
          -> axi_drive;
        end
      join
      done = 0;
      if (!(aw_done && w_done)) begin
        return;
      end

      // Neither channel takes a second transfer while the response is pending
      axi_bready = b_delay == 0;
      -> axi_drive;
      forever begin
        @(posedge clk_reg);
        if (epoch != reg_reset_epoch) begin
          axi_bready = 1;
          -> axi_drive;
          return;
        end
        if (s_axil_awready !== 0 || s_axil_wready !== 0) begin
          fail($sformatf("awready %b wready %b at register edge %0d after the AW transfer (edge %0d, W at edge %0d)",
                         s_axil_awready, s_axil_wready, reg_edge - aw_edge, aw_edge, w_edge));
        end
        if (s_axil_bvalid === 1) begin
          break;
        end
      end

      // The edge of the later transfer updates the register and raises bvalid
      if (reg_edge - (aw_edge > w_edge ? aw_edge : w_edge) != 1) begin
        fail($sformatf("bvalid is first seen %0d register edges after the later AW/W transfer, expected 1",
                       reg_edge - (aw_edge > w_edge ? aw_edge : w_edge)));
      end
      for (int wait_count = 0; wait_count < b_delay; wait_count++) begin
        if (wait_count == b_delay - 1) begin
          axi_bready = 1;
          -> axi_drive;
        end
        @(posedge clk_reg);
        if (epoch != reg_reset_epoch) begin
          axi_bready = 1;
          -> axi_drive;
          return;
        end
        if (s_axil_bvalid !== 1) begin
          fail("s_axil_bvalid fell before s_axil_bready");
        end
      end
      b_edge = reg_edge;
      done = 1;
      writes_done++;
    endtask

    // Present AR; report the edge at which the address was taken and the data
    task automatic axi_read_raw(input logic [11:0] address, input int r_delay, output bit done,
                                output logic [31:0] data, output longint ar_edge);
      int epoch;
      logic [31:0] first_data;
      epoch = reg_reset_epoch;
      done = 0;
      data = '0;
      ar_edge = -1;
      axi_araddr = address;
      axi_arvalid = 1;
      -> axi_drive;
      do begin
        @(posedge clk_reg);
      end while (s_axil_arready !== 1 && epoch == reg_reset_epoch);
      axi_arvalid = 0;
      -> axi_drive;
      if (epoch != reg_reset_epoch) begin
        return;
      end
      ar_edge = reg_edge;
      axi_rready = r_delay == 0;
      -> axi_drive;
      forever begin
        @(posedge clk_reg);
        if (epoch != reg_reset_epoch) begin
          axi_rready = 1;
          -> axi_drive;
          return;
        end
        if (s_axil_rvalid === 1) begin
          break;
        end
      end
      if (reg_edge - ar_edge != 1) begin
        fail($sformatf("rvalid is first seen %0d register edges after the AR transfer, expected 1", reg_edge - ar_edge));
      end
      first_data = s_axil_rdata;
      for (int wait_count = 0; wait_count < r_delay; wait_count++) begin
        if (wait_count == r_delay - 1) begin
          axi_rready = 1;
          -> axi_drive;
        end
        @(posedge clk_reg);
        if (epoch != reg_reset_epoch) begin
          axi_rready = 1;
          -> axi_drive;
          return;
        end
        if (s_axil_rvalid !== 1 || s_axil_rdata !== first_data) begin
          fail("s_axil_rvalid or s_axil_rdata changed before s_axil_rready");
        end
      end
      data = s_axil_rdata;
      done = 1;
      reads_done++;
    endtask

    task automatic reg_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output bit done);
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      axi_acquire();
      axi_write_raw(address, data, strobe, 0, 0, 0, done, aw_edge, w_edge, b_edge);
      if (done) begin
        mirror_write(address, data, strobe);
        if (address == CTRL_ADDRESS && ctrl_mirror[0]) begin
          inputs_stopped = 0;
          enable_writes++;
        end

        // The core has seen a cleared enable two core cycles after the update edge
        if (address == CTRL_ADDRESS && !ctrl_mirror[0]) begin
          #0.05;
          inputs_stopped = 1;
        end
      end
      axi_release();
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      bit done;
      reg_write_strobe(address, data, 4'hF, done);
      if (!done) begin
        note($sformatf("write of %h to %h cut off by a register reset", data, address));
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, output bit done);
      longint ar_edge;
      axi_acquire();
      axi_read_raw(address, 0, done, data, ar_edge);
      axi_release();
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      bit done;
      reg_read(address, data, done);
      if (!done) begin
        fail($sformatf("read of %s cut off", what));
      end else if (data !== expected) begin
        fail($sformatf("%s reads %h, expected %h", what, data, expected));
      end
    endtask

    // Wait until the core has started every frame that the model started
    task automatic wait_frame_count(int count);
      logic [31:0] data;
      bit done;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        reg_read(FRAME_COUNT_ADDRESS, data, done);
        if (done && data == count) begin
          return;
        end
      end
      fail($sformatf("FRAME_COUNT never reached %0d", count));
    endtask

    // Wait until nothing moves and every expected beat has come
    task automatic settle(string where, int quiet = 96, int limit = 60000);
      longint start;
      start = core_edge;
      forever begin
        core_cycles(16);
        if (beats_expected() == 0 && core_edge - last_activity_edge >= quiet) begin
          break;
        end
        if (core_edge - start > limit) begin
          fail($sformatf("%s: stalled with %0d plane-write beats still expected", where, beats_expected()));
          break;
        end
      end
      status_must |= status_pending;
      status_pending = '0;
    endtask

    task automatic check_status(string where);
      logic [31:0] data;
      bit done;
      reg_read(STATUS_ADDRESS, data, done);
      if (!done) begin
        fail($sformatf("%s: STATUS read cut off", where));
        return;
      end
      if ((data[3:0] & status_must) != status_must || (data[3:0] & ~(status_must | status_may)) != 0
          || data[31:4] != 0) begin
        fail($sformatf("%s: STATUS %h, expected %b (bits that may also be set %b)", where, data, status_must,
                       status_may));
      end
    endtask

    task automatic clear_status();
      bit done;
      reg_write_strobe(STATUS_ADDRESS, 32'hF, 4'hF, done);
    endtask

    // Settle, then compare STATUS and the counters, then clear STATUS
    task automatic checkpoint(string where, int intended = -1);
      logic [31:0] data;
      bit done;
      settle(where);
      if (intended >= 0) begin
        expect_case(4'(intended), where);
      end
      check_status(where);
      reg_read(FRAME_COUNT_ADDRESS, data, done);
      if (done && data !== reference_model().frame_count_value()) begin
        fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", where, data, reference_model().frame_count_value()));
      end
      reg_read(ROW_COUNT_ADDRESS, data, done);
      if (done && data != reference_model().rows_started()) begin
        fail($sformatf("%s: ROW_COUNT %0d, expected %0d", where, data, reference_model().rows_started()));
      end
      clear_status();
      note($sformatf("%s: %0d beats checked, %0d rows sent, %0d frames, STATUS and counters read", where, beats_checked,
                     reference_model().rows_sent, reference_model().frames_started));
    endtask

    task automatic wait_sources_empty(string where, int limit = 60000);
      longint start;
      start = core_edge;
      while (!sources_empty()) begin
        core_cycles(8);
        if (core_edge - start > limit) begin
          fail($sformatf("%s: sources still hold %0d pixel and %0d coefficient beats", where, pixel_data_queue.size(),
                         coef_data_queue.size()));
          return;
        end
      end
    endtask

    // Write FRAME and CTRL in that order
    task automatic configure(logic [31:0] frame, bit enable);
      reg_write(FRAME_ADDRESS, frame);
      reg_write(CTRL_ADDRESS, {31'b0, enable});
    endtask

    // Change FRAME between frames, once the frame before has started in the model and in the core
    task automatic change_frame(logic [31:0] frame, int started);
      longint start;
      start = core_edge;
      while (reference_model().frames_started < started) begin
        core_cycles(8);
        if (core_edge - start > 60000) begin
          fail($sformatf("frame %0d never started in the model", started - 1));
          return;
        end
      end
      wait_frame_count(started);
      reg_write(FRAME_ADDRESS, frame);
    endtask

    // Start: random state, then both resets
    task automatic power_on();
      rst_core_n = 1;
      rst_reg_n = 1;
      #0.2;
      rst_core_n = 0;
      rst_reg_n = 0;
      core_in_reset = 1;
      reg_in_reset = 1;
      reg_cycles(6);
      #(0.3 * core_period);
      rst_core_n = 1;
      rst_reg_n = 1;
      core_in_reset = 0;
      reg_in_reset = 0;
      if (s_pix_tready !== 0 || s_coef_tready !== 0 || m_pln_tvalid !== 0 || m_pln_tdata !== '0 || m_pln_row !== '0
          || m_pln_plane !== '0 || m_pln_tlast !== 0) begin
        fail("plane-write outputs or readies are not zero after the first reset");
      end
      if (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0 || s_axil_bvalid !== 0
          || s_axil_rvalid !== 0 || s_axil_rdata !== '0) begin
        fail("register outputs are not zero after the first reset");
      end
      held_data = '0;
      held_row = '0;
      held_plane = '0;
      held_last = 0;
      armed = 1;
      fork
        check_release(1, 0);
        check_release(0, 1);
      join
    endtask

    // Read every register after a register reset, the first read offered at once
    task automatic expect_reset_registers(string where);
      expect_register(ID_ADDRESS, ID_VALUE, {where, ": ID"});
      expect_register(CTRL_ADDRESS, 32'h0, {where, ": CTRL"});
      expect_register(FRAME_ADDRESS, FRAME_RESET, {where, ": FRAME"});
      expect_register(STATUS_ADDRESS, 32'h0, {where, ": STATUS"});
    endtask

    // Sustained workload at full row length
    task automatic run_workload();
      longint span;
      note("two frames of four rows of 23,040 subpixels, DMA in step with the pixels, sink ready every other cycle");
      set_sources(100, 100, 2);
      set_sink(SINK_HALF);
      configure(frame_value(23040, 4, 1, 1, 1), 1);
      queue_frame(23040, 4);
      queue_frame(23040, 4);
      checkpoint("workload", 0);
      if (row_done_edge.size() != 8) begin
        fail($sformatf("workload sent %0d rows, expected 8", row_done_edge.size()));
        return;
      end
      for (int i = 1; i < 8; i++) begin
        note($sformatf("row %0d finished %0d core cycles after row %0d", i, row_done_edge[i] - row_done_edge[i - 1],
                       i - 1));
      end
      span = row_done_edge[7] - row_done_edge[1];
      $display("FIGURE row_cycles %0d", (span + 3) / 6);
    endtask

    // Random traffic knobs, changed now and then
    task automatic shuffle_traffic();
      while (!background_stop) begin
        core_cycles(random_range(100, 600));
        case (random_below(4))
          0: pixel_valid_percent = 100;
          1: pixel_valid_percent = 90;
          2: pixel_valid_percent = 60;
          default: pixel_valid_percent = 30;
        endcase
        case (random_below(4))
          0: coef_valid_percent = 100;
          1: coef_valid_percent = 80;
          2: coef_valid_percent = 50;
          default: coef_valid_percent = 25;
        endcase
        case (random_below(3))
          0: coef_lead = 2;
          1: coef_lead = 8;
          default: coef_lead = -1;
        endcase
        case (random_below(5))
          0: set_sink(SINK_READY);
          1: set_sink(SINK_HALF);
          2: set_sink(SINK_STALL);
          default: set_sink(SINK_RANDOM, random_range(30, 90));
        endcase
      end
    endtask

    // Clear and set the enable at random times
    task automatic toggle_enable();
      while (!background_stop) begin
        core_cycles(random_range(200, 900));
        if (background_stop) begin
          break;
        end
        reg_write(CTRL_ADDRESS, 32'h0);
        core_cycles(random_range(10, 250));
        reg_write(CTRL_ADDRESS, 32'h1);
      end
    endtask

    // Random resets of one domain or both
    task automatic random_resets();
      int kind;
      while (!background_stop) begin
        core_cycles(random_range(600, 2500));
        if (background_stop) begin
          break;
        end
        if (!random_resets_on) begin
          continue;
        end
        kind = random_below(3);
        case (kind)
          0: note("random core reset");
          1: note("random register reset");
          default: note("random core and register reset");
        endcase
        apply_resets(kind != 1, kind != 0, random_range(4, 12), random_range(4, 8), random_below(2),
                     0.1 + 0.8 * real'(random_below(100)) / 100.0, kind == 0 ? 0 : 2);
        if (kind != 0) begin
          reg_write(CTRL_ADDRESS, 32'h1);
        end
      end
    endtask

    // End a segment of traffic: wait for what can still move, then clear what cannot
    task automatic drain_segment();
      longint start;
      start = core_edge;
      while (!sources_empty() && core_edge - last_activity_edge < 600 && core_edge - start < 60000) begin
        core_cycles(16);
      end
      settle("segment end");
      if (!sources_empty()) begin
        note($sformatf("%0d pixel and %0d coefficient beats left without a partner frame; core reset",
                       pixel_data_queue.size(), coef_data_queue.size()));
        flush_sources();
        apply_resets(1, 0, 4, 0, 0, 0.5, 0);
      end
    endtask

    // Random traffic with gaps, backpressure and enable changes, optionally with random resets
    task automatic run_random(bit with_resets);
      logic [31:0] settings;
      int frames;
      background_stop = 0;
      frames = 24;
      if (with_resets) begin
        note($sformatf("%0d short frames of random geometry with gaps, backpressure and random resets", frames));
      end else begin
        note($sformatf("%0d short frames of random geometry with gaps, backpressure and enable changes", frames));
      end
      set_sources(90, 80, 8);
      set_sink(SINK_RANDOM, 70);
      fork
        shuffle_traffic();
      join_none
      if (!with_resets) begin
        fork
          toggle_enable();
        join_none
        pixel_starts_allowed = 0;
        coef_starts_allowed = 0;
        for (int i = 0; i < frames; i++) begin
          settings = random_settings();
          if (i == 0) begin
            configure(settings, 1);
          end else begin
            change_frame(settings, i);
          end
          note($sformatf("frame %0d: row length %0d, %0d rows, dither %0d, plane rotation %0d, pair rotation %0d", i,
                         frame_row_length(settings), frame_rows(settings), settings[28], settings[29], settings[30]));
          queue_frame(frame_row_length(settings), frame_rows(settings));
          pixel_starts_allowed++;
          coef_starts_allowed++;
        end
        wait_sources_empty("random traffic");
      end else begin
        fork
          random_resets();
        join_none
        for (int segment = 0; segment < 6; segment++) begin
          settings = random_settings();

          // Keep resets away from the FRAME write, so that the segment's frames meet their own settings
          random_resets_on = 0;
          while (resets_active) begin
            core_cycles(1);
          end
          configure(settings, 1);
          random_resets_on = 1;
          note($sformatf("segment %0d: row length %0d, %0d rows", segment, frame_row_length(settings),
                         frame_rows(settings)));
          for (int i = 0; i < frames / 4; i++) begin
            queue_frame(frame_row_length(settings), frame_rows(settings));
          end
          drain_segment();
        end
      end
      background_stop = 1;
      core_cycles(2000);
      set_sink(SINK_READY);
      set_sources(100, 100, -1);
      reg_write(CTRL_ADDRESS, 32'h1);
      checkpoint("random traffic", 0);
    endtask

    // Frame settings: back-to-back changes, longest row, out-of-range writes, DMA far ahead
    task automatic run_frames();
      logic [31:0] sequence_settings[$];
      logic [31:0] bad_values[$];
      logic [31:0] current;
      bit done;

      note("back-to-back frames with a FRAME change before each, sink ready every other cycle");
      sequence_settings = '{frame_value(1536, 4, 1, 1, 1), frame_value(768, 2, 0, 1, 0), frame_value(1536, 2, 1, 0, 1),
                            frame_value(768, 4, 1, 1, 1), frame_value(2304, 2, 0, 1, 1), frame_value(768, 2, 1, 1, 1),
                            frame_value(3072, 2, 1, 1, 0), frame_value(768, 6, 1, 1, 1), frame_value(1536, 2, 1, 1, 1)};
      set_sources(100, 100, 2);
      set_sink(SINK_HALF);
      pixel_starts_allowed = 0;
      coef_starts_allowed = 0;
      foreach (sequence_settings[i]) begin
        if (i == 0) begin
          configure(sequence_settings[i], 1);
        end else begin
          change_frame(sequence_settings[i], i);
        end
        queue_frame(frame_row_length(sequence_settings[i]), frame_rows(sequence_settings[i]));
        pixel_starts_allowed++;
        coef_starts_allowed++;
      end
      checkpoint("back-to-back frames", 0);
      pixel_starts_allowed = -1;
      coef_starts_allowed = -1;

      note("longest row, 32,256 subpixels");
      set_sink(SINK_READY);
      reg_write(FRAME_ADDRESS, frame_value(32256, 2, 1, 1, 1));
      queue_frame(32256, 2);
      checkpoint("longest row", 0);

      note("72 short frames: frame count past 64, every dither column shift, plane rotation wrapping");
      set_sink(SINK_READY);
      reg_write(FRAME_ADDRESS, frame_value(768, 2, 1, 1, 1));
      for (int i = 0; i < 72; i++) begin
        queue_frame(768, 2);
      end
      checkpoint("short frames", 0);

      note("one frame of 66 rows");
      set_sink(SINK_RANDOM, 75);
      reg_write(FRAME_ADDRESS, frame_value(768, 66, 1, 1, 1));
      queue_frame(768, 66);
      checkpoint("tall frame", 0);

      note("out-of-range FRAME writes");
      current = frame_value(768, 4, 1, 0, 1);
      reg_write(FRAME_ADDRESS, current);
      expect_register(FRAME_ADDRESS, current, "FRAME after a legal write");
      bad_values = '{frame_value(0, 4, 1, 1, 1), frame_value(100, 4, 1, 1, 1), frame_value(1000, 4, 1, 1, 1),
                     frame_value(1152, 4, 1, 1, 1), frame_value(33024, 4, 1, 1, 1), frame_value(32767, 4, 1, 1, 1),
                     frame_value(768, 0, 1, 1, 1), frame_value(768, 3, 1, 1, 1), frame_value(768, 8191, 1, 1, 1)};
      foreach (bad_values[i]) begin
        reg_write(FRAME_ADDRESS, bad_values[i]);
        expect_register(FRAME_ADDRESS, current, $sformatf("FRAME after writing %h", bad_values[i]));
        check_status($sformatf("out-of-range FRAME %h", bad_values[i]));
        if (!status_must[SETTING_ERROR]) begin
          fail("scenario: the bench expected no setting_error");
        end
        clear_status();
        check_status("STATUS after clearing setting_error");
      end

      // Merge strobed bytes before the range check
      reg_write_strobe(FRAME_ADDRESS, 32'h0000_0001, 4'b0001, done);
      expect_register(FRAME_ADDRESS, current, "FRAME after a byte write that gives row length 769");
      check_status("byte write giving row length 769");
      clear_status();
      reg_write_strobe(FRAME_ADDRESS, 32'h0000_8000, 4'b0010, done);
      expect_register(FRAME_ADDRESS, current, "FRAME after a byte write that makes the row count odd");
      check_status("byte write giving an odd row count");
      clear_status();
      reg_write_strobe(FRAME_ADDRESS, 32'hF000_0000, 4'b1000, done);
      current = frame_merge(current, 32'hF000_0000, 4'b1000);
      expect_register(FRAME_ADDRESS, current, "FRAME after a legal byte write of the options");
      check_status("legal byte write");
      reg_write_strobe(FRAME_ADDRESS, 32'h0000_0C00, 4'b0010, done);
      current[15:8] = 8'h0C;
      expect_register(FRAME_ADDRESS, current, "FRAME after a legal byte write of the row length");
      check_status("legal byte write of the row length");

      note("DMA far ahead of the pixels (bank path)");
      reg_write(FRAME_ADDRESS, frame_value(1536, 4, 1, 1, 1));
      set_sources(100, 100, -1);
      set_sink(SINK_RANDOM, 60);
      pixel_pause = 1;
      for (int i = 0; i < 4; i++) begin
        queue_frame(1536, 4);
      end
      core_cycles(400);
      note($sformatf("%0d coefficient beats taken ahead of the first pixel", coef_accepted - pixel_accepted));
      pixel_pause = 0;
      pixel_valid_percent = 40;
      core_cycles(1500);
      pixel_valid_percent = 100;
      checkpoint("DMA far ahead", 0);

      note("dither_static written in mid-frame, set and then cleared");
      set_sink(SINK_RANDOM, 60);
      static_mid_frame(frame_value(768, 4, 1, 1, 1, 0), frame_value(768, 4, 1, 1, 1, 1),
                       "dither_static set in mid-frame");
      static_mid_frame(frame_value(768, 4, 1, 1, 1, 1), frame_value(768, 4, 1, 1, 1, 0),
                       "dither_static cleared in mid-frame");

      static_frames();
    endtask

    // Start frames of the present settings until none of the next frames has a count of 0 mod 64, whose
    // pattern is also the static one
    task automatic clear_of_pattern_zero(int frames);
      bit hit;
      forever begin
        hit = 0;
        for (int i = 0; i < frames; i++) begin
          hit |= (reference_model().frames_started + i) % 64 == 0;
        end
        if (!hit) begin
          return;
        end
        note($sformatf("one frame more, so that frames %0d to %0d all differ from frame 0 mod 64",
                       reference_model().frames_started + 1, reference_model().frames_started + frames));
        queue_frame(frame_row_length(frame_mirror), frame_rows(frame_mirror));
        checkpoint("frame ahead of the dither_static case", 0);
      end
    endtask

    // Offer pixel beats up to a count and wait until the block has taken them all
    task automatic hold_pixels_at(longint stop, string where);
      longint start;
      pixel_stop_at = stop;
      start = core_edge;
      while (pixel_accepted < stop) begin
        core_cycles(8);
        if (core_edge - start > 20000) begin
          fail($sformatf("%s: %0d pixel beats taken, %0d intended", where, pixel_accepted, stop));
          return;
        end
      end
      core_cycles(40);
    endtask

    // Hold the pixels in row 2 of a frame, write FRAME, then let the frame finish and run one more
    task automatic static_mid_frame(logic [31:0] running, logic [31:0] written, string where);
      logic [31:0] data;
      bit done;
      reg_write(FRAME_ADDRESS, running);
      clear_of_pattern_zero(2);
      queue_frame(768, 4);
      hold_pixels_at(pixel_presented + 2 * 24 + 6, where);
      reg_read(ROW_COUNT_ADDRESS, data, done);
      if (!done || data == 0 || data >= 4) begin
        fail($sformatf("%s: ROW_COUNT reads %0d with the pixels held, so the FRAME write is not in mid-frame", where,
                       data));
      end
      note($sformatf("%s: frame %0d held with %0d rows started, FRAME written with dither_static %0d", where,
                     reference_model().frames_started - 1, data, written[DITHER_STATIC]));
      reg_write(FRAME_ADDRESS, written);
      pixel_stop_at = -1;
      queue_frame(768, 4);
      checkpoint(where, 0);
    endtask

    // Queue one frame of given beats, tuser on the first and tlast on each row's last
    function automatic void queue_frame_beats(logic [511:0] pixel_beats[$], logic [511:0] coef_beats[$],
                                              int row_length);
      foreach (pixel_beats[b]) begin
        queue_pixel(pixel_beats[b], b == 0, b % (row_length / 32) == row_length / 32 - 1);
        queue_coef(coef_beats[b], b == 0, b % (row_length / 32) == row_length / 32 - 1);
      end
    endfunction

    // Compare the captured beats of two frames; return the number of beats that differ
    function automatic int compare_frames(longint first, longint second, int rows, int beats, string where);
      string first_key;
      string second_key;
      int differ;
      differ = 0;
      for (int r = 0; r < rows; r++) begin
        for (int p = 0; p < PLANES; p++) begin
          for (int b = 0; b < beats; b++) begin
            first_key = $sformatf("%0d/%0d/%0d/%0d", first, r, p, b);
            second_key = $sformatf("%0d/%0d/%0d/%0d", second, r, p, b);
            if (!captured_beats.exists(first_key) || !captured_beats.exists(second_key)) begin
              fail($sformatf("%s: no beat kept for row %0d plane %0d beat %0d of frame %0d or %0d", where, r, p, b,
                             first, second));
              return -1;
            end
            if (captured_beats[first_key] !== captured_beats[second_key]) begin
              differ++;
            end
          end
        end
      end
      return differ;
    endfunction

    // Frames with dither_static and both rotations, all with the same beats: the codes repeat from frame to frame
    // while the start plane and the pair order move, then the moving pattern returns
    task automatic static_frames();
      logic [31:0] fixed;
      logic [31:0] moving;
      logic [31:0] plain;
      logic [31:0] sequence_settings[$];
      logic [511:0] pixel_beats[$];
      logic [511:0] coef_beats[$];
      longint first;
      longint frame;
      int differ;
      int first_row;
      int previous_plane;
      int previous_row;
      string row_key;
      string other_key;

      fixed = frame_value(768, 2, 1, 1, 1, 1);
      moving = frame_value(768, 2, 1, 1, 1, 0);
      plain = frame_value(768, 2, 0, 1, 1, 1);
      sequence_settings = '{fixed, fixed, fixed, fixed, moving, plain, fixed};
      for (int b = 0; b < 2 * 24; b++) begin
        pixel_beats.push_back(random_pixel_beat());
        coef_beats.push_back(random_coef_beat());
      end
      set_sources(100, 100, 2);
      set_sink(SINK_RANDOM, 70);
      reg_write(FRAME_ADDRESS, fixed);
      clear_of_pattern_zero(sequence_settings.size());
      first = reference_model().frames_started;
      note($sformatf("dither_static: frames %0d to %0d with the same beats, %s", first,
                     first + sequence_settings.size() - 1, "four static, one moving, one without dither, one static"));
      captured_beats.delete();
      captured_first_plane.delete();
      captured_order.delete();
      capture_on = 1;
      pixel_starts_allowed = 0;
      coef_starts_allowed = 0;
      foreach (sequence_settings[i]) begin
        if (i > 0 && sequence_settings[i] != sequence_settings[i - 1]) begin
          change_frame(sequence_settings[i], int'(first) + i);
        end
        queue_frame_beats(pixel_beats, coef_beats, 768);
        pixel_starts_allowed++;
        coef_starts_allowed++;
      end
      checkpoint("static frames", 0);
      capture_on = 0;
      pixel_starts_allowed = -1;
      coef_starts_allowed = -1;

      // Compare static frames with the first one
      foreach (sequence_settings[i]) begin
        if (i == 0 || sequence_settings[i] != fixed) begin
          continue;
        end
        differ = compare_frames(first, first + i, 2, 3, "static frames");
        if (differ != 0) begin
          fail($sformatf("static frame %0d differs from static frame %0d in %0d of 60 beats", first + i, first,
                         differ));
        end
      end
      differ = compare_frames(first, first + 4, 2, 3, "moving frame");
      note($sformatf("moving frame %0d differs from static frame %0d in %0d of 60 beats", first + 4, first, differ));
      if (differ == 0) begin
        fail($sformatf("frame %0d with dither_static 0 gives the codes of static frame %0d", first + 4, first));
      end

      // Check that the start plane steps and the pair order alternates in the static frames
      previous_plane = -1;
      previous_row = -1;
      for (int i = 0; i < 4; i++) begin
        frame = first + i;
        row_key = $sformatf("%0d/0", frame);
        other_key = $sformatf("%0d/1", frame);
        first_row = -1;
        foreach (captured_order[k]) begin
          if (first_row < 0 && (captured_order[k] == row_key || captured_order[k] == other_key)) begin
            first_row = captured_order[k] == row_key ? 0 : 1;
          end
        end
        if (!captured_first_plane.exists(row_key) || first_row < 0) begin
          fail($sformatf("static frames: row 0 of frame %0d was never seen", frame));
          return;
        end
        note($sformatf("static frame %0d: row 0 starts at plane %0d, row %0d goes first", frame,
                       captured_first_plane[row_key], first_row));
        if (i > 0 && captured_first_plane[row_key] != (previous_plane + 1) % PLANES) begin
          fail($sformatf("static frame %0d starts at plane %0d, after plane %0d in the frame before", frame,
                         captured_first_plane[row_key], previous_plane));
        end
        if (i > 0 && first_row == previous_row) begin
          fail($sformatf("static frames %0d and %0d send row %0d first in both", frame - 1, frame, first_row));
        end
        previous_plane = captured_first_plane[row_key];
        previous_row = first_row;
      end
      captured_beats.delete();
      captured_first_plane.delete();
      captured_order.delete();
    endtask

    // Live enable: clear and set it mid-row, while beats wait, after a frame's last beat
    task automatic run_enable();
      longint target;
      note("enable cleared and set mid-row");
      configure(frame_value(1536, 4, 1, 1, 1), 1);
      set_sources(100, 100, 4);
      set_sink(SINK_READY);
      for (int i = 0; i < 3; i++) begin
        queue_frame(1536, 4);
      end
      for (int i = 0; i < 8; i++) begin
        core_cycles(random_range(40, 400));
        reg_write(CTRL_ADDRESS, 32'h0);
        core_cycles(random_range(10, 200));
        reg_write(CTRL_ADDRESS, 32'h1);
      end
      checkpoint("enable mid-row", 0);

      note("enable cleared while accepted pixel beats wait for coefficients");
      reg_write(FRAME_ADDRESS, frame_value(1536, 2, 1, 1, 1));
      queue_frame(1536, 2);
      coef_stop_at = coef_presented + 20;
      core_cycles(300);
      reg_write(CTRL_ADDRESS, 32'h0);
      coef_stop_at = -1;
      core_cycles(300);
      reg_write(CTRL_ADDRESS, 32'h1);
      checkpoint("beats kept while disabled", 0);

      note("enable cleared after the last pixel beat of a frame was accepted, coefficients behind");
      queue_frame(1536, 2);
      coef_stop_at = coef_presented + 2 * 48 - 1;
      target = pixel_presented + 2 * 48;
      wait_pixels_accepted(target);
      reg_write(CTRL_ADDRESS, 32'h0);
      coef_stop_at = -1;
      core_cycles(300);
      reg_write(CTRL_ADDRESS, 32'h1);
      checkpoint("last pixel beat accepted before disable", 0);

      note("enable cleared after the last coefficient beat of a frame was accepted, pixels behind");
      queue_frame(1536, 2);
      pixel_stop_at = pixel_presented + 2 * 48 - 1;
      target = coef_presented + 2 * 48;
      wait_coefs_accepted(target);
      reg_write(CTRL_ADDRESS, 32'h0);
      pixel_stop_at = -1;
      core_cycles(300);
      reg_write(CTRL_ADDRESS, 32'h1);
      checkpoint("last coefficient beat accepted before disable", 0);

      note("enable cleared while the sink is stalled and both halves are full");
      reg_write(FRAME_ADDRESS, frame_value(768, 2, 0, 1, 1));
      set_sink(SINK_STALL);
      queue_frame(768, 2);
      queue_frame(768, 2);
      core_cycles(800);
      reg_write(CTRL_ADDRESS, 32'h0);
      set_sink(SINK_HALF);
      core_cycles(400);
      reg_write(CTRL_ADDRESS, 32'h1);
      checkpoint("disable with a stalled sink", 0);
    endtask

    task automatic wait_pixels_accepted(longint target);
      longint start;
      start = core_edge;
      while (pixel_accepted < target && core_edge - start < 5000) begin
        core_cycles(1);
      end
      if (pixel_accepted < target) begin
        note($sformatf("only %0d of %0d pixel beats accepted while coefficients were held back", pixel_accepted, target));
      end
      core_cycles(4);
    endtask

    task automatic wait_coefs_accepted(longint target);
      longint start;
      start = core_edge;
      while (coef_accepted < target && core_edge - start < 5000) begin
        core_cycles(1);
      end
      if (coef_accepted < target) begin
        fail($sformatf("only %0d of %0d coefficient beats accepted while pixels were held back", coef_accepted,
                       target));
      end
      core_cycles(4);
    endtask

    // No beat may be taken on either stream while the enable is clear
    function automatic void expect_none_accepted(longint pixels_before, longint coefs_before, string where);
      if (pixel_accepted != pixels_before || coef_accepted != coefs_before) begin
        fail($sformatf("%s: %0d pixel and %0d coefficient beats accepted while the enable is clear", where,
                       pixel_accepted - pixels_before, coef_accepted - coefs_before));
      end
    endfunction

    task automatic framing_case(string where, bit [3:0] intended);
      checkpoint(where, intended);
    endtask

    // Framing errors and how rows are completed
    task automatic run_framing();
      int last;
      configure(frame_value(768, 4, 1, 1, 1), 1);
      set_sources(100, 100, -1);
      set_sink(SINK_RANDOM, 80);

      note("early frame start after one row: lone row, then a correct frame");
      queue_rows(1, 1, 768, 1, 1);
      queue_frame(768, 4);
      framing_case("lone row after one row", 4'b0010);

      note("early frame start after three rows");
      queue_rows(1, 1, 768, 3, 1);
      queue_frame(768, 4);
      framing_case("lone row after three rows", 4'b0010);

      note("pixel frame start early, coefficients not");
      queue_rows(1, 0, 768, 2, 1);
      queue_rows(0, 1, 768, 4, 1);
      queue_frame(768, 4);
      framing_case("early pixel frame start", 4'b0110);

      note("coefficient frame start early");
      queue_rows(1, 0, 768, 4, 1);
      queue_rows(0, 1, 768, 1, 1);
      queue_frame(768, 4);
      framing_case("early coefficient frame start", 4'b0100);

      note("frame longer than its row count");
      queue_frame(768, 6);
      queue_frame(768, 4);
      framing_case("frame too long", 4'b0010);

      note("pixel tlast early and late");
      queue_frame(768, 4);
      pixel_last_queue[pixel_last_queue.size() - 3 * 24 + 5] = 1;
      pixel_last_queue[pixel_last_queue.size() - 24 - 1] = 0;
      pixel_last_queue[pixel_last_queue.size() - 24] = 1;
      framing_case("pixel tlast early and late", 4'b0001);

      note("coefficient tlast early and missing");
      queue_frame(768, 4);
      coef_last_queue[coef_last_queue.size() - 3 * 24 + 7] = 1;
      coef_last_queue[coef_last_queue.size() - 1] = 0;
      framing_case("coefficient tlast early and missing", 4'b0100);

      note("pixel frame start mid-row at a lane-cycle boundary, after a beat with tlast");
      queue_rows(1, 0, 768, 1, 1);
      queue_beats(1, 0, 3, 0);
      pixel_last_queue[pixel_last_queue.size() - 1] = 1;
      queue_rows(0, 1, 768, 4, 1);
      queue_frame(768, 4);
      framing_case("mid-row pixel frame start, aligned", 4'b0011);

      note("pixel frame start mid-row inside a lane-cycle: lone row with fill");
      queue_beats(1, 0, 4, 1);
      queue_rows(0, 1, 768, 4, 1);
      queue_frame(768, 4);
      framing_case("mid-row pixel frame start in row 0", 4'b0010);

      note("frame start mid-row on both streams");
      queue_beats(1, 1, 5, 1);
      queue_frame(768, 4);
      framing_case("mid-row frame start on both streams", 4'b0110);

      note("coefficient frame start mid-row");
      queue_rows(1, 1, 768, 1, 1);
      queue_rows(1, 0, 768, 3, 0);
      queue_beats(0, 1, 7, 0);
      queue_frame(768, 4);
      framing_case("mid-row coefficient frame start", 4'b0100);

      note("beats without a frame start after a complete frame");
      queue_beats(1, 1, 30, 0);
      queue_frame(768, 4);
      framing_case("stray beats after a frame", 4'b0010);

      note("mid-row frame start in the second row of an odd frame, with dither and rotation off");
      reg_write(FRAME_ADDRESS, frame_value(1536, 4, 0, 0, 1));
      queue_frame(1536, 4);
      queue_rows(1, 1, 1536, 1, 1);
      queue_beats(1, 1, 10, 0);
      queue_frame(1536, 4);
      framing_case("mid-row frame start in row 1", 4'b0110);

      // Row 1 of an odd frame leaves first and frees half 1 while half 0 is still sending, so the
      // next row starts in half 1 and becomes a lone row there.
      note("lone row in half 1: an odd frame into a slow sink, then a frame that ends after one row");
      reg_write(FRAME_ADDRESS, frame_value(768, 2, 1, 1, 1));
      if (reference_model().frames_started % 2 == 0) begin
        queue_frame(768, 2);
      end
      set_sink(SINK_RANDOM, 20);
      queue_frame(768, 2);
      queue_rows(1, 1, 768, 1, 1);
      queue_frame(768, 2);
      framing_case("lone row in half 1", 4'b0010);
    endtask

    // Queue the first beats of a row, with tlast on the chosen beat of each stream (-1 for none)
    function automatic void queue_cut_row(bit on_pixel, bit on_coef, int beats, bit frame_start, int pixel_last_beat,
                                          int coef_last_beat);
      for (int b = 0; b < beats; b++) begin
        if (on_pixel) begin
          queue_pixel(random_pixel_beat(), frame_start && b == 0, b == pixel_last_beat);
        end
        if (on_coef) begin
          queue_coef(random_coef_beat(), frame_start && b == 0, b == coef_last_beat);
        end
      end
    endfunction

    // Mid-row frame starts that split the beat ahead of them across a fill lane-cycle, with tlast on either
    // side of the split. At 768 subpixels a row has 24 beats and 32 lane-cycles, and a frame start at beat n
    // of a row lands on group n mod 3 of lane-cycle 4n div 3.
    task automatic run_framing_split();
      int start_beat;
      configure(frame_value(768, 4, 1, 1, 1), 1);
      set_sources(100, 100, -1);
      set_sink(SINK_RANDOM, 80);

      note("pixel frame start at beat 1 of row 1 (lane-cycle 1, group 1), tlast on beat 0");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 0, 1, 0, 0, -1);
      queue_rows(0, 1, 768, 1, 0);
      queue_frame(768, 4);
      framing_case("split 3 and 1, tlast on the split beat", 4'b0011);

      note("pixel frame start at beat 5 of row 0 (lane-cycle 6, group 2), tlast on beat 4");
      queue_cut_row(1, 0, 5, 1, 4, -1);
      queue_rows(0, 1, 768, 1, 1);
      queue_frame(768, 4);
      framing_case("split 2 and 2 in row 0, tlast on the split beat", 4'b0011);

      note("pixel frame start at beat 6 of row 1 (lane-cycle 8, group 0), tlast on beat 5");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 0, 6, 0, 5, -1);
      queue_rows(0, 1, 768, 1, 0);
      queue_frame(768, 4);
      framing_case("no split, tlast on the beat ahead", 4'b0011);

      note("pixel frame start in place of the last beat of row 1 (lane-cycle 30, group 2), no tlast");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 0, 23, 0, -1, -1);
      queue_rows(0, 1, 768, 1, 0);
      queue_frame(768, 4);
      framing_case("frame start in place of the last beat", 4'b0010);

      note("pixel frame start in place of the last beat of row 1, tlast on beat 22");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 0, 23, 0, 22, -1);
      queue_rows(0, 1, 768, 1, 0);
      queue_frame(768, 4);
      framing_case("frame start in place of the last beat, tlast on the split beat", 4'b0011);

      note("frame start at beat 4 of row 1 on both streams (lane-cycle 5, group 1), tlast on the pixel frame-start beat");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 1, 4, 0, -1, -1);
      start_beat = pixel_last_queue.size();
      queue_frame(768, 4);
      pixel_last_queue[start_beat] = 1;
      framing_case("tlast on a mid-row frame-start beat", 4'b0111);

      note("pixel frame start at beat 4 of row 1, coefficient tlast on beat 3");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 0, 4, 0, -1, -1);
      queue_cut_row(0, 1, 24, 0, -1, 3);
      queue_frame(768, 4);
      framing_case("coefficient tlast on the split beat", 4'b0110);

      note("coefficient frame start at beat 5 of row 1 (lane-cycle 6, group 2), coefficient tlast on beat 4");
      queue_rows(1, 1, 768, 1, 1);
      queue_rows(1, 0, 768, 1, 0);
      queue_cut_row(0, 1, 5, 0, -1, 4);
      queue_frame(768, 4);
      framing_case("coefficient frame start, tlast on the split beat", 4'b0100);

      note("frame start at beat 4 of row 1 on both streams, tlast on beat 3 of both");
      queue_rows(1, 1, 768, 1, 1);
      queue_cut_row(1, 1, 4, 0, 3, 3);
      queue_frame(768, 4);
      framing_case("both streams, tlast on both split beats", 4'b0111);
    endtask

    // Wait until the core's FRAME_COUNT reads a value
    task automatic wait_frame_count_value(logic [31:0] value);
      logic [31:0] data;
      bit done;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        reg_read(FRAME_COUNT_ADDRESS, data, done);
        if (done && data === value) begin
          return;
        end
      end
      fail($sformatf("FRAME_COUNT never read %h (last read %h)", value, data));
    endtask

    // Frames 2^32-3 to 2^32+3 across the FRAME_COUNT wrap, rotation and dither on
    task automatic run_frame_wrap();
      longint start_count;
      bit deposited;
      start_count = 64'h0000_0000_FFFF_FFFD;
      frame_count_deposit(start_count, deposited);
      if (!deposited) begin
        fail("frame_wrap needs the frame count deposit, which this build of the bench leaves out");
        return;
      end
      model.frames_started = start_count;
      note($sformatf("frame count deposited at %0d, plane order %0d", start_count, start_count % 10));
      expect_register(FRAME_COUNT_ADDRESS, start_count[31:0], "FRAME_COUNT after the deposit");

      set_sources(100, 100, -1);
      set_sink(SINK_RANDOM, 80);
      pixel_starts_allowed = 0;
      coef_starts_allowed = 0;
      configure(frame_value(768, 2, 1, 1, 1), 1);
      for (longint f = start_count; f < start_count + 7; f++) begin
        note($sformatf("frame %0d: FRAME_COUNT %h during the frame, plane start %0d, dither index %0d, %s first", f,
                       32'(f + 1), f % 10, f % 64, f % 2 == 1 ? "row 1" : "row 0"));
        queue_frame(768, 2);
        pixel_starts_allowed++;
        coef_starts_allowed++;
        wait_frame_count_value(32'(f + 1));
      end
      checkpoint("across the frame count wrap", 0);
      pixel_starts_allowed = -1;
      coef_starts_allowed = -1;
    endtask

    // Register interface: reset values, strobes, channel order, same-cycle accesses, W1C against a set
    task automatic run_registers();
      logic [31:0] data;
      bit done;
      bit read_done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      longint ar_edge;
      logic [31:0] read_data;
      longint set_edge;
      longint first_set;
      bit final_bit;

      note("reset values and unused addresses");
      expect_register(ID_ADDRESS, ID_VALUE, "ID");
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL");
      expect_register(FRAME_ADDRESS, FRAME_RESET, "FRAME");
      expect_register(STATUS_ADDRESS, 32'h0, "STATUS");
      expect_register(FRAME_COUNT_ADDRESS, 32'h0, "FRAME_COUNT");
      expect_register(ROW_COUNT_ADDRESS, 32'h0, "ROW_COUNT");
      expect_register(12'h018, 32'h0, "address 0x018");
      expect_register(12'h100, 32'h0, "address 0x100");
      expect_register(12'hFFC, 32'h0, "address 0xFFC");
      expect_register(12'h00B, FRAME_RESET, "FRAME at address 0x00B");
      expect_register(12'h003, ID_VALUE, "ID at address 0x003");

      note("writes, strobes and read-only registers");
      reg_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
      expect_register(CTRL_ADDRESS, 32'h1, "CTRL after writing all ones");
      reg_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL after writing 0xFFFFFFFE");
      reg_write_strobe(CTRL_ADDRESS, 32'h1, 4'b0000, done);
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL after a write with no strobe");
      reg_write_strobe(CTRL_ADDRESS, 32'h1, 4'b1110, done);
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL after a write without byte 0");
      reg_write_strobe(CTRL_ADDRESS, 32'h1, 4'b0001, done);
      expect_register(CTRL_ADDRESS, 32'h1, "CTRL after a byte-0 write");
      reg_write(CTRL_ADDRESS, 32'h0);
      reg_write(FRAME_ADDRESS, 32'hFFFF_FFFF & frame_value(2304, 6, 0, 1, 0) | 32'h8000_0000);
      expect_register(FRAME_ADDRESS, (frame_value(2304, 6, 0, 1, 0) | 32'h8000_0000) & FRAME_WRITABLE,
                      "FRAME with bit 31 written");
      reg_write(ID_ADDRESS, 32'h0);
      reg_write(FRAME_COUNT_ADDRESS, 32'h5);
      reg_write(ROW_COUNT_ADDRESS, 32'h7);
      reg_write(12'h018, 32'hFFFF_FFFF);
      expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
      expect_register(FRAME_COUNT_ADDRESS, 32'h0, "FRAME_COUNT after a write");
      expect_register(ROW_COUNT_ADDRESS, 32'h0, "ROW_COUNT after a write");
      expect_register(12'h018, 32'h0, "address 0x018 after a write");
      reg_write(FRAME_ADDRESS, 32'h0);
      check_status("setting_error set");
      reg_write_strobe(STATUS_ADDRESS, 32'hF, 4'b0000, done);
      check_status("setting_error after a W1C with no strobe");
      reg_write(STATUS_ADDRESS, 32'h7);
      check_status("setting_error after clearing the other bits");
      reg_write(STATUS_ADDRESS, 32'h8);
      check_status("setting_error cleared");

      note("AW before W, W before AW, and held responses");
      axi_acquire();
      axi_write_raw(CTRL_ADDRESS, 32'h1, 4'hF, 0, 3, 2, done, aw_edge, w_edge, b_edge);
      if (done) begin
        mirror_write(CTRL_ADDRESS, 32'h1, 4'hF);
      end
      axi_write_raw(CTRL_ADDRESS, 32'h0, 4'hF, 4, 0, 0, done, aw_edge, w_edge, b_edge);
      if (done) begin
        mirror_write(CTRL_ADDRESS, 32'h0, 4'hF);
      end
      axi_read_raw(FRAME_ADDRESS, 3, read_done, read_data, ar_edge);
      if (read_data !== frame_mirror) begin
        fail($sformatf("FRAME read with rready held back gives %h, expected %h", read_data, frame_mirror));
      end
      axi_release();
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL after writes in both channel orders");

      note("read and write of one register in one cycle, and the read one cycle later");
      same_cycle_access(CTRL_ADDRESS, 32'h1, 32'h0, 0);
      same_cycle_access(CTRL_ADDRESS, 32'h0, 32'h1, 1);
      same_cycle_access(FRAME_ADDRESS, frame_value(768, 4, 1, 1, 1), frame_mirror, 0);
      same_cycle_access(FRAME_ADDRESS, frame_value(1536, 2, 0, 0, 1), frame_mirror, 1);

      note("status set in the same edge as its W1C clear");
      measure_update_delay();
      for (int offset = 0; offset < 4; offset++) begin
        status_trial(offset, -1, final_bit);
      end
      first_set = -1;
      foreach (trial_edges[i]) begin
        if (trial_bits[i] && (first_set < 0 || trial_edges[i] < first_set)) begin
          first_set = trial_edges[i];
        end
      end
      set_edge = first_set - 1;
      done = 0;
      foreach (trial_edges[i]) begin
        if (trial_edges[i] == set_edge && !trial_bits[i]) begin
          done = 1;
        end
        if (trial_bits[i] != (trial_edges[i] > set_edge)) begin
          fail($sformatf("status poll at edge %0d gave %0d, which does not fit a set at edge %0d", trial_edges[i],
                         trial_bits[i], set_edge));
        end
      end
      if (first_set < 0 || !done) begin
        fail("could not locate the edge at which pixel_tlast_error sets");
      end else begin
        note($sformatf("pixel_tlast_error sets at register edge %0d of the trial", set_edge));
        status_trial(0, set_edge - 1, final_bit);
        if (final_bit !== 1) begin
          fail("W1C one edge before the set: the bit should read 1");
        end
        status_trial(0, set_edge, final_bit);
        if (final_bit !== 1) begin
          fail("W1C in the same edge as the set: set must win, the bit reads 0");
        end
        status_trial(0, set_edge + 1, final_bit);
        if (final_bit !== 0) begin
          fail("W1C one edge after the set: the bit should read 0");
        end
      end
      apply_resets(1, 1, 4, 4, 0, 0.5, 0);

      note("counters during a frame");
      configure(frame_value(768, 4, 1, 1, 1), 1);
      queue_frame(768, 4);
      queue_frame(768, 4);
      queue_rows(1, 1, 768, 3, 1);
      checkpoint("counters", 0);

      static_register_checks();
    endtask

    // FRAME bit 31 (dither_static) at the register port
    task automatic static_register_checks();
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] current;
      logic [31:0] bad_values[$];
      bit done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      string order_name;

      note("dither_static: every byte strobe, with the address and data together, address first and data first");
      reg_write(FRAME_ADDRESS, frame_value(1536, 2, 1, 1, 1));
      for (int strobe = 0; strobe < 16; strobe++) begin
        for (int order = 0; order < 3; order++) begin
          order_name = order == 0 ? "together" : (order == 1 ? "address first" : "data first");

          // Every byte mix of these two geometries is legal, and bit 31 always asks for a change
          data = frame_value(strobe % 2 == 0 ? 768 : 1536, order == 1 ? 4 : 2, random_below(2), random_below(2),
                             random_below(2), !frame_mirror[DITHER_STATIC]);
          expected = frame_merge(frame_mirror, data, 4'(strobe));
          if (!frame_legal(expected)) begin
            fail($sformatf("scenario: the byte mix %h is not legal", expected));
          end
          axi_acquire();
          axi_write_raw(FRAME_ADDRESS, data, 4'(strobe), order == 2 ? 2 : 0, order == 1 ? 2 : 0, 0, done, aw_edge,
                        w_edge, b_edge);
          if (done) begin
            mirror_write(FRAME_ADDRESS, data, 4'(strobe));
          end
          axi_release();
          if (order != 0 && (aw_edge - w_edge) != (order == 2 ? 2 : -2)) begin
            fail($sformatf("write %s: address taken at register edge %0d and data at %0d", order_name, aw_edge,
                           w_edge));
          end
          expect_register(FRAME_ADDRESS, expected, $sformatf("FRAME after writing %h with strobe %b, %s", data,
                                                             4'(strobe), order_name));
        end
      end
      check_status("dither_static written under every strobe");

      note("dither_static in a read and a write of FRAME in one cycle");
      same_cycle_access(FRAME_ADDRESS, frame_value(768, 4, 1, 1, 1, !frame_mirror[DITHER_STATIC]), frame_mirror, 0);
      same_cycle_access(FRAME_ADDRESS, frame_value(768, 4, 1, 1, 1, !frame_mirror[DITHER_STATIC]), frame_mirror, 1);

      note("dither_static in FRAME writes that are not legal");
      reg_write(FRAME_ADDRESS, frame_value(768, 4, 1, 0, 1));
      current = frame_mirror;
      bad_values = '{frame_value(1000, 4, 1, 0, 1, 1), frame_value(768, 3, 1, 0, 1, 1), frame_value(768, 0, 1, 0, 1, 1),
                     frame_value(33024, 4, 1, 0, 1, 1)};
      foreach (bad_values[i]) begin
        reg_write(FRAME_ADDRESS, bad_values[i]);
        expect_register(FRAME_ADDRESS, current, $sformatf("FRAME after writing %h", bad_values[i]));
        check_status($sformatf("FRAME write %h with dither_static", bad_values[i]));
        if (!status_must[SETTING_ERROR]) begin
          fail("scenario: the bench expected no setting_error");
        end
        clear_status();
      end
      reg_write_strobe(FRAME_ADDRESS, 32'h8000_0001, 4'b1001, done);
      expect_register(FRAME_ADDRESS, current, "FRAME after a write of bytes 3 and 0 that gives row length 769");
      check_status("bytes 3 and 0 giving row length 769");
      clear_status();
      reg_write(FRAME_ADDRESS, frame_value(768, 4, 1, 0, 1, 1));
      current = frame_mirror;
      reg_write(FRAME_ADDRESS, frame_value(768, 6, 1, 0, 1, 0) | 32'h0000_0001);
      expect_register(FRAME_ADDRESS, current, "FRAME with dither_static after a write that clears it and is not legal");
      check_status("illegal write clearing dither_static");
      clear_status();
      reg_write_strobe(FRAME_ADDRESS, 32'h0000_0000, 4'b1000, done);
      expect_register(FRAME_ADDRESS, frame_merge(current, 32'h0000_0000, 4'b1000),
                      "FRAME after a byte-3 write of zero");
      check_status("byte-3 write of zero");
      reg_write_strobe(FRAME_ADDRESS, 32'h8000_0000, 4'b1000, done);
      current = frame_merge(frame_merge(current, 32'h0000_0000, 4'b1000), 32'h8000_0000, 4'b1000);
      expect_register(FRAME_ADDRESS, current, "FRAME after a byte-3 write of 0x80");
      check_status("byte-3 write of 0x80");

      note("dither_static over a core reset alone and over a register reset alone");
      apply_resets(1, 0, 4, 0, 0, 0.5, 0);
      expect_register(FRAME_ADDRESS, current, "FRAME with dither_static after a core reset");
      apply_resets(0, 1, 4, 4, 0, 0.5, 1);
      expect_reset_registers("dither_static after a register reset");
    endtask

    // Write and read one register with both transfers in one cycle, or with the read one cycle later
    task automatic same_cycle_access(logic [11:0] address, logic [31:0] value, logic [31:0] old_value, bit one_later);
      bit done;
      bit read_done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      longint ar_edge;
      logic [31:0] read_data;
      logic [31:0] stored;
      stored = value & (address == CTRL_ADDRESS ? 32'h1 : FRAME_WRITABLE);
      axi_acquire();
      @(posedge clk_reg);
      fork
        axi_write_raw(address, value, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
        begin
          if (one_later) begin
            @(posedge clk_reg);
          end
          axi_read_raw(address, 0, read_done, read_data, ar_edge);
        end
      join
      if (done) begin
        mirror_write(address, value, 4'hF);
      end
      if (ar_edge != aw_edge + (one_later ? 1 : 0)) begin
        fail($sformatf("read address taken at edge %0d, write at %0d: not the intended edges", ar_edge, aw_edge));
      end
      if (!one_later && read_data !== old_value) begin
        fail($sformatf("read of %h in the cycle of the write returns %h, expected the old value %h", address,
                       read_data, old_value));
      end
      if (one_later && read_data !== stored) begin
        fail($sformatf("read of %h in the cycle after the write returns %h, expected the new value %h", address,
                       read_data, stored));
      end
      axi_release();
      expect_register(address, stored, $sformatf("register %h after the same-cycle write", address));
    endtask

    // One trial from fresh resets: enable, two beats, the first with an early tlast; poll STATUS or clear it at one edge
    task automatic status_trial(int poll_offset, longint clear_at, output bit final_bit);
      longint base;
      longint handshake;
      bit done;
      bit read_done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      longint ar_edge;
      logic [31:0] read_data;
      set_sink(SINK_READY);
      set_sources(100, 100, -1);
      flush_sources();
      apply_resets(1, 1, 6, 6, 0, 0.5, 0);
      base = reg_edge;
      pixel_pause = 1;
      coef_pause = 1;
      queue_pixel(random_pixel_beat(), 1, 1);
      queue_pixel(random_pixel_beat(), 0, 0);
      queue_coef(random_coef_beat(), 1, 0);
      queue_coef(random_coef_beat(), 0, 0);
      axi_acquire();
      axi_write_raw(CTRL_ADDRESS, 32'h1, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
      inputs_stopped = 0;
      mirror_write(CTRL_ADDRESS, 32'h1, 4'hF);

      // Release both beats at a fixed edge, clear of the CTRL write
      while (reg_edge < base + 10) begin
        @(posedge clk_reg);
      end
      pixel_pause = 0;
      coef_pause = 0;
      if (clear_at < 0) begin
        repeat (poll_offset) @(posedge clk_reg);
        for (int i = 0; i < 12; i++) begin
          axi_read_raw(STATUS_ADDRESS, 0, read_done, read_data, ar_edge);
          trial_edges.push_back(ar_edge - base);
          trial_bits.push_back(read_data[PIXEL_TLAST_ERROR]);
        end
        final_bit = read_data[PIXEL_TLAST_ERROR];
      end else begin
        handshake = clear_at - write_update_delay;
        while (reg_edge < base + handshake - 1) begin
          @(posedge clk_reg);
        end
        axi_write_raw(STATUS_ADDRESS, 32'h1, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
        if (aw_edge - base != handshake) begin
          fail($sformatf("W1C taken at edge %0d of the trial, intended %0d", aw_edge - base, handshake));
        end
        reg_cycles(12);
        axi_read_raw(STATUS_ADDRESS, 0, read_done, read_data, ar_edge);
        final_bit = read_data[PIXEL_TLAST_ERROR];
      end
      axi_release();
    endtask

    // Find the edge at which a write takes effect, counted from its AW and W handshake
    task automatic measure_update_delay();
      bit done;
      bit read_done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      longint ar_edge;
      logic [31:0] read_data;
      logic [31:0] value;
      int first_new;
      first_new = -1;
      for (int lag = 0; lag <= 3; lag++) begin
        value = {31'b0, ~ctrl_mirror[0]};
        axi_acquire();
        @(posedge clk_reg);
        fork
          axi_write_raw(CTRL_ADDRESS, value, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
          begin
            repeat (lag) @(posedge clk_reg);
            axi_read_raw(CTRL_ADDRESS, 0, read_done, read_data, ar_edge);
          end
        join
        mirror_write(CTRL_ADDRESS, value, 4'hF);
        axi_release();
        if (ar_edge - aw_edge != lag) begin
          fail($sformatf("read address taken %0d edges after the write, intended %0d", ar_edge - aw_edge, lag));
        end
        if (first_new < 0 && read_data === value) begin
          first_new = lag;
        end
      end
      write_update_delay = first_new - 1;
      if (write_update_delay != 0) begin
        fail($sformatf("a write takes effect %0d register edges after the edge of its transfer, expected at that edge",
                       write_update_delay));
      end
      reg_write(CTRL_ADDRESS, 32'h0);
    endtask

    // Core reset alone: mid-traffic, with a full coefficient FIFO, across the enable crossing, with an event in flight
    task automatic run_reset_core();
      int length;
      longint target;
      longint taken;
      longint pixels_before;
      longint coefs_before;
      bit done;
      bit read_done;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      logic [31:0] settings;
      settings = frame_value(768, 4, 1, 1, 1);
      configure(settings, 1);
      set_sources(100, 100, -1);
      set_sink(SINK_RANDOM, 70);

      note("core resets in mid-traffic, minimum length and longer");
      for (int i = 0; i < 8; i++) begin
        queue_frame(768, 4);
      end
      for (int i = 0; i < 8; i++) begin
        core_cycles(random_range(80, 500));
        length = i < 3 ? 4 : random_range(5, 16);
        note($sformatf("core reset of %0d cycles", length));
        apply_resets(1, 0, length, 0, random_below(2), 0.1 + 0.8 * real'(random_below(100)) / 100.0, 0);
        expect_register(CTRL_ADDRESS, 32'h1, "CTRL kept over a core reset");
        expect_register(FRAME_ADDRESS, settings, "FRAME kept over a core reset");
      end
      wait_sources_empty("core resets");
      checkpoint("core resets in mid-traffic", 0);

      note("core reset with a full coefficient FIFO");
      pixel_pause = 1;
      for (int i = 0; i < 12; i++) begin
        queue_frame(768, 4);
      end
      taken = coef_accepted;
      while (1) begin
        target = coef_accepted;
        core_cycles(64);
        if (coef_accepted == target) begin
          break;
        end
      end
      note($sformatf("%0d coefficient beats (%0d words) taken before the FIFO filled", coef_accepted - taken,
                     32 * (coef_accepted - taken)));
      if (coef_accepted - taken < 256) begin
        fail($sformatf("the coefficient FIFO filled at %0d words, fewer than 8,192", 32 * (coef_accepted - taken)));
      end
      apply_resets(1, 0, 4, 0, 0, 0.5, 0);
      flush_sources();
      pixel_pause = 0;
      queue_frame(768, 4);
      queue_frame(768, 4);
      wait_sources_empty("after a full FIFO");
      checkpoint("core reset with a full FIFO", 0);

      note("core reset in each core cycle of the enable crossing");
      for (int offset = 0; offset < 6; offset++) begin
        reg_write(CTRL_ADDRESS, 32'h0);
        queue_frame(768, 4);
        axi_acquire();
        @(posedge clk_reg);
        inputs_stopped = 0;
        enable_writes++;
        fork
          axi_write_raw(CTRL_ADDRESS, 32'h1, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
          apply_resets(1, 0, 4, 0, 2 + offset, 0.5, 0);
        join
        if (aw_edge < 0) begin
          fail("CTRL write not taken during the core reset");
        end
        inputs_stopped = 0;
        mirror_write(CTRL_ADDRESS, 32'h1, 4'hF);
        axi_release();
        checkpoint($sformatf("core reset %0d core cycles after the CTRL write took effect", offset), 0);
      end

      note("core resets with the enable clear while both streams offer beats");
      for (int offset = 0; offset < 4; offset++) begin
        reg_write(CTRL_ADDRESS, 32'h0);
        queue_frame(768, 4);
        core_cycles(8);
        pixels_before = pixel_accepted;
        coefs_before = coef_accepted;
        apply_resets(1, 0, 4 + offset, 0, offset, 0.1 + 0.25 * real'(offset), 0);
        core_cycles(24);
        expect_none_accepted(pixels_before, coefs_before, $sformatf("core reset of %0d cycles with the enable clear",
                                                                     4 + offset));
        reg_write(CTRL_ADDRESS, 32'h1);
        wait_sources_empty("enable clear over a core reset");
        checkpoint($sformatf("frame after a core reset of %0d cycles with the enable clear", 4 + offset), 0);
      end

      note("enable cleared before, during and after a core reset, beats offered from the reset on");
      for (int delay = 0; delay < 12; delay++) begin
        pixels_before = pixel_accepted;
        coefs_before = coef_accepted;
        fork
          begin
            core_cycles(delay);
            reg_write(CTRL_ADDRESS, 32'h0);
          end
          apply_resets(1, 0, 4, 0, 0, 0.5, 0);
          begin
            wait (core_in_reset);
            queue_frame(768, 4);
          end
        join
        core_cycles(24);
        note($sformatf("enable cleared %0d core cycles after the reset began: %0d pixel and %0d coefficient beats taken",
                       delay, pixel_accepted - pixels_before, coef_accepted - coefs_before));
        reg_write(CTRL_ADDRESS, 32'h1);
        wait_sources_empty("enable cleared around a core reset");
        checkpoint($sformatf("enable cleared %0d core cycles after a core reset began", delay), 0);
      end

      note("core reset with a tlast error in flight");
      for (int offset = 0; offset < 12; offset++) begin
        queue_frame(768, 4);
        pixel_last_queue[pixel_last_queue.size() - 4 * 24 + 2] = 1;
        target = pixel_presented + 3;
        while (pixel_accepted < target) begin
          core_cycles(1);
        end
        apply_resets(1, 0, 4, 0, offset, 0.5, 0);
        queue_frame(768, 4);
        wait_sources_empty("tlast error in flight");
        checkpoint($sformatf("core reset %0d cycles after the bad beat", offset));
      end

      note("dither_static over a core reset in mid-traffic: FRAME keeps the bit, later frames keep frame 0's pattern");
      settings = frame_value(768, 2, 1, 1, 1, 1);
      reg_write(FRAME_ADDRESS, settings);
      for (int i = 0; i < 3; i++) begin
        queue_frame(768, 2);
      end
      core_cycles(random_range(150, 400));
      apply_resets(1, 0, 4, 0, random_below(2), 0.5, 0);
      expect_register(FRAME_ADDRESS, settings, "FRAME with dither_static after a core reset");

      // Start both streams afresh, since the reset took coefficient beats that ran ahead of the pixels
      flush_sources();
      for (int i = 0; i < 4; i++) begin
        queue_frame(768, 2);
      end
      wait_sources_empty("static frames after a core reset");
      checkpoint("static frames after a core reset", 0);
      if (reference_model().frames_started < 3) begin
        fail($sformatf("only %0d frames started after the core reset, too few to show the static pattern",
                       reference_model().frames_started));
      end
    endtask

    // Register reset alone: mid-traffic, during responses, with an event in flight, against the FRAME copy
    task automatic run_reset_reg();
      logic [31:0] settings;
      logic [31:0] data;
      bit done;
      bit read_done;
      longint ar_edge;
      longint aw_edge;
      longint w_edge;
      longint b_edge;
      longint target;
      settings = frame_value(768, 4, 0, 1, 0);
      configure(settings, 1);
      set_sources(100, 100, 4);
      set_sink(SINK_RANDOM, 70);

      note("register resets in mid-traffic; the core keeps its frame copy");
      for (int i = 0; i < 8; i++) begin
        queue_frame(768, 4);
      end
      for (int i = 0; i < 6; i++) begin
        core_cycles(random_range(100, 600));
        apply_resets(0, 1, i < 2 ? 4 : random_range(5, 10), i < 2 ? 4 : random_range(5, 10), random_below(2),
                     0.1 + 0.8 * real'(random_below(100)) / 100.0, 1);
        expect_reset_registers("after a register reset");

        // New options only when every frame that the model started has copied its settings in the core
        reg_read(FRAME_COUNT_ADDRESS, data, done);
        if (done && data == model.frame_count_value() && i % 2 == 1) begin
          settings = frame_value(768, 4, random_below(2), random_below(2), random_below(2));
          note($sformatf("new options after the reset: dither %0d, plane rotation %0d, pair rotation %0d",
                         settings[28], settings[29], settings[30]));
        end else begin
          settings = model.frame_register;
        end
        configure(settings, 1);
      end
      wait_sources_empty("register resets");
      checkpoint("register resets in mid-traffic", 0);

      note("register reset in each core cycle of a read response");
      for (int offset = 0; offset < 6; offset++) begin
        axi_acquire();
        reset_caller_holds_axi = 1;
        fork
          axi_read_raw(FRAME_ADDRESS, offset % 2 == 0 ? 0 : 2, read_done, data, ar_edge);
          apply_resets(0, 1, 4, 4, offset, 0.5, 1);
        join
        reset_caller_holds_axi = 0;
        axi_release();
        configure(settings, 1);
      end

      note("register reset in each core cycle of a write response");
      for (int offset = 0; offset < 6; offset++) begin
        axi_acquire();
        reset_caller_holds_axi = 1;
        fork
          axi_write_raw(FRAME_ADDRESS, settings, 4'hF, 0, 0, offset % 2 == 0 ? 0 : 2, done, aw_edge, w_edge, b_edge);
          apply_resets(0, 1, 4, 4, offset, 0.5, 2);
        join
        reset_caller_holds_axi = 0;
        axi_release();
        configure(settings, 1);
      end
      checkpoint("register resets during responses", 0);

      note("register reset with a tlast error in flight");
      set_sources(100, 100, -1);
      for (int offset = 0; offset < 12; offset++) begin
        queue_frame(768, 4);
        pixel_last_queue[pixel_last_queue.size() - 4 * 24 + 2] = 1;
        target = pixel_presented + 3;
        while (pixel_accepted < target) begin
          core_cycles(1);
        end
        apply_resets(0, 1, 4, 4, offset, 0.5, 1);
        configure(settings, 1);
        wait_sources_empty("tlast error in flight");
        checkpoint($sformatf("register reset %0d core cycles after the bad beat", offset));
      end

      note("register reset just before the core copies FRAME");
      frame_copy_sweep();

      note("dither_static over a register reset in mid-frame: the frame keeps its static copy");
      settings = frame_value(768, 4, 1, 1, 1, 1);
      configure(settings, 1);
      set_sink(SINK_RANDOM, 70);
      for (int i = 0; i < 3; i++) begin
        queue_frame(768, 4);
      end
      hold_pixels_at(pixel_presented + 2 * 96 + 24 + 6, "static frames before a register reset");
      expect_register(FRAME_COUNT_ADDRESS, 32'd3, "FRAME_COUNT with the pixels held in the third static frame");
      reg_read(ROW_COUNT_ADDRESS, data, done);
      if (!done || data == 0 || data >= 4) begin
        fail($sformatf("ROW_COUNT reads %0d with the pixels held in row 1, so the register reset is not in mid-frame",
                       data));
      end
      apply_resets(0, 1, 4, 4, 0, 0.5, 1);
      expect_reset_registers("dither_static after a register reset");

      // Write FRAME before the enable, so the next frame copies the new value and not the reset value
      configure(frame_value(768, 4, 1, 1, 1, 0), 1);
      pixel_stop_at = -1;
      queue_frame(768, 4);
      queue_frame(768, 4);
      wait_sources_empty("static frame over a register reset");
      checkpoint("static frame over a register reset", 0);
    endtask

    // Start a frame at each core cycle around a register reset; the copy is the old or the rewritten value
    task automatic frame_copy_sweep();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] values[$];
      string names[$];
      old_value = frame_value(768, 4, 0, 0, 0);
      new_value = frame_value(1536, 4, 1, 0, 0);
      set_sources(100, 100, -1);
      set_sink(SINK_READY);
      configure(old_value, 1);
      queue_pixel(random_pixel_beat(), 1, 0);
      coef_pause = 1;
      checkpoint("before the FRAME copy sweep");
      for (int offset = -4; offset <= 14; offset++) begin
        configure(old_value, 1);
        queue_beats(0, 1, 24, 1);
        queue_beats(1, 0, 3, 0);
        queue_pixel(random_pixel_beat(), 1, 0);
        core_cycles(20);
        values = '{old_value, new_value, FRAME_RESET};
        names = '{"old", "rewritten", "reset"};
        open_candidates(values, names);
        @(posedge clk_reg);
        fork
          begin
            repeat (offset < 0 ? 0 : offset) @(posedge clk_core);
            coef_pause = 0;
          end
          begin
            apply_resets(0, 1, 4, 4, offset < 0 ? -offset : 0, 0.5, 0);
            configure(new_value, 1);
          end
        join
        checkpoint($sformatf("FRAME copy with the coefficients %0d core cycles after the reset", offset));
        coef_pause = 1;
      end
      coef_pause = 0;
      apply_resets(1, 0, 4, 0, 0, 0.5, 0);
      flush_sources();
    endtask

    // Both resets together, at random times and lengths
    task automatic run_reset_both();
      logic [31:0] settings;
      longint pixels_before;
      longint coefs_before;
      settings = frame_value(1536, 2, 1, 1, 1);
      configure(settings, 1);
      set_sources(90, 90, 6);
      set_sink(SINK_RANDOM, 60);
      for (int i = 0; i < 10; i++) begin
        queue_frame(1536, 2);
      end
      for (int i = 0; i < 8; i++) begin
        core_cycles(random_range(100, 800));
        note("core and register reset");
        apply_resets(1, 1, i < 2 ? 4 : random_range(4, 12), i < 2 ? 4 : random_range(4, 9), random_below(3),
                     0.1 + 0.8 * real'(random_below(100)) / 100.0, 2);
        expect_register(FRAME_ADDRESS, settings, "FRAME restored after both resets");
        reg_write(CTRL_ADDRESS, 32'h1);
      end

      note("both resets, the core released after the register reset has cleared the enable");
      wait_sources_empty("before the long core resets");
      checkpoint("before the long core resets", 0);
      for (int i = 0; i < 3; i++) begin
        pixels_before = pixel_accepted;
        coefs_before = coef_accepted;
        fork
          apply_resets(1, 1, 14 + 2 * i, 4, i, 0.2 + 0.3 * real'(i), 0);
          begin
            wait (core_in_reset);
            queue_frame(1536, 2);
          end
        join
        core_cycles(24);
        expect_none_accepted(pixels_before, coefs_before, $sformatf("core reset of %0d cycles after a register reset",
                                                                     14 + 2 * i));
        configure(settings, 1);
        wait_sources_empty("frame after both resets");
        checkpoint($sformatf("frame after a core reset of %0d cycles and a register reset", 14 + 2 * i), 0);
      end

      note("both resets in each core cycle of the enable crossing");
      for (int offset = 0; offset < 4; offset++) begin
        reg_write(CTRL_ADDRESS, 32'h0);
        axi_acquire();
        @(posedge clk_reg);
        inputs_stopped = 0;
        enable_writes++;
        fork
          begin
            bit done;
            longint aw_edge;
            longint w_edge;
            longint b_edge;
            axi_write_raw(CTRL_ADDRESS, 32'h1, 4'hF, 0, 0, 0, done, aw_edge, w_edge, b_edge);
          end
          apply_resets(1, 1, 4, 4, 2 + offset, 0.5, 0);
        join
        axi_release();
        configure(settings, 1);
      end
      wait_sources_empty("both resets");
      checkpoint("both resets", 0);
    endtask

    // Finish with a verdict
    task automatic finish_run();
      if (beats_expected() != 0) begin
        fail($sformatf("%0d expected plane-write beats never came", beats_expected()));
      end
      if (candidates.size() > 0) begin
        fail("a FRAME copy was never resolved");
      end
      finishing = 1;
      note($sformatf("summary: %0d beats checked, %0d rows issued and %0d sent (%0d lone), %0d lane-cycles, %0d fill lane-cycles",
                     beats_checked, model.rows_issued, model.rows_sent, model.lone_rows, model.lane_cycles,
                     model.fill_cycles));
      note($sformatf("summary: %0d pixel and %0d coefficient beats accepted, %0d and %0d groups discarded, %0d reads, %0d writes",
                     pixel_accepted, coef_accepted, model.pixel.discarded, model.coef.discarded, reads_done,
                     writes_done));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures in %s", failures, test_name);
      end
      $finish;
    endtask
  endclass

  sfs_bench steps;

  // Frame count deposit for the wrap run
  // No run can reach 2^32 frames through the ports, so the wrap run writes the core's frame count and its
  // mod-10 copy directly. That reaches inside the design and names RTL registers, so only a build with
  // SFS_FRAME_COUNT_DEPOSIT has it. The design's bench list never defines it, so the netlist runs never do.
  task automatic frame_count_deposit(longint value, output bit done);
`ifdef SFS_FRAME_COUNT_DEPOSIT
    dut.u_frontend.u_issue.frame_count <= value[31:0];
    dut.u_frontend.u_issue.count_mod10 <= 4'(value % 10);
    done = 1;
`else
    done = 0;
`endif
  endtask

  // Clocks
  initial begin
    clk_core = 0;
    clk_reg = 0;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low);
      clk_core = 1;
      clk_reg = ~clk_reg;
      #(core_high);
      clk_core = 0;
    end
  end

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge clk_reg) begin
    reg_edge <= reg_edge + 1;
  end

  // Pixel source
  always @(posedge clk_core) begin : pixel_source
    bit waiting;
    waiting = s_pix_tvalid;
    if (armed && !finishing && inputs_stopped && s_pix_tready !== 0) begin
      steps.fail($sformatf("s_pix_tready is %b while the enable is clear", s_pix_tready));
    end
    if (s_pix_tvalid && s_pix_tready) begin
      if (inputs_stopped) begin
        steps.fail("pixel beat accepted while the enable is clear");
      end
      steps.accept_pixel(s_pix_tdata, s_pix_tuser, s_pix_tlast);
      pixel_accepted++;
      last_activity_edge = core_edge;
      waiting = 0;
    end
    if (!waiting) begin
      if (pixel_data_queue.size() > 0 && !pixel_pause && !(pixel_user_queue[0] && pixel_starts_allowed == 0)
          && (pixel_stop_at < 0 || pixel_presented < pixel_stop_at) && steps.chance(pixel_valid_percent)) begin
        pixel_presented++;
        s_pix_tdata <= pixel_data_queue.pop_front();
        s_pix_tuser <= pixel_user_queue[0];
        s_pix_tlast <= pixel_last_queue.pop_front();
        if (pixel_user_queue.pop_front() && pixel_starts_allowed > 0) begin
          pixel_starts_allowed--;
        end
        s_pix_tvalid <= 1;
      end else begin
        s_pix_tvalid <= 0;
      end
    end
  end

  // Coefficient source, optionally kept within a lead of the pixel stream
  always @(posedge clk_core) begin : coef_source
    bit waiting;
    waiting = s_coef_tvalid;
    if (armed && !finishing && inputs_stopped && s_coef_tready !== 0) begin
      steps.fail($sformatf("s_coef_tready is %b while the enable is clear", s_coef_tready));
    end
    if (s_coef_tvalid && s_coef_tready) begin
      if (inputs_stopped) begin
        steps.fail("coefficient beat accepted while the enable is clear");
      end
      steps.accept_coef(s_coef_tdata, s_coef_tuser, s_coef_tlast);
      coef_accepted++;
      last_activity_edge = core_edge;
      waiting = 0;
    end
    if (!waiting) begin
      if (coef_data_queue.size() > 0 && !coef_pause && !(coef_user_queue[0] && coef_starts_allowed == 0)
          && (coef_lead < 0 || coef_accepted < pixel_accepted + coef_lead)
          && (coef_stop_at < 0 || coef_presented < coef_stop_at) && steps.chance(coef_valid_percent)) begin
        coef_presented++;
        s_coef_tdata <= coef_data_queue.pop_front();
        s_coef_tuser <= coef_user_queue[0];
        s_coef_tlast <= coef_last_queue.pop_front();
        if (coef_user_queue.pop_front() && coef_starts_allowed > 0) begin
          coef_starts_allowed--;
        end
        s_coef_tvalid <= 1;
      end else begin
        s_coef_tvalid <= 0;
      end
    end
  end

  // Register-interface pins
  // The master's procedures live in a class, and a simulator may not propagate a class method's write into the
  // design's combinational logic until the next clock edge. The class triggers axi_drive instead, and this module
  // process drives the pins.
  always @(axi_drive) begin
    s_axil_awaddr <= axi_awaddr;
    s_axil_awvalid <= axi_awvalid;
    s_axil_wdata <= axi_wdata;
    s_axil_wstrb <= axi_wstrb;
    s_axil_wvalid <= axi_wvalid;
    s_axil_bready <= axi_bready;
    s_axil_araddr <= axi_araddr;
    s_axil_arvalid <= axi_arvalid;
    s_axil_rready <= axi_rready;
  end

  // Plane-write sink
  always @(posedge clk_core) begin : plane_sink
    case (sink_mode)
      SINK_READY: m_pln_tready <= 1;
      SINK_HALF: m_pln_tready <= ~m_pln_tready;
      SINK_RANDOM: m_pln_tready <= steps.chance(sink_percent);
      default: m_pln_tready <= 0;
    endcase
  end

  // Plane-write monitor: every beat against the model, and held values outside a beat
  always @(posedge clk_core) begin : plane_monitor
    if (armed && !finishing) begin
      if (core_in_reset) begin
        core_reset_edges++;
        if (core_reset_edges >= 5 && (m_pln_tdata !== '0 || m_pln_row !== '0 || m_pln_plane !== '0
                                      || m_pln_tlast !== 0)) begin
          steps.fail($sformatf("plane-write outputs not zero at core edge %0d after rst_core_n fell", core_reset_edges));
        end
        if (m_pln_tvalid !== 0 || s_pix_tready !== 0 || s_coef_tready !== 0) begin
          steps.fail("a core handshake output is high while rst_core_n is low");
        end
        if (m_pln_tdata !== held_data) begin
          if (m_pln_tdata !== '0) begin
            steps.fail($sformatf("m_pln_tdata changes to %h, not zero, at core edge %0d after rst_core_n fell (held %h, tvalid %b)", m_pln_tdata, core_reset_edges, held_data, m_pln_tvalid));
          end
          held_data = '0;
        end
        if (m_pln_row !== held_row) begin
          if (m_pln_row !== '0) begin
            steps.fail($sformatf("m_pln_row changes to %h, not zero, at core edge %0d after rst_core_n fell (held %h, tvalid %b)", m_pln_row, core_reset_edges, held_row, m_pln_tvalid));
          end
          held_row = '0;
        end
        if (m_pln_plane !== held_plane) begin
          if (m_pln_plane !== '0) begin
            steps.fail($sformatf("m_pln_plane changes to %h, not zero, at core edge %0d after rst_core_n fell (held %h, tvalid %b)", m_pln_plane, core_reset_edges, held_plane, m_pln_tvalid));
          end
          held_plane = '0;
        end
        if (m_pln_tlast !== held_last) begin
          if (m_pln_tlast !== 0) begin
            steps.fail($sformatf("m_pln_tlast changes to %h, not zero, at core edge %0d after rst_core_n fell (held %h, tvalid %b)", m_pln_tlast, core_reset_edges, held_last, m_pln_tvalid));
          end
          held_last = 0;
        end
      end else if (m_pln_tvalid === 1) begin
        if (beat_waiting && (m_pln_tdata !== held_data || m_pln_row !== held_row || m_pln_plane !== held_plane
                             || m_pln_tlast !== held_last)) begin
          steps.fail("a plane-write beat changed before it was accepted");
        end
        held_data = m_pln_tdata;
        held_row = m_pln_row;
        held_plane = m_pln_plane;
        held_last = m_pln_tlast;
        if (m_pln_tready) begin
          steps.check_plane_beat();
          beat_waiting = 0;
          last_activity_edge = core_edge;
        end else begin
          beat_waiting = 1;
        end
      end else begin
        if (m_pln_tvalid !== 0) begin
          steps.fail("m_pln_tvalid is unknown");
        end
        if (beat_waiting) begin
          steps.fail("m_pln_tvalid fell before the beat was accepted");
          beat_waiting = 0;
        end
        if (m_pln_tdata !== held_data || m_pln_row !== held_row || m_pln_plane !== held_plane
            || m_pln_tlast !== held_last) begin
          steps.fail($sformatf("plane-write outputs changed outside a valid beat (row %0d plane %0d tlast %0d, held %0d %0d %0d)",
                         m_pln_row, m_pln_plane, m_pln_tlast, held_row, held_plane, held_last));
          held_data = m_pln_tdata;
          held_row = m_pln_row;
          held_plane = m_pln_plane;
          held_last = m_pln_tlast;
        end
      end
      if (s_axil_rvalid !== 1 && s_axil_rdata !== '0) begin
        steps.fail("s_axil_rdata is not zero while s_axil_rvalid is low");
      end
    end
  end

  // Register-interface monitor
  always @(posedge clk_reg) begin : register_monitor
    if (armed && !finishing) begin
      if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00) begin
        steps.fail($sformatf("response is not OKAY (bresp %b rresp %b)", s_axil_bresp, s_axil_rresp));
      end
      if (s_axil_rvalid !== 1 && s_axil_rdata !== '0) begin
        steps.fail("s_axil_rdata is not zero while s_axil_rvalid is low");
      end
      if (reg_in_reset && (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0
                           || s_axil_bvalid !== 0 || s_axil_rvalid !== 0)) begin
        steps.fail("a register handshake output is high while rst_reg_n is low");
      end

      // Ready rules of the register interface, once the reset release has passed
      if (!reg_in_reset && reg_edges_out_of_reset > 5) begin
        if (s_axil_bvalid === 1 && (s_axil_awready !== 0 || s_axil_wready !== 0)) begin
          steps.fail($sformatf("awready %b wready %b while bvalid is high", s_axil_awready, s_axil_wready));
        end
        if (s_axil_arready !== !s_axil_rvalid) begin
          steps.fail($sformatf("arready %b while rvalid is %b", s_axil_arready, s_axil_rvalid));
        end
      end
      reg_edges_out_of_reset = reg_in_reset ? 0 : reg_edges_out_of_reset + 1;

      // A write channel stays closed from its transfer until the response is taken
      if (!reg_in_reset && address_pending && s_axil_awready !== 0) begin
        steps.fail("awready is high while a write is pending");
      end
      if (!reg_in_reset && data_pending && s_axil_wready !== 0) begin
        steps.fail("wready is high while a write is pending");
      end
      if (reg_in_reset || (s_axil_bvalid === 1 && s_axil_bready === 1)) begin
        address_pending = 0;
        data_pending = 0;
      end
      if (!reg_in_reset && s_axil_awvalid === 1 && s_axil_awready === 1) begin
        address_pending = 1;
      end
      if (!reg_in_reset && s_axil_wvalid === 1 && s_axil_wready === 1) begin
        data_pending = 1;
      end

      // Every response answers one request
      if (reg_in_reset) begin
        address_reads = 0;
        responses_read = 0;
        address_writes = 0;
        data_writes = 0;
        responses_written = 0;
      end else begin
        address_reads += (s_axil_arvalid && s_axil_arready) ? 1 : 0;
        address_writes += (s_axil_awvalid && s_axil_awready) ? 1 : 0;
        data_writes += (s_axil_wvalid && s_axil_wready) ? 1 : 0;
        if (s_axil_rvalid === 1 && s_axil_rready === 1) begin
          responses_read++;
          if (responses_read > address_reads) begin
            steps.fail($sformatf("read response %0d handed over with only %0d read addresses taken", responses_read,
                                 address_reads));
            responses_read = address_reads;
          end
        end
        if (s_axil_bvalid === 1 && s_axil_bready === 1) begin
          responses_written++;
          if (responses_written > address_writes || responses_written > data_writes) begin
            steps.fail($sformatf("write response %0d handed over with %0d addresses and %0d data beats taken",
                                 responses_written, address_writes, data_writes));
            responses_written = address_writes < data_writes ? address_writes : data_writes;
          end
        end
      end
    end
  end

  // No transfer completes while its domain's reset pin is low
  property no_core_transfer_in_reset;
    @(posedge clk_core) disable iff (!armed)
      !rst_core_n |-> !(s_pix_tvalid && s_pix_tready) && !(s_coef_tvalid && s_coef_tready)
                      && !(m_pln_tvalid && m_pln_tready) && !s_pix_tready && !s_coef_tready && !m_pln_tvalid;
  endproperty

  property no_register_transfer_in_reset;
    @(posedge clk_reg) disable iff (!armed)
      !rst_reg_n |-> !(s_axil_awvalid && s_axil_awready) && !(s_axil_wvalid && s_axil_wready)
                     && !(s_axil_arvalid && s_axil_arready) && !(s_axil_bvalid && s_axil_bready)
                     && !(s_axil_rvalid && s_axil_rready) && !s_axil_awready && !s_axil_wready
                     && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endproperty

  assert_core_reset: assert property (no_core_transfer_in_reset)
    else steps.fail("assertion: a core transfer completed while rst_core_n was low");

  assert_register_reset: assert property (no_register_transfer_in_reset)
    else steps.fail("assertion: a register transfer completed while rst_reg_n was low");



  // Stop early after several failures
  always @(posedge clk_core) begin
    if (failures >= failure_limit && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: stopped after %0d failures in %s", failures, test_name);
      $finish;
    end
  end

  // Watchdog on simulated time
  initial begin
    real limit_us;
    limit_us = 100.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    steps.fail($sformatf("watchdog: %s still running after %0.1f us", test_name, limit_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Main sequence
  initial begin
    steps = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    failure_limit = 8;
    void'($value$plusargs("failure_limit=%d", failure_limit));
    steps.reseed(seed);
    failures = 0;
    armed = 0;
    finishing = 0;
    core_edge = 0;
    reg_edge = 0;
    model = new();
    status_must = '0;
    status_may = '0;
    status_pending = '0;
    ctrl_mirror = '0;
    frame_mirror = FRAME_RESET;
    pixel_valid_percent = 100;
    pixel_starts_allowed = -1;
    pixel_pause = 0;
    pixel_accepted = 0;
    pixel_presented = 0;
    pixel_stop_at = -1;
    coef_valid_percent = 100;
    coef_starts_allowed = -1;
    coef_lead = -1;
    coef_pause = 0;
    coef_accepted = 0;
    coef_presented = 0;
    coef_stop_at = -1;
    sink_mode = SINK_READY;
    sink_percent = 100;
    held_data = '0;
    held_row = '0;
    held_plane = '0;
    held_last = 0;
    beat_waiting = 0;
    beats_checked = 0;
    last_activity_edge = 0;
    core_in_reset = 0;
    core_reset_edges = 0;
    reg_in_reset = 0;
    reg_edges_out_of_reset = 0;
    address_reads = 0;
    responses_read = 0;
    address_writes = 0;
    data_writes = 0;
    responses_written = 0;
    address_pending = 0;
    data_pending = 0;
    reg_reset_epoch = 0;
    resets_active = 0;
    core_reset_epoch = 0;
    inputs_stopped = 0;
    axi_tickets = 0;
    axi_serving = 0;
    reset_caller_holds_axi = 0;
    enable_writes = 0;
    background_stop = 0;
    random_resets_on = 0;
    write_update_delay = 0;
    reads_done = 0;
    writes_done = 0;
    capture_on = 0;
    s_pix_tdata = '0;
    s_pix_tvalid = 0;
    s_pix_tuser = 0;
    s_pix_tlast = 0;
    s_coef_tdata = '0;
    s_coef_tvalid = 0;
    s_coef_tuser = 0;
    s_coef_tlast = 0;
    m_pln_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 1;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 1;
    scan_en = 0;
    scan_in = '0;
    steps.note($sformatf("seed %0d, clk_core period %0.4f ns (toggled at %0.3f ns), clk_reg twice that", seed, period_ns,
                   core_period));
    steps.power_on();
    case (test_name)
      "workload": steps.run_workload();
      "random": steps.run_random(0);
      "random_resets": steps.run_random(1);
      "frames": steps.run_frames();
      "enable": steps.run_enable();
      "framing": steps.run_framing();
      "framing_split": steps.run_framing_split();
      "frame_wrap": steps.run_frame_wrap();
      "registers": steps.run_registers();
      "reset_core": steps.run_reset_core();
      "reset_reg": steps.run_reset_reg();
      "reset_both": steps.run_reset_both();
      default: steps.fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule

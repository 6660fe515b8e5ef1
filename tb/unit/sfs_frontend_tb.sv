// Front end unit testbench

module sfs_frontend_tb;

  parameter int LANES = 24;
  localparam int GROUPS = LANES / 8;
  localparam int HALF_DELAY_MAX = 40;
  localparam int PHASE_LIMIT = 400000;

  typedef struct {
    logic [511:0] data;
    bit           user;
    bit           last;
  } beat_t;

  typedef struct {
    bit fill;
    bit row_start;
    bit row_end;
    int pixel_group;
    int coef_group;
    int bayer_row;
    int bayer_col;
    bit dither;
    int tag;
  } lane_t;

  typedef struct {
    bit                  fill;
    bit                  row_start;
    bit                  row_end;
    bit                  half;
    logic [LANES*16-1:0] code;
    logic [LANES*16-1:0] word;
    logic [2:0]          bayer_row;
    logic [2:0]          bayer_col;
    bit                  dither;
    int                  cycle;
  } seen_lane_t;

  typedef struct {
    int row;
    int plane;
    bit odd_first;
    int words;
    bit frame_odd;
  } tag_t;

  typedef struct {
    bit half;
    int row;
    int plane;
    bit odd_first;
    int words;
    bit frame_odd;
  } seen_tag_t;

  // Clock, reset and ports
  logic                clk;
  logic                reset;
  logic                reset_n_async;
  logic                scan_en = 1'b0;
  logic                enable;
  logic [31:0]         frame;

  logic [511:0]        s_pix_tdata;
  logic                s_pix_tvalid;
  logic                s_pix_tready;
  logic                s_pix_tuser;
  logic                s_pix_tlast;
  logic [511:0]        s_coef_tdata;
  logic                s_coef_tvalid;
  logic                s_coef_tready;
  logic                s_coef_tuser;
  logic                s_coef_tlast;

  logic                e1_valid;
  logic                e1_fill;
  logic                e1_row_start;
  logic                e1_row_end;
  logic                e1_half;
  logic [LANES*16-1:0] e1_code;
  logic [LANES*16-1:0] e1_word;
  logic [2:0]          e1_bayer_row;
  logic [2:0]          e1_bayer_col;
  logic                e1_dither;
  logic                tag_write;
  logic                tag_half;
  logic [12:0]         tag_row;
  logic [3:0]          tag_plane;
  logic                tag_odd_first;
  logic [6:0]          tag_words;
  logic                tag_frame_odd;
  logic                lone_write;
  logic                lone_half;
  logic [1:0]          half_free;
  logic [31:0]         frame_count;
  logic [12:0]         row_count;
  logic                pixel_tlast_error;
  logic                pixel_frame_error;
  logic                coef_frame_error;

  sfs_frontend #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .reset_n_async     (reset_n_async),
    .scan_en           (scan_en),
    .enable            (enable),
    .frame             (frame),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tready      (s_pix_tready),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tlast       (s_pix_tlast),
    .s_coef_tdata      (s_coef_tdata),
    .s_coef_tvalid     (s_coef_tvalid),
    .s_coef_tready     (s_coef_tready),
    .s_coef_tuser      (s_coef_tuser),
    .s_coef_tlast      (s_coef_tlast),
    .e1_valid          (e1_valid),
    .e1_fill           (e1_fill),
    .e1_row_start      (e1_row_start),
    .e1_row_end        (e1_row_end),
    .e1_half           (e1_half),
    .e1_code           (e1_code),
    .e1_word           (e1_word),
    .e1_bayer_row      (e1_bayer_row),
    .e1_bayer_col      (e1_bayer_col),
    .e1_dither         (e1_dither),
    .tag_write         (tag_write),
    .tag_half          (tag_half),
    .tag_row           (tag_row),
    .tag_plane         (tag_plane),
    .tag_odd_first     (tag_odd_first),
    .tag_words         (tag_words),
    .tag_frame_odd     (tag_frame_odd),
    .lone_write        (lone_write),
    .lone_half         (lone_half),
    .half_free         (half_free),
    .frame_count       (frame_count),
    .row_count         (row_count),
    .pixel_tlast_error (pixel_tlast_error),
    .pixel_frame_error (pixel_frame_error),
    .coef_frame_error  (coef_frame_error)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Streams and their settings
  beat_t       pixel_beats[$];
  beat_t       coef_beats[$];
  logic [31:0] pixel_setting[$];
  int          pixel_serial;
  int          coef_serial;
  int          pixel_sent;
  int          coef_sent;
  bit          pixel_pending;
  bit          coef_pending;

  // Driver modes
  localparam int MODE_FREE = 0;
  localparam int MODE_STEP = 1;
  localparam int MODE_AHEAD = 2;
  localparam int MODE_GAPS = 3;
  int          mode;
  int          ahead_beats;
  bit          ahead_released;
  int          pixel_base;
  int          coef_base;
  int          coef_stall;
  int          gap_percent;
  bit          toggle_enable;
  int          half_delay_max;

  // Model state
  int          model_pixel;
  int          model_coef;
  bit          model_in_frame;
  bit          model_at_row_start;
  bit          model_filling;
  int          model_rows;
  int          model_frame_rows;
  int          model_row_groups;
  int          model_position;
  int          model_frames;
  int          model_f;
  logic [30:3] model_setting;
  lane_t       expect_lanes[$];
  tag_t        expect_tags[$];
  int          expect_lone[$];
  int          expect_pixel_tlast[$];
  int          expect_pixel_frame[$];
  int          expect_coef_frame[$];

  // Observations
  seen_lane_t  seen_lanes[$];
  seen_tag_t   seen_tags[$];
  int          seen_lone[$];
  bit          seen_lone_half[$];
  int          seen_pixel_tlast[$];
  int          seen_pixel_frame[$];
  int          seen_coef_frame[$];
  int          errors;
  int          cycle;
  int          bank_reads;
  int          bypass_reads;
  int          read_history;
  int          error_history[3];
  bit          half_busy[2];
  int          half_timer[2];
  logic [1:0]  half_history[2];
  bit          row_half_known;
  bit          row_half;

  function automatic logic [15:0] code_value(input int serial, input bit coef);
    return 16'(serial * 40503 + (coef ? 21845 : 0));
  endfunction

  function automatic void add_beat(input bit coef, input bit user, input bit last);
    beat_t beat;
    for (int k = 0; k < 32; k++) begin
      if (coef) begin
        beat.data[16*k +: 16] = code_value(coef_serial, 1'b1);
        coef_serial++;
      end else begin
        beat.data[16*k +: 16] = code_value(pixel_serial, 1'b0);
        pixel_serial++;
      end
    end
    beat.user = user;
    beat.last = last;
    if (coef) begin
      coef_beats.push_back(beat);
    end else begin
      pixel_beats.push_back(beat);
      pixel_setting.push_back(frame);
    end
  endfunction

  // Add rows of a frame to one stream; tlast_move shifts the tlast of row tlast_row
  function automatic void add_rows(input bit coef, input int rows, input int first_row_beats,
                                   input bit frame_start, input int tlast_row, input int tlast_move);
    int beats;
    beats = int'(frame[14:0]) / 32;
    for (int r = 0; r < rows; r++) begin
      int length;
      length = (r == 0 && first_row_beats > 0) ? first_row_beats : beats;
      for (int b = 0; b < length; b++) begin
        bit last;
        last = (b == length - 1);
        if (r == tlast_row) begin
          last = (tlast_move >= 0) && (b == tlast_move);
        end
        add_beat(coef, frame_start && r == 0 && b == 0, last);
      end
    end
  endfunction

  function automatic void add_frames(input int count);
    for (int n = 0; n < count; n++) begin
      add_rows(1'b0, int'(frame[27:15]), 0, 1'b1, -1, 0);
      add_rows(1'b1, int'(frame[27:15]), 0, 1'b1, -1, 0);
    end
  endfunction

  function automatic void add_garbage(input bit coef, input int count);
    for (int n = 0; n < count; n++) begin
      add_beat(coef, 1'b0, ($urandom % 4) == 0);
    end
  endfunction

  // Read groups of the streams
  function automatic logic [127:0] group_data(input bit coef, input int group);
    return coef ? coef_beats[group / 4].data[128*(group % 4) +: 128]
                : pixel_beats[group / 4].data[128*(group % 4) +: 128];
  endfunction

  function automatic bit group_start(input bit coef, input int group);
    if (group % 4 != 0) begin
      return 1'b0;
    end
    return coef ? coef_beats[group / 4].user : pixel_beats[group / 4].user;
  endfunction

  function automatic bit group_last(input bit coef, input int group);
    if (group % 4 != 3) begin
      return 1'b0;
    end
    return coef ? coef_beats[group / 4].last : pixel_beats[group / 4].last;
  endfunction

  function automatic int available(input bit coef);
    return coef ? 4 * coef_beats.size() - model_coef : 4 * pixel_beats.size() - model_pixel;
  endfunction

  function automatic int discard_count(input bit coef, input int head);
    for (int i = 1; i < GROUPS; i++) begin
      if (group_start(coef, head + i)) begin
        return i;
      end
    end
    return GROUPS;
  endfunction

  function automatic bit any_start(input bit coef, input int head);
    for (int i = 0; i < GROUPS; i++) begin
      if (group_start(coef, head + i)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit tlast_wrong(input bit coef, input int head, input bit row_last);
    bit wrong;
    wrong = 1'b0;
    for (int i = 0; i < GROUPS - 1; i++) begin
      wrong |= group_last(coef, head + i);
    end
    wrong |= group_last(coef, head + GROUPS - 1) ^ row_last;
    return wrong;
  endfunction

  // Check the tail of a beat that a mid-row frame start splits
  // The head lane-cycle turns to fill, but the beat ahead of the frame start has issued, so a
  // tlast among the head groups is an error on either stream.
  function automatic bit split_last(input bit coef, input int head);
    bit last;
    last = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      last |= group_last(coef, head + i);
    end
    return last;
  endfunction

  // Emit one lane-cycle of the model
  function automatic void model_lane(input bit fill, input bit row_start);
    lane_t lane;
    bit    row_last;
    row_last = !row_start && (model_position + GROUPS == model_row_groups);
    lane.fill = fill;
    lane.row_start = row_start;
    lane.row_end = row_last;
    lane.pixel_group = model_pixel;
    lane.coef_group = model_coef;
    lane.bayer_row = (model_rows + model_f) % 8;
    lane.bayer_col = (model_f / 8) % 8;
    lane.dither = model_setting[28];
    lane.tag = expect_tags.size() - 1;
    if (row_start) begin
      tag_t tag;
      tag.row = model_rows;
      tag.plane = model_setting[29] ? model_f % 10 : 0;
      tag.odd_first = model_setting[30] & model_f[0];
      tag.words = int'(model_setting[14:8]);
      tag.frame_odd = model_f[0];
      expect_tags.push_back(tag);
      lane.tag = expect_tags.size() - 1;
    end
    expect_lanes.push_back(lane);
    if (!fill) begin
      if (tlast_wrong(1'b0, model_pixel, row_last)) begin
        expect_pixel_tlast.push_back(expect_lanes.size());
      end
      if (tlast_wrong(1'b1, model_coef, row_last)) begin
        expect_coef_frame.push_back(expect_lanes.size());
      end
      model_pixel += GROUPS;
      model_coef += GROUPS;
    end
    if (row_start) begin
      model_rows++;
      model_position = GROUPS;
      model_at_row_start = 0;
    end else if (row_last) begin
      model_position = 0;
      model_at_row_start = 1;
      if (fill) begin
        model_in_frame = 0;
        model_filling = 0;
      end
    end else begin
      model_position += GROUPS;
    end
  endfunction

  function automatic void model_start_frame();
    model_setting = pixel_setting[model_pixel / 4][30:3];
    model_f = model_frames;
    model_frames++;
    model_row_groups = int'(model_setting[14:3]);
    model_frame_rows = int'(model_setting[27:15]);
    model_rows = 0;
    model_in_frame = 1;
    model_filling = 0;
    model_lane(1'b0, 1'b1);
  endfunction

  // Run the framing rules over everything sent so far
  function automatic void model_run();
    forever begin
      bit pixel_ready;
      bit coef_ready;
      pixel_ready = available(1'b0) >= GROUPS;
      coef_ready = available(1'b1) >= GROUPS;
      if (!model_in_frame) begin
        bit moved;
        moved = 1'b0;
        if (pixel_ready && !group_start(1'b0, model_pixel)) begin
          model_pixel += discard_count(1'b0, model_pixel);
          moved = 1'b1;
        end
        if (coef_ready && !group_start(1'b1, model_coef)) begin
          model_coef += discard_count(1'b1, model_coef);
          moved = 1'b1;
        end
        if (moved) begin
          continue;
        end
        if (pixel_ready && coef_ready) begin
          model_start_frame();
          continue;
        end
        break;
      end
      if (model_filling) begin
        model_lane(1'b1, 1'b0);
        continue;
      end
      if (!(pixel_ready && coef_ready)) begin
        break;
      end
      if (model_at_row_start) begin
        bit pixel_start;
        bit coef_start;
        bit done;
        pixel_start = group_start(1'b0, model_pixel);
        coef_start = group_start(1'b1, model_coef);
        done = (model_rows == model_frame_rows);
        if (done && pixel_start && coef_start) begin
          model_start_frame();
        end else if (done || pixel_start || coef_start) begin
          if (pixel_start ^ done) begin
            expect_pixel_frame.push_back(expect_lanes.size());
          end
          if (pixel_start != coef_start) begin
            expect_coef_frame.push_back(expect_lanes.size());
          end
          if (model_rows % 2 == 1) begin
            expect_lone.push_back(expect_tags.size() - 1);
          end
          model_in_frame = 0;
        end else begin
          model_lane(1'b0, 1'b1);
        end
        continue;
      end
      if (any_start(1'b0, model_pixel) || any_start(1'b1, model_coef)) begin
        bit pixel_any;
        bit coef_any;
        bit pixel_split_last;
        bit coef_split_last;
        pixel_any = any_start(1'b0, model_pixel);
        coef_any = any_start(1'b1, model_coef);
        pixel_split_last = split_last(1'b0, model_pixel);
        coef_split_last = split_last(1'b1, model_coef);
        model_filling = 1;
        model_lane(1'b1, 1'b0);
        if (pixel_any) begin
          expect_pixel_frame.push_back(expect_lanes.size());
        end
        if (pixel_split_last) begin
          expect_pixel_tlast.push_back(expect_lanes.size());
        end
        if (coef_any || coef_split_last) begin
          expect_coef_frame.push_back(expect_lanes.size());
        end
        if (model_rows % 2 == 1) begin
          expect_lone.push_back(expect_tags.size() - 1);
        end
        continue;
      end
      model_lane(1'b0, 1'b0);
    end
  endfunction

  // Compare everything seen with the model
  function automatic void check_phase(input string name);
    int lane_errors;
    lane_errors = 0;
    model_run();
    if (seen_lanes.size() != expect_lanes.size()) begin
      $display("ERROR %s: %0d lane-cycles seen, %0d expected", name, seen_lanes.size(), expect_lanes.size());
      errors++;
    end
    for (int k = 0; k < seen_lanes.size() && k < expect_lanes.size(); k++) begin
      seen_lane_t s;
      lane_t      e;
      bit         bad;
      s = seen_lanes[k];
      e = expect_lanes[k];
      bad = (s.fill != e.fill) || (s.row_start != e.row_start) || (s.row_end != e.row_end);
      if (!e.fill) begin
        for (int i = 0; i < GROUPS; i++) begin
          bad |= (s.code[128*i +: 128] !== group_data(1'b0, e.pixel_group + i));
          bad |= (s.word[128*i +: 128] !== group_data(1'b1, e.coef_group + i));
        end
      end
      if (e.row_start) begin
        bad |= (s.bayer_row != 3'(e.bayer_row)) || (s.bayer_col != 3'(e.bayer_col)) || (s.dither != e.dither);
      end
      if (e.tag >= 0 && e.tag < seen_tags.size()) begin
        bad |= (s.half != seen_tags[e.tag].half);
      end else begin
        bad = 1'b1;
      end
      if (bad) begin
        lane_errors++;
        if (lane_errors <= 5) begin
          $display("ERROR %s: lane-cycle %0d at cycle %0d: fill %0d/%0d start %0d/%0d end %0d/%0d pixel group %0d coef group %0d",
                   name, k, s.cycle, s.fill, e.fill, s.row_start, e.row_start, s.row_end, e.row_end,
                   e.pixel_group, e.coef_group);
        end
      end
    end
    errors += lane_errors;
    if (seen_tags.size() != expect_tags.size()) begin
      $display("ERROR %s: %0d tags seen, %0d expected", name, seen_tags.size(), expect_tags.size());
      errors++;
    end
    for (int k = 0; k < seen_tags.size() && k < expect_tags.size(); k++) begin
      if (seen_tags[k].row != expect_tags[k].row || seen_tags[k].plane != expect_tags[k].plane
          || seen_tags[k].odd_first != expect_tags[k].odd_first || seen_tags[k].words != expect_tags[k].words
          || seen_tags[k].frame_odd != expect_tags[k].frame_odd) begin
        $display("ERROR %s: tag %0d row %0d/%0d plane %0d/%0d odd_first %0d/%0d words %0d/%0d", name, k,
                 seen_tags[k].row, expect_tags[k].row, seen_tags[k].plane, expect_tags[k].plane,
                 seen_tags[k].odd_first, expect_tags[k].odd_first, seen_tags[k].words, expect_tags[k].words);
        errors++;
      end
    end
    if (seen_lone.size() != expect_lone.size()) begin
      $display("ERROR %s: %0d lone marks seen, %0d expected", name, seen_lone.size(), expect_lone.size());
      errors++;
    end
    for (int k = 0; k < seen_lone.size() && k < expect_lone.size(); k++) begin
      if (seen_lone[k] != expect_lone[k] || seen_lone_half[k] != seen_tags[expect_lone[k]].half) begin
        $display("ERROR %s: lone mark %0d on tag %0d, expected tag %0d", name, k, seen_lone[k], expect_lone[k]);
        errors++;
      end
    end
    compare_events(name, "pixel_tlast_error", seen_pixel_tlast, expect_pixel_tlast);
    compare_events(name, "pixel_frame_error", seen_pixel_frame, expect_pixel_frame);
    compare_events(name, "coef_frame_error", seen_coef_frame, expect_coef_frame);
    if (frame_count != 32'(model_frames) || row_count != 13'(model_rows)) begin
      $display("ERROR %s: frame_count %0d/%0d row_count %0d/%0d", name, frame_count, model_frames,
               row_count, model_rows);
      errors++;
    end
    $display("phase %s: %0d lane-cycles, %0d tags, %0d lone, events %0d/%0d/%0d, bank reads %0d, bypass reads %0d, errors so far %0d",
             name, seen_lanes.size(), seen_tags.size(), seen_lone.size(), seen_pixel_tlast.size(),
             seen_pixel_frame.size(), seen_coef_frame.size(), bank_reads, bypass_reads, errors);
  endfunction

  function automatic void compare_events(input string name, input string event_name, input int seen[$], input int expected[$]);
    bit bad;
    bad = (seen.size() != expected.size());
    for (int k = 0; k < seen.size() && k < expected.size(); k++) begin
      bad |= (seen[k] != expected[k]);
    end
    if (bad) begin
      $display("ERROR %s: %s seen %p expected %p", name, event_name, seen, expected);
      errors++;
    end
  endfunction

  // Drive the streams
  function automatic bit pixel_allowed();
    case (mode)
      MODE_STEP:  return 1'b1;
      MODE_AHEAD: begin
        ahead_released |= (coef_sent >= ahead_beats) || (coef_sent >= coef_beats.size()) || (coef_stall > 20);
        return ahead_released;
      end
      MODE_GAPS:  return ($urandom % 100) >= gap_percent;
      default:    return 1'b1;
    endcase
  endfunction

  function automatic bit coef_allowed();
    case (mode)
      MODE_STEP:  return coef_sent - coef_base <= pixel_sent - pixel_base;
      MODE_AHEAD: return 1'b1;
      MODE_GAPS:  return ($urandom % 100) >= gap_percent;
      default:    return 1'b1;
    endcase
  endfunction

  initial forever begin
    @(negedge clk);
    if (pixel_pending) begin
      pixel_sent++;
    end
    if (coef_pending) begin
      coef_sent++;
    end
    if (!s_pix_tvalid || pixel_pending) begin
      s_pix_tvalid = (pixel_sent < pixel_beats.size()) && pixel_allowed();
      if (s_pix_tvalid) begin
        s_pix_tdata = pixel_beats[pixel_sent].data;
        s_pix_tuser = pixel_beats[pixel_sent].user;
        s_pix_tlast = pixel_beats[pixel_sent].last;
      end
    end
    if (!s_coef_tvalid || coef_pending) begin
      s_coef_tvalid = (coef_sent < coef_beats.size()) && coef_allowed();
      if (s_coef_tvalid) begin
        s_coef_tdata = coef_beats[coef_sent].data;
        s_coef_tuser = coef_beats[coef_sent].user;
        s_coef_tlast = coef_beats[coef_sent].last;
      end
    end
    pixel_pending = s_pix_tvalid & s_pix_tready;
    coef_pending = s_coef_tvalid & s_coef_tready;
    coef_stall = (s_coef_tvalid && !s_coef_tready) ? coef_stall + 1 : 0;
  end

  // Watch the outputs
  initial forever begin
    @(negedge clk);
    cycle++;
    if (reset && (s_pix_tready || s_coef_tready)) begin
      $display("ERROR: tready high in reset at cycle %0d", cycle);
      errors++;
    end
    if (!reset && $isunknown({s_pix_tready, s_coef_tready, e1_valid, e1_fill, e1_row_start, e1_row_end,
                              e1_half, e1_bayer_row, e1_bayer_col, e1_dither, tag_write, tag_half, tag_row,
                              tag_plane, tag_odd_first, tag_words, tag_frame_odd, lone_write, lone_half,
                              frame_count, row_count, pixel_tlast_error, pixel_frame_error, coef_frame_error})) begin
      $display("ERROR: unknown control output at cycle %0d", cycle);
      errors++;
    end

    if (e1_valid) begin
      seen_lane_t lane;
      lane.fill = e1_fill;
      lane.row_start = e1_row_start;
      lane.row_end = e1_row_end;
      lane.half = e1_half;
      lane.code = e1_code;
      lane.word = e1_word;
      lane.bayer_row = e1_bayer_row;
      lane.bayer_col = e1_bayer_col;
      lane.dither = e1_dither;
      lane.cycle = cycle;
      seen_lanes.push_back(lane);
      if (e1_row_end) begin
        half_timer[e1_half] = 1 + ($urandom % (half_delay_max + 1));
      end
      if (e1_row_start) begin
        row_half_known = 1;
        row_half = e1_half;
      end else if (row_half_known && e1_half != row_half) begin
        $display("ERROR: half changed within a row at cycle %0d", cycle);
        errors++;
      end
    end

    // Read at E0, word at E1
    if (read_history[1] != (e1_valid && !e1_fill)) begin
      $display("ERROR: latency, read strobe and E1 word disagree at cycle %0d", cycle);
      errors++;
    end
    read_history = (read_history << 1)
                 | int'({dut.u_coef_fifo.coef_read_bank | dut.u_coef_fifo.coef_read_bypass});
    bank_reads += int'(dut.u_coef_fifo.coef_read_bank);
    bypass_reads += int'(dut.u_coef_fifo.coef_read_bypass);

    // Stamp events with the lane-cycles decided with them
    if (error_history[0][1]) begin
      seen_pixel_tlast.push_back(seen_lanes.size());
    end
    if (error_history[1][1]) begin
      seen_pixel_frame.push_back(seen_lanes.size());
    end
    if (error_history[2][1]) begin
      seen_coef_frame.push_back(seen_lanes.size());
    end
    error_history[0] = (error_history[0] << 1) | int'(pixel_tlast_error);
    error_history[1] = (error_history[1] << 1) | int'(pixel_frame_error);
    error_history[2] = (error_history[2] << 1) | int'(coef_frame_error);

    if (tag_write) begin
      seen_tag_t tag;
      if (!half_history[1][tag_half] || (half_history[1] == 2'b11 && tag_half != 1'b0)) begin
        $display("ERROR: tag into half %0d with halves free %b at cycle %0d", tag_half, half_history[1], cycle);
        errors++;
      end
      tag.half = tag_half;
      tag.row = int'(tag_row);
      tag.plane = int'(tag_plane);
      tag.odd_first = tag_odd_first;
      tag.words = int'(tag_words);
      tag.frame_odd = tag_frame_odd;
      seen_tags.push_back(tag);
      half_busy[tag_half] = 1;
      half_timer[tag_half] = 0;
    end
    if (lone_write) begin
      seen_lone.push_back(seen_tags.size() - 1);
      seen_lone_half.push_back(lone_half);
    end

    // Free a half some cycles after its row ends
    for (int h = 0; h < 2; h++) begin
      if (half_timer[h] > 0) begin
        half_timer[h]--;
        if (half_timer[h] == 0) begin
          half_busy[h] = 0;
        end
      end
    end
    half_free = {~half_busy[1], ~half_busy[0]};
    half_history[1] = half_history[0];
    half_history[0] = half_free;

    if (toggle_enable && !reset && ($urandom % 150) == 0) begin
      enable = ~enable;
    end else if (!toggle_enable && !reset) begin
      enable = 1'b1;
    end
  end

  // Run one phase until both streams are sent and the issue goes quiet
  task automatic run_phase(input string name);
    int quiet;
    int start;
    int stuck;
    int last_pixel;
    int last_coef;
    start = cycle;
    quiet = 0;
    stuck = 0;
    last_pixel = pixel_sent;
    last_coef = coef_sent;
    while (quiet < 300) begin
      @(negedge clk);
      if (pixel_sent == pixel_beats.size() && coef_sent == coef_beats.size() && !e1_valid
          && half_timer[0] == 0 && half_timer[1] == 0 && enable) begin
        quiet++;
      end else begin
        quiet = 0;
      end

      // Top up a stream that ran out while the other still waits
      stuck = (pixel_sent == last_pixel && coef_sent == last_coef) ? stuck + 1 : 0;
      last_pixel = pixel_sent;
      last_coef = coef_sent;
      if (stuck > 2000 && (pixel_sent < pixel_beats.size()) != (coef_sent < coef_beats.size())) begin
        bit coef;
        coef = (coef_sent == coef_beats.size());
        $display("%s: %s stream ran out at cycle %0d, adding a frame", name, coef ? "coefficient" : "pixel", cycle);
        add_rows(coef, int'(frame[27:15]), 0, 1'b1, -1, 0);
        stuck = 0;
      end

      if (cycle - start > PHASE_LIMIT) begin
        $display("ERROR %s: no end after %0d cycles (pixel %0d/%0d, coef %0d/%0d)", name, PHASE_LIMIT,
                 pixel_sent, pixel_beats.size(), coef_sent, coef_beats.size());
        errors++;
        break;
      end
    end
    check_phase(name);
    pixel_base = pixel_sent;
    coef_base = coef_sent;
  endtask

  // Reset the core at a quiet point and restart the model after the lost beats
  task automatic core_reset();
    reset_n_async = 1'b0;
    repeat (2) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset_n_async = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (frame_count != 0 || row_count != 0 || e1_valid || tag_write) begin
      $display("ERROR: counts or outputs not cleared by the core reset at cycle %0d", cycle);
      errors++;
    end
    model_pixel = 4 * pixel_sent;
    model_coef = 4 * coef_sent;
    model_in_frame = 0;
    model_at_row_start = 0;
    model_filling = 0;
    model_rows = 0;
    model_frames = 0;
    half_busy[0] = 0;
    half_busy[1] = 0;
    half_timer[0] = 0;
    half_timer[1] = 0;
    row_half_known = 0;
    $display("core reset done at cycle %0d, model restarts at pixel beat %0d, coefficient beat %0d",
             cycle, pixel_sent, coef_sent);
  endtask

  function automatic logic [31:0] frame_value(input logic [14:0] row_length, input logic [12:0] rows, input bit dither,
                                              input bit plane_rotate, input bit pair_rotate);
    return {1'b0, pair_rotate, plane_rotate, dither, rows, row_length};
  endfunction

  // Measure steady issue over one long row
  function automatic void report_rate(input string name, input int first_lane);
    int starts[$];
    for (int k = first_lane; k < seen_lanes.size(); k++) begin
      if (seen_lanes[k].row_start) begin
        starts.push_back(seen_lanes[k].cycle);
      end
    end
    if (starts.size() >= 2) begin
      int widest;
      int widest_at;
      widest = 0;
      widest_at = 0;
      for (int k = first_lane + 1; k < seen_lanes.size(); k++) begin
        if (seen_lanes[k].cycle - seen_lanes[k-1].cycle > widest) begin
          widest = seen_lanes[k].cycle - seen_lanes[k-1].cycle;
          widest_at = seen_lanes[k].cycle;
        end
      end
      $display("%s: widest gap between lane-cycles %0d cycles, ending at cycle %0d", name, widest, widest_at);
      $display("%s: row 0 took %0d cycles for %0d lane-cycles", name, starts[1] - starts[0],
               int'(frame[14:0]) / LANES);
      if (starts[1] - starts[0] > int'(frame[14:0]) / LANES + 8) begin
        $display("ERROR %s: issue slower than one lane-cycle per cycle", name);
        errors++;
      end
    end else begin
      $display("ERROR %s: fewer than two row starts", name);
      errors++;
    end
  endfunction

  // Random frames with random faults
  function automatic void add_random_frames(input int count);
    int rows;
    int beats;
    rows = int'(frame[27:15]);
    beats = int'(frame[14:0]) / 32;
    for (int n = 0; n < count; n++) begin
      int fault;
      int which;
      fault = $urandom % 10;
      which = $urandom % 3;
      for (int s = 0; s < 2; s++) begin
        bit coef;
        bit hit;
        coef = (s == 1);
        hit = (which == 2) || (which == s);
        case (fault)
          1: add_rows(coef, hit ? 1 + $urandom % (rows - 1) : rows, 0, 1'b1, -1, 0);
          2: add_rows(coef, rows, hit ? 1 + $urandom % (beats - 1) : 0, 1'b1, -1, 0);
          3: add_rows(coef, rows, 0, 1'b1, hit ? $urandom % rows : -1, $urandom % (beats + 1) - 1);
          4: begin
            add_rows(coef, rows, 0, !hit, -1, 0);
          end
          5: begin
            add_rows(coef, rows, 0, 1'b1, -1, 0);
            if (hit) begin
              add_garbage(coef, 1 + $urandom % 7);
            end
          end
          6: begin
            add_rows(coef, rows, 0, 1'b1, -1, 0);
            if (hit) begin
              add_rows(coef, 1, 1 + $urandom % beats, 1'b0, -1, 0);
            end
          end
          default: add_rows(coef, rows, 0, 1'b1, -1, 0);
        endcase
      end
    end
  endfunction

  initial begin
    int first;
    pixel_serial = 0;
    coef_serial = 0;
    pixel_sent = 0;
    coef_sent = 0;
    pixel_pending = 0;
    coef_pending = 0;
    mode = MODE_FREE;
    ahead_beats = 0;
    ahead_released = 0;
    pixel_base = 0;
    coef_base = 0;
    coef_stall = 0;
    gap_percent = 0;
    toggle_enable = 0;
    half_delay_max = 2;
    model_pixel = 0;
    model_coef = 0;
    model_in_frame = 0;
    model_at_row_start = 0;
    model_filling = 0;
    model_rows = 0;
    model_frame_rows = 0;
    model_row_groups = 0;
    model_position = 0;
    model_frames = 0;
    model_f = 0;
    model_setting = '0;
    errors = 0;
    cycle = 0;
    bank_reads = 0;
    bypass_reads = 0;
    read_history = 0;
    row_half_known = 0;
    row_half = 0;
    reset = 1'b1;
    reset_n_async = 1'b0;
    enable = 1'b0;
    half_free = 2'b11;
    s_pix_tdata = '0;
    s_pix_tvalid = 1'b0;
    s_pix_tuser = 1'b0;
    s_pix_tlast = 1'b0;
    s_coef_tdata = '0;
    s_coef_tvalid = 1'b0;
    s_coef_tuser = 1'b0;
    s_coef_tlast = 1'b0;
    half_busy[0] = 0;
    half_busy[1] = 0;
    half_timer[0] = 0;
    half_timer[1] = 0;
    half_history[0] = 2'b11;
    half_history[1] = 2'b11;
    error_history[0] = 0;
    error_history[1] = 0;
    error_history[2] = 0;
    frame = frame_value(768, 4, 1'b1, 1'b1, 1'b1);

    // Reset with the asynchronous release two edges ahead
    repeat (6) @(negedge clk);
    reset_n_async = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    $display("reset released at cycle %0d", cycle);

    // Discard what comes before the first frame start
    $display("phase lead-in: garbage ahead of two frames, gaps");
    mode = MODE_GAPS;
    gap_percent = 30;
    half_delay_max = HALF_DELAY_MAX;
    add_garbage(1'b0, 5);
    add_garbage(1'b1, 3);
    add_frames(2);
    run_phase("lead-in");

    // Keep the coefficient stream in step with the pixels
    $display("phase step: three frames, DMA in step");
    mode = MODE_STEP;
    half_delay_max = 2;
    add_frames(3);
    run_phase("step");

    // Let the DMA run far ahead to fill the banks
    $display("phase ahead: six frames, DMA ahead by 400 beats");
    mode = MODE_AHEAD;
    ahead_released = 0;
    ahead_beats = coef_sent + 400;
    add_frames(6);
    run_phase("ahead");

    // Frame starts early, late and mid-row, and misplaced tlast
    $display("phase faults: early, late and mid-row frame starts, tlast errors");
    mode = MODE_GAPS;
    gap_percent = 20;
    toggle_enable = 1;
    half_delay_max = HALF_DELAY_MAX;
    add_rows(1'b0, 3, 0, 1'b1, -1, 0);
    add_rows(1'b1, 3, 0, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 2, 0, 1'b1, -1, 0);
    add_rows(1'b1, 4, 0, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 4, 0, 1'b1, -1, 0);
    add_rows(1'b1, 1, 0, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 1, 0, 1'b1, -1, 0);
    add_rows(1'b0, 1, 9, 1'b0, -1, 0);
    add_rows(1'b1, 4, 0, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 4, 0, 1'b1, -1, 0);
    add_rows(1'b1, 2, 0, 1'b1, -1, 0);
    add_rows(1'b1, 1, 10, 1'b0, -1, 0);
    add_frames(1);
    add_rows(1'b0, 1, 11, 1'b1, -1, 0);
    add_rows(1'b1, 1, 11, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 4, 0, 1'b1, 0, -1);
    add_rows(1'b1, 4, 0, 1'b1, 2, 5);
    add_rows(1'b0, 4, 0, 1'b1, 3, 23);
    add_rows(1'b1, 4, 0, 1'b1, 1, 30);
    add_rows(1'b0, 5, 0, 1'b1, -1, 0);
    add_rows(1'b1, 5, 0, 1'b1, -1, 0);
    add_frames(1);
    add_rows(1'b0, 5, 0, 1'b1, -1, 0);
    add_rows(1'b1, 4, 0, 1'b1, -1, 0);
    add_frames(1);
    run_phase("faults");

    // Change the settings between frames
    $display("phase settings: row length 1536, two rows, no rotation or dither, then six rows");
    toggle_enable = 0;
    frame = frame_value(1536, 2, 1'b0, 1'b0, 1'b0);
    repeat (4) @(negedge clk);
    add_frames(3);
    run_phase("settings-a");
    frame = frame_value(768, 6, 1'b1, 1'b1, 1'b0);
    repeat (4) @(negedge clk);
    add_frames(2);
    run_phase("settings-b");

    // Random faults and gaps
    $display("phase random: forty frames with random faults, gaps and enable toggles");
    frame = frame_value(768, 4, 1'b1, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    toggle_enable = 1;
    mode = MODE_GAPS;
    gap_percent = 25;
    add_random_frames(40);
    add_frames(1);
    run_phase("random");

    // Full rows with the DMA in step, then ahead
    $display("phase long-step: core reset, then 23040-subpixel rows, DMA in step");
    toggle_enable = 0;
    core_reset();
    half_delay_max = 1;
    frame = frame_value(23040, 2, 1'b1, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    mode = MODE_STEP;
    first = seen_lanes.size();
    add_frames(1);
    run_phase("long-step");
    report_rate("long-step", first);

    $display("phase long-ahead: 23040-subpixel rows, DMA ahead");
    mode = MODE_AHEAD;
    ahead_released = 0;
    ahead_beats = coef_sent + 300;
    first = seen_lanes.size();
    add_frames(1);
    run_phase("long-ahead");
    report_rate("long-ahead", first);

    if (errors == 0) begin
      $display("sfs_frontend_tb: PASS");
    end else begin
      $display("sfs_frontend_tb: FAIL, %0d errors", errors);
      $error("sfs_frontend_tb failed");
    end
    $finish;
  end

endmodule

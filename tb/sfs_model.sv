// Shungite-SFS reference model

package sfs_model_pkg;

  localparam int LANES = 24;
  localparam int PLANES = 10;
  localparam int GROUPS_PER_BEAT = 4;
  localparam int GROUPS_PER_CYCLE = LANES / 8;

  // Status bits
  localparam int PIXEL_TLAST_ERROR = 0;
  localparam int PIXEL_FRAME_ERROR = 1;
  localparam int COEF_FRAME_ERROR = 2;
  localparam int SETTING_ERROR = 3;

  // Register values
  localparam logic [31:0] ID_VALUE = {16'h5346, 8'h02, 8'(LANES)};
  localparam logic [31:0] FRAME_RESET = 32'h7870_5A00;
  localparam logic [31:0] FRAME_WRITABLE = 32'hFFFF_FFFF;
  localparam int DITHER_STATIC = 31;

  // Bayer matrix, row by row
  localparam int BAYER [64] = '{
     0, 32,  8, 40,  2, 34, 10, 42,
    48, 16, 56, 24, 50, 18, 58, 26,
    12, 44,  4, 36, 14, 46,  6, 38,
    60, 28, 52, 20, 62, 30, 54, 22,
     3, 35, 11, 43,  1, 33,  9, 41,
    51, 19, 59, 27, 49, 17, 57, 25,
    15, 47,  7, 39, 13, 45,  5, 37,
    63, 31, 55, 23, 61, 29, 53, 21
  };

  // Frame settings fields
  function automatic int frame_row_length(logic [31:0] value);
    return int'(value[14:0]);
  endfunction

  function automatic int frame_rows(logic [31:0] value);
    return int'(value[27:15]);
  endfunction

  function automatic logic [31:0] frame_value(int row_length, int rows, bit dither, bit plane_rotate,
                                              bit pair_rotate, bit dither_static = 0);
    logic [31:0] value;
    value = '0;
    value[14:0] = row_length[14:0];
    value[27:15] = rows[12:0];
    value[28] = dither;
    value[29] = plane_rotate;
    value[30] = pair_rotate;
    value[DITHER_STATIC] = dither_static;
    return value;
  endfunction

  // Merge a FRAME write into the old value byte by byte
  function automatic logic [31:0] frame_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      mask[8 * b +: 8] = strobe[b] ? 8'hFF : 8'h00;
    end
    return ((old_value & ~mask) | (data & mask)) & FRAME_WRITABLE;
  endfunction

  function automatic bit frame_legal(logic [31:0] value);
    int row_length;
    int rows;
    row_length = frame_row_length(value);
    rows = frame_rows(value);
    return row_length >= 768 && row_length <= 32256 && row_length % 768 == 0 && rows != 0 && rows % 2 == 0;
  endfunction

  // Use the frame count mod 64, which runs on across the FRAME_COUNT wrap
  function automatic int bayer_threshold(int row, int column, longint frame);
    return BAYER[((row + int'(frame % 8)) % 8) * 8 + (column + int'((frame >> 3) % 8)) % 8];
  endfunction

  // Correct, offset, clamp, dither and truncate one subpixel
  function automatic int correct(int code, int word, int threshold);
    longint product;
    longint rounded;
    longint shifted;
    longint clamped;
    longint dithered;
    int gain;
    int offset;
    gain = (word >> 6) & 32'h3FF;
    offset = word & 32'h3F;
    if (offset >= 32) begin
      offset = offset - 64;
    end
    product = longint'(code) & 64'hFFFF;
    product = product * longint'(gain);
    rounded = (product + 256) >>> 9;
    shifted = rounded + 16 * longint'(offset);
    clamped = shifted < 0 ? 0 : (shifted > 65535 ? 65535 : shifted);
    dithered = clamped + longint'(threshold);
    return (dithered >>> 6) > 1023 ? 1023 : int'(dithered >>> 6);
  endfunction

  // One row as the plane buffer holds it, with its tag
  class sfs_row;
    int row;
    longint frame;
    int plane_start;
    int length;
    bit odd_first;
    bit lone;
    bit [9:0] code[];

    function new(int row, longint frame, int plane_start, int length, bit odd_first);
      this.row = row;
      this.frame = frame;
      this.plane_start = plane_start;
      this.length = length;
      this.odd_first = odd_first;
      this.lone = 0;
      this.code = new[length];
    endfunction

    function int beats_per_plane();
      return length / 256;
    endfunction

    function sfs_row clone();
      sfs_row copy;
      copy = new(row, frame, plane_start, length, odd_first);
      copy.lone = lone;
      copy.code = code;
      return copy;
    endfunction
  endclass

  // Accepted beats of one input stream, read eight words at a time
  class sfs_stream;
    logic [511:0] data[$];
    bit user[$];
    bit last[$];
    int head;
    longint discarded;

    function new();
      head = 0;
      discarded = 0;
    endfunction

    function void push(logic [511:0] beat_data, bit beat_user, bit beat_last);
      data.push_back(beat_data);
      user.push_back(beat_user);
      last.push_back(beat_last);
    endfunction

    function void clear();
      data.delete();
      user.delete();
      last.delete();
      head = 0;
    endfunction

    function int groups();
      return data.size() * GROUPS_PER_BEAT - head;
    endfunction

    function bit begins_beat(int n);
      return (head + n) % GROUPS_PER_BEAT == 0;
    endfunction

    function bit begins_frame(int n);
      return begins_beat(n) && user[(head + n) / GROUPS_PER_BEAT];
    endfunction

    function bit last_of(int n);
      return last[(head + n) / GROUPS_PER_BEAT];
    endfunction

    function int word(int n, int k);
      logic [511:0] beat;
      int position;
      position = head + n;
      beat = data[position / GROUPS_PER_BEAT];
      return int'(beat[(position % GROUPS_PER_BEAT) * 128 + 16 * k +: 16]);
    endfunction

    function void drop(int n);
      head = head + n;
      while (head >= GROUPS_PER_BEAT) begin
        void'(data.pop_front());
        void'(user.pop_front());
        void'(last.pop_front());
        head = head - GROUPS_PER_BEAT;
      end
    endfunction

    function sfs_stream clone();
      sfs_stream copy;
      copy = new();
      copy.data = data;
      copy.user = user;
      copy.last = last;
      copy.head = head;
      copy.discarded = discarded;
      return copy;
    endfunction

    // Drop everything ahead of the next frame-start beat
    function void discard_to_frame_start();
      while (groups() > 0 && !begins_frame(0)) begin
        discarded++;
        drop(1);
      end
    endfunction
  endclass

  class sfs_model;
    // FRAME value the core copies at the next frame start, and a value for that one start only
    logic [31:0] frame_register;
    bit override_pending;
    logic [31:0] frame_override;

    sfs_stream pixel;
    sfs_stream coef;

    // Issue state, with a frame count that runs on past 2^32
    bit in_frame;
    longint frames_started;
    longint frame;
    int row_index;
    int lane_cycle;
    int row_length;
    int rows_per_frame;
    bit dither;
    bit dither_static;
    bit plane_rotate;
    bit pair_rotate;
    sfs_row current_row;
    sfs_row waiting_row;

    // Rows in send order and the output position
    sfs_row send_queue[$];
    int send_step;
    int send_beat;

    // Events since the bench last took them
    bit [3:0] events;

    // Statistics
    int rows_issued;
    int rows_sent;
    int lone_rows;
    int fill_cycles;
    int lane_cycles;
    longint beats_sent;
    int event_count [4];

    function new();
      pixel = new();
      coef = new();
      frame_register = FRAME_RESET;
      override_pending = 0;
      frame_override = '0;
      rows_issued = 0;
      rows_sent = 0;
      lone_rows = 0;
      fill_cycles = 0;
      lane_cycles = 0;
      beats_sent = 0;
      events = '0;
      for (int i = 0; i < 4; i++) begin
        event_count[i] = 0;
      end
      core_reset();
    endfunction

    // Copy the whole state, for a FRAME copy that is not yet known
    function sfs_model clone();
      sfs_model copy;
      copy = new();
      copy.frame_register = frame_register;
      copy.override_pending = override_pending;
      copy.frame_override = frame_override;
      copy.pixel = pixel.clone();
      copy.coef = coef.clone();
      copy.in_frame = in_frame;
      copy.frames_started = frames_started;
      copy.frame = frame;
      copy.row_index = row_index;
      copy.lane_cycle = lane_cycle;
      copy.row_length = row_length;
      copy.rows_per_frame = rows_per_frame;
      copy.dither = dither;
      copy.dither_static = dither_static;
      copy.plane_rotate = plane_rotate;
      copy.pair_rotate = pair_rotate;
      copy.current_row = current_row == null ? null : current_row.clone();
      copy.waiting_row = waiting_row == null ? null : waiting_row.clone();
      foreach (send_queue[i]) begin
        copy.send_queue.push_back(send_queue[i].clone());
      end
      copy.send_step = send_step;
      copy.send_beat = send_beat;
      copy.events = events;
      copy.rows_issued = rows_issued;
      copy.rows_sent = rows_sent;
      copy.lone_rows = lone_rows;
      copy.fill_cycles = fill_cycles;
      copy.lane_cycles = lane_cycles;
      copy.beats_sent = beats_sent;
      copy.event_count = event_count;
      return copy;
    endfunction

    // Empty everything the core domain holds
    function void core_reset();
      pixel.clear();
      coef.clear();
      in_frame = 0;
      frames_started = 0;
      frame = 0;
      row_index = 0;
      lane_cycle = 0;
      row_length = frame_row_length(FRAME_RESET);
      rows_per_frame = frame_rows(FRAME_RESET);
      dither = 1;
      dither_static = 0;
      plane_rotate = 1;
      pair_rotate = 1;
      current_row = null;
      waiting_row = null;
      send_queue.delete();
      send_step = 0;
      send_beat = 0;
    endfunction

    function void push_pixel(logic [511:0] beat_data, bit beat_user, bit beat_last);
      pixel.push(beat_data, beat_user, beat_last);
      advance();
    endfunction

    function void push_coef(logic [511:0] beat_data, bit beat_user, bit beat_last);
      coef.push(beat_data, beat_user, beat_last);
      advance();
    endfunction

    function bit [3:0] take_events();
      bit [3:0] taken;
      taken = events;
      events = '0;
      return taken;
    endfunction

    function void raise(int index);
      events[index] = 1;
      event_count[index]++;
    endfunction

    // FRAME_COUNT as the register reads it
    function logic [31:0] frame_count_value();
      return frames_started[31:0];
    endfunction

    // Rows started in the frame in progress
    function int rows_started();
      return row_index + (current_row != null ? 1 : 0);
    endfunction

    function void start_frame();
      logic [31:0] settings;
      settings = override_pending ? frame_override : frame_register;
      override_pending = 0;
      frame = frames_started;
      frames_started++;
      row_length = frame_row_length(settings);
      rows_per_frame = frame_rows(settings);
      dither = settings[28];
      dither_static = settings[DITHER_STATIC];
      plane_rotate = settings[29];
      pair_rotate = settings[30];
      in_frame = 1;
      row_index = 0;
      lane_cycle = 0;
      current_row = null;
    endfunction

    // Send a lone row alone and leave the frame
    function void end_frame();
      if (waiting_row != null) begin
        waiting_row.lone = 1;
        send_queue.push_back(waiting_row);
        lone_rows++;
        waiting_row = null;
      end
      in_frame = 0;
      current_row = null;
      lane_cycle = 0;
    endfunction

    function void start_row();
      int plane_start;
      plane_start = plane_rotate ? frame % PLANES : 0;
      current_row = new(row_index, frame, plane_start, row_length, pair_rotate && frame[0]);
      rows_issued++;
    endfunction

    // Pair rows 2k and 2k+1 in the order of their own tag
    function void complete_row();
      if (current_row.row % 2 == 0) begin
        waiting_row = current_row;
      end else begin
        if (current_row.odd_first) begin
          send_queue.push_back(current_row);
          send_queue.push_back(waiting_row);
        end else begin
          send_queue.push_back(waiting_row);
          send_queue.push_back(current_row);
        end
        waiting_row = null;
      end
      current_row = null;
      row_index++;
      lane_cycle = 0;
    endfunction

    // A static frame takes the thresholds of frame 0, while the rotation and the pair order follow the frame count
    function int threshold(int column);
      return dither ? bayer_threshold(current_row.row, column, dither_static ? 0 : frame) : 0;
    endfunction

    // Complete the row with lane-cycles of code 0 and word 0
    function void fill_row();
      for (int column = lane_cycle * LANES; column < row_length; column++) begin
        current_row.code[column] = 10'(correct(0, 0, threshold(column)));
      end
      fill_cycles += row_length / LANES - lane_cycle;
      complete_row();
    endfunction

    function void check_row_ends(sfs_stream stream, int index);
      int beats_per_row;
      int beat;
      beats_per_row = row_length / 32;
      for (int g = 0; g < GROUPS_PER_CYCLE; g++) begin
        if (stream.begins_beat(g)) begin
          beat = (lane_cycle * GROUPS_PER_CYCLE + g) / GROUPS_PER_BEAT;
          if (stream.last_of(g) != (beat == beats_per_row - 1)) begin
            raise(index);
          end
        end
      end
    endfunction

    // Issue one lane-cycle from both stream heads
    function void issue_lane_cycle();
      int column;
      check_row_ends(pixel, PIXEL_TLAST_ERROR);
      check_row_ends(coef, COEF_FRAME_ERROR);
      for (int lane = 0; lane < LANES; lane++) begin
        column = lane_cycle * LANES + lane;
        current_row.code[column] = 10'(correct(pixel.word(lane / 8, lane % 8), coef.word(lane / 8, lane % 8),
                                               threshold(column)));
      end
      pixel.drop(GROUPS_PER_CYCLE);
      coef.drop(GROUPS_PER_CYCLE);
      lane_cycles++;
      lane_cycle++;
      if (lane_cycle == row_length / LANES) begin
        complete_row();
      end
    endfunction

    // Run the issue unit as far as the accepted beats allow
    function void advance();
      bit pixel_start;
      bit coef_start;
      forever begin
        if (!in_frame) begin
          pixel.discard_to_frame_start();
          coef.discard_to_frame_start();
          if (pixel.groups() == 0 || coef.groups() == 0) begin
            return;
          end
          start_frame();
        end else if (current_row == null) begin
          if (row_index > 0) begin
            if (pixel.groups() == 0 || coef.groups() == 0) begin
              return;
            end
            pixel_start = pixel.begins_frame(0);
            coef_start = coef.begins_frame(0);
            if (row_index == rows_per_frame) begin
              if (!(pixel_start && coef_start)) begin
                if (!pixel_start) begin
                  raise(PIXEL_FRAME_ERROR);
                end
                if (coef_start != pixel_start) begin
                  raise(COEF_FRAME_ERROR);
                end
              end
              end_frame();
              continue;
            end
            if (pixel_start || coef_start) begin
              if (pixel_start) begin
                raise(PIXEL_FRAME_ERROR);
              end
              if (coef_start != pixel_start) begin
                raise(COEF_FRAME_ERROR);
              end
              end_frame();
              continue;
            end
          end
          start_row();
        end else begin
          if (pixel.groups() < GROUPS_PER_CYCLE || coef.groups() < GROUPS_PER_CYCLE) begin
            return;
          end
          if (lane_cycle > 0) begin
            pixel_start = 0;
            coef_start = 0;
            for (int g = 0; g < GROUPS_PER_CYCLE; g++) begin
              pixel_start |= pixel.begins_frame(g);
              coef_start |= coef.begins_frame(g);
            end
            if (pixel_start || coef_start) begin
              if (pixel_start) begin
                raise(PIXEL_FRAME_ERROR);
              end
              if (coef_start) begin
                raise(COEF_FRAME_ERROR);
              end
              fill_row();
              end_frame();
              continue;
            end
          end
          issue_lane_cycle();
        end
      end
    endfunction

    // Expected plane-write beats
    function int beats_pending();
      int total;
      total = 0;
      foreach (send_queue[i]) begin
        total += send_queue[i].beats_per_plane() * PLANES;
      end
      return total - send_step * (send_queue.size() > 0 ? send_queue[0].beats_per_plane() : 0) - send_beat;
    endfunction

    function bit expected_beat(output logic [255:0] data, output logic [12:0] row, output logic [3:0] plane,
                               output logic last);
      sfs_row head;
      int p;
      data = '0;
      row = '0;
      plane = '0;
      last = 0;
      if (send_queue.size() == 0) begin
        return 0;
      end
      head = send_queue[0];
      p = (head.plane_start + send_step) % PLANES;
      for (int j = 0; j < 256; j++) begin
        data[j] = head.code[256 * send_beat + j][p];
      end
      row = head.row[12:0];
      plane = p[3:0];
      last = send_beat == head.beats_per_plane() - 1;
      return 1;
    endfunction

    // Tag of the row at the head of the send order
    function sfs_row sending_row();
      return send_queue.size() > 0 ? send_queue[0] : null;
    endfunction

    function bit next_beat();
      sfs_row head;
      bit row_done;
      head = send_queue[0];
      row_done = 0;
      beats_sent++;
      send_beat++;
      if (send_beat == head.beats_per_plane()) begin
        send_beat = 0;
        send_step++;
        if (send_step == PLANES) begin
          send_step = 0;
          void'(send_queue.pop_front());
          rows_sent++;
          row_done = 1;
        end
      end
      return row_done;
    endfunction
  endclass

endpackage

// Lane array unit testbench

module sfs_lane_array_tb;

  parameter int LANES = 24;
  parameter int ROWS = 400;
  parameter int DEPTH = 5;

  localparam int HISTORY = 16;

  localparam logic [5:0] BAYER [8][8] = '{
    '{6'd0,  6'd32, 6'd8,  6'd40, 6'd2,  6'd34, 6'd10, 6'd42},
    '{6'd48, 6'd16, 6'd56, 6'd24, 6'd50, 6'd18, 6'd58, 6'd26},
    '{6'd12, 6'd44, 6'd4,  6'd36, 6'd14, 6'd46, 6'd6,  6'd38},
    '{6'd60, 6'd28, 6'd52, 6'd20, 6'd62, 6'd30, 6'd54, 6'd22},
    '{6'd3,  6'd35, 6'd11, 6'd43, 6'd1,  6'd33, 6'd9,  6'd41},
    '{6'd51, 6'd19, 6'd59, 6'd27, 6'd49, 6'd17, 6'd57, 6'd25},
    '{6'd15, 6'd47, 6'd7,  6'd39, 6'd13, 6'd45, 6'd5,  6'd37},
    '{6'd63, 6'd31, 6'd55, 6'd23, 6'd61, 6'd29, 6'd53, 6'd21}
  };

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic                e1_valid = 1'b0;
  logic                e1_fill = 1'b0;
  logic                e1_row_start = 1'b0;
  logic                e1_row_end = 1'b0;
  logic                e1_half = 1'b0;
  logic [LANES*16-1:0] e1_code = '0;
  logic [LANES*16-1:0] e1_word = '0;
  logic [2:0]          e1_bayer_row = '0;
  logic [2:0]          e1_bayer_col = '0;
  logic                e1_dither = 1'b0;

  logic                e6_valid;
  logic                e6_row_start;
  logic                e6_row_end;
  logic                e6_half;
  logic [LANES*10-1:0] e6_code;

  sfs_lane_array #(.LANES(LANES)) dut (
    .clk          (clk),
    .reset        (reset),
    .e1_valid     (e1_valid),
    .e1_fill      (e1_fill),
    .e1_row_start (e1_row_start),
    .e1_row_end   (e1_row_end),
    .e1_half      (e1_half),
    .e1_code      (e1_code),
    .e1_word      (e1_word),
    .e1_bayer_row (e1_bayer_row),
    .e1_bayer_col (e1_bayer_col),
    .e1_dither    (e1_dither),
    .e6_valid     (e6_valid),
    .e6_row_start (e6_row_start),
    .e6_row_end   (e6_row_end),
    .e6_half      (e6_half),
    .e6_code      (e6_code)
  );

  always #5 clk = ~clk;

  // Expected results by cycle
  logic                expect_valid [HISTORY];
  logic                expect_row_start [HISTORY];
  logic                expect_row_end [HISTORY];
  logic                expect_half [HISTORY];
  logic [LANES*10-1:0] expect_code [HISTORY];
  logic                reset_seen [HISTORY];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int clamp_low_count = 0;
  int clamp_high_count = 0;
  int saturate_count = 0;
  int fill_count = 0;
  int undithered_count = 0;
  int reset_count = 0;

  // Reference arithmetic of one lane
  function automatic logic [9:0] reference_code(
    input logic [15:0] code,
    input logic [15:0] word,
    input logic [5:0]  threshold
  );
    longint gain;
    longint offset;
    longint product;
    longint rounded;
    longint shifted;
    longint clamped;
    longint dithered;
    gain = longint'(word[15:6]);
    offset = longint'(word[5:0]);
    if (offset >= 32) begin
      offset = offset - 64;
    end
    product = longint'(code) * gain;
    rounded = (product + 256) / 512;
    shifted = rounded + 16 * offset;
    clamped = shifted;
    if (clamped < 0) begin
      clamped = 0;
      clamp_low_count++;
    end
    if (clamped > 65535) begin
      clamped = 65535;
      clamp_high_count++;
    end
    dithered = (clamped + longint'(threshold)) / 64;
    if (dithered > 1023) begin
      dithered = 1023;
      saturate_count++;
    end
    return 10'(dithered);
  endfunction

  // Draw a code with its corner values weighted
  function automatic logic [15:0] draw_code();
    int pick;
    pick = $urandom_range(0, 7);
    case (pick)
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'($urandom_range(0, 255));
      default: return 16'($urandom);
    endcase
  endfunction

  // Draw a calibration word with its corner values weighted
  function automatic logic [15:0] draw_word();
    logic [9:0] gain;
    logic [5:0] offset;
    int pick;
    pick = $urandom_range(0, 7);
    case (pick)
      0: gain = 10'd0;
      1: gain = 10'd1023;
      2: gain = 10'd512;
      default: gain = 10'($urandom);
    endcase
    pick = $urandom_range(0, 7);
    case (pick)
      0: offset = 6'd32;
      1: offset = 6'd31;
      2: offset = 6'd0;
      default: offset = 6'($urandom);
    endcase
    return {gain, offset};
  endfunction

  // Row state of the stimulus
  int          row_length = 0;
  int          row_position = 0;
  int          row_count = 0;
  logic [2:0]  row_bayer_row = '0;
  logic [2:0]  row_bayer_col = '0;
  logic        row_dither = 1'b0;
  logic        row_half = 1'b0;
  logic        row_dense = 1'b0;
  int          fill_from = 0;
  int          reset_hold = 0;

  // Drive one cycle of the E1 bus
  task automatic drive_cycle();
    logic                valid;
    logic                fill;
    logic                row_start;
    logic                row_end;
    logic [LANES*16-1:0] code;
    logic [LANES*16-1:0] word;
    logic [LANES*10-1:0] result;
    logic [2:0]          column;
    logic [5:0]          threshold;
    int                  slot;

    for (int l = 0; l < LANES; l++) begin
      code[16*l +: 16] = draw_code();
      word[16*l +: 16] = draw_word();
    end

    valid = (cycle >= 6) && (reset_hold == 0) && (row_dense || $urandom_range(0, 3) != 0);
    fill = 1'b0;
    row_start = 1'b0;
    row_end = 1'b0;

    if (valid) begin
      if (row_position == 0) begin
        row_length = ($urandom_range(0, 4) == 0) ? 32 : $urandom_range(4, 20);
        row_bayer_row = 3'($urandom);
        row_bayer_col = 3'($urandom);
        row_dither = ($urandom_range(0, 4) != 0);
        row_half = ~row_half;
        row_dense = ($urandom_range(0, 2) == 0);
        fill_from = ($urandom_range(0, 5) == 0) ? $urandom_range(1, row_length) : row_length;
        row_start = 1'b1;
        row_count++;
        if (row_count % 50 == 0) begin
          $display("[%0t] row %0d started, %0d lane-cycles checked, %0d errors", $time, row_count, checked, errors);
        end
      end
      fill = (row_position >= fill_from) || ($urandom_range(0, 15) == 0);
      row_end = (row_position == row_length - 1);
      for (int l = 0; l < LANES; l++) begin
        column = 3'(l) + row_bayer_col;
        threshold = row_dither ? BAYER[row_bayer_row][column] : 6'd0;
        if (!row_dither) begin
          undithered_count++;
        end
        if (fill) begin
          result[10*l +: 10] = reference_code(16'd0, 16'd0, threshold);
        end else begin
          result[10*l +: 10] = reference_code(code[16*l +: 16], word[16*l +: 16], threshold);
        end
      end
      if (fill) begin
        fill_count++;
      end
      row_position = row_end ? 0 : row_position + 1;
    end else begin
      result = '0;
    end

    // Keep the row fields only on a row start, and junk elsewhere
    e1_valid <= valid;
    e1_fill <= valid ? fill : 1'($urandom);
    e1_row_start <= row_start;
    e1_row_end <= row_end;
    e1_half <= row_half;
    e1_code <= code;
    e1_word <= word;
    e1_bayer_row <= row_start ? row_bayer_row : 3'($urandom);
    e1_bayer_col <= row_start ? row_bayer_col : 3'($urandom);
    e1_dither <= row_start ? row_dither : 1'($urandom);

    slot = cycle % HISTORY;
    expect_valid[slot] = valid;
    expect_row_start[slot] = row_start;
    expect_row_end[slot] = row_end;
    expect_half[slot] = row_half;
    expect_code[slot] = result;
  endtask

  // Decide on a reset in mid-traffic
  // Hold E1 idle while the reset is asserted, as the front end does, and start a new
  // row after it.
  task automatic drive_reset();
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        reset <= 1'b0;
        row_position = 0;
      end
    end else if (cycle > 20 && $urandom_range(0, 999) == 0) begin
      reset_hold = $urandom_range(2, 6);
      reset <= 1'b1;
      reset_count++;
      $display("[%0t] reset asserted for %0d cycles", $time, reset_hold);
    end else begin
      reset <= 1'b0;
    end
  endtask

  // Stimulus
  always @(posedge clk) begin
    reset_seen[cycle % HISTORY] = reset;
    if (cycle >= 4) begin
      drive_reset();
    end
    drive_cycle();
    cycle++;
  end

  // Check E6 against the input of DEPTH cycles earlier
  always @(negedge clk) begin
    int   source;
    logic lost;
    if (cycle > DEPTH + 1) begin
      source = (cycle - 1 - DEPTH) % HISTORY;
      lost = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        lost |= reset_seen[(cycle - DEPTH + k) % HISTORY];
      end
      if (e6_valid !== (expect_valid[source] && !lost)) begin
        errors++;
        $display("[%0t] ERROR e6_valid %b, expected %b", $time, e6_valid, expect_valid[source] && !lost);
      end else if (e6_valid) begin
        checked++;
        if (e6_row_start !== expect_row_start[source] || e6_row_end !== expect_row_end[source] || e6_half !== expect_half[source]) begin
          errors++;
          $display("[%0t] ERROR flags start %b end %b half %b, expected %b %b %b", $time, e6_row_start, e6_row_end, e6_half, expect_row_start[source], expect_row_end[source], expect_half[source]);
        end
        for (int l = 0; l < LANES; l++) begin
          if (e6_code[10*l +: 10] !== expect_code[source][10*l +: 10]) begin
            errors++;
            if (errors <= 20) begin
              $display("[%0t] ERROR lane %0d code %0d, expected %0d", $time, l, e6_code[10*l +: 10], expect_code[source][10*l +: 10]);
            end
          end
        end
      end
    end
  end

  // Run and report
  initial begin
    $display("sfs_lane_array_tb: %0d lanes, %0d rows", LANES, ROWS);
    wait (row_count > ROWS);
    repeat (DEPTH + 4) @(posedge clk);
    $display("checked %0d lane-cycles in %0d rows, %0d resets", checked, row_count, reset_count);
    $display("corners: clamp low %0d, clamp high %0d, saturate %0d, fill lane-cycles %0d, undithered lanes %0d", clamp_low_count, clamp_high_count, saturate_count, fill_count, undithered_count);
    if (clamp_low_count == 0 || clamp_high_count == 0 || saturate_count == 0 || fill_count == 0 || undithered_count == 0 || reset_count == 0) begin
      errors++;
      $display("ERROR a corner case was never reached");
    end
    if (checked == 0) begin
      errors++;
      $display("ERROR no lane-cycle was checked");
    end
    if (errors == 0) begin
      $display("sfs_lane_array_tb: PASS");
      $finish;
    end else begin
      $display("sfs_lane_array_tb: FAIL, %0d errors", errors);
      $fatal(1, "lane array results differ from the reference");
    end
  end

endmodule

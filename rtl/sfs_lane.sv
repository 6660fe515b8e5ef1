// Correction lane

module sfs_lane (
  input  logic        clk,
  input  logic        e1_fill,
  input  logic [15:0] e1_code,
  input  logic [15:0] e1_word,
  input  logic [5:0]  row_threshold,
  input  logic        threshold_load,
  output logic [9:0]  e6_code
);

  localparam logic [25:0] ROUNDING = 26'd256;

  logic [15:0] e2_code;
  logic [9:0]  e2_gain;
  logic [5:0]  e2_offset;

  logic [25:6] e3_sum;
  logic [25:6] e3_carry;
  logic [5:0]  e3_offset;

  logic [16:0] e4_round;
  logic [5:0]  e4_offset;

  logic [15:0] e5_clamp;

  logic [5:0]  threshold;

  // Sum and carry of one row of 3:2 compressors
  function automatic logic [25:0] compress_sum(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [25:0] compress_carry(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Register lane input
  // A fill lane-cycle zeroes the code and the offset. The gain is passed as it is,
  // because a zero code already makes the product zero.
  always_ff @(posedge clk) begin
    e2_code <= e1_fill ? 16'd0 : e1_code;
    e2_gain <= e1_word[15:6];
    e2_offset <= e1_fill ? 6'd0 : e1_word[5:0];
  end

  // Form partial products
  logic [25:0] partial [10];

  for (genvar i = 0; i < 10; i++) begin : g_partial
    assign partial[i] = {10'd0, e2_code & {16{e2_gain[i]}}} << i;
  end

  // Reduce eleven rows to eight
  // The rounding constant 256 enters the tree as an eleventh row and costs E4 no third operand.
  logic [25:0] level1 [8];

  assign level1[0] = compress_sum(partial[0], partial[1], partial[2]);
  assign level1[1] = compress_carry(partial[0], partial[1], partial[2]);
  assign level1[2] = compress_sum(partial[3], partial[4], partial[5]);
  assign level1[3] = compress_carry(partial[3], partial[4], partial[5]);
  assign level1[4] = compress_sum(partial[6], partial[7], partial[8]);
  assign level1[5] = compress_carry(partial[6], partial[7], partial[8]);
  assign level1[6] = partial[9];
  assign level1[7] = ROUNDING;

  // Reduce eight rows to six
  logic [25:0] level2 [6];

  assign level2[0] = compress_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = compress_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = compress_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = compress_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  // Reduce six rows to four
  logic [25:0] level3 [4];

  assign level3[0] = compress_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = compress_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = compress_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = compress_carry(level2[3], level2[4], level2[5]);

  // Reduce four rows to three
  logic [25:0] level4 [3];

  assign level4[0] = compress_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = compress_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Reduce three rows to two
  // Keep bits 25 to 6 alone. The last carry row is zero below bit 6, and the low sum
  // bits are product bits that never reach the rounded result.
  logic [25:6] tree_sum;
  logic [25:6] tree_carry;

  assign tree_sum = 20'(compress_sum(level4[0], level4[1], level4[2]) >> 6);
  assign tree_carry = 20'(compress_carry(level4[0], level4[1], level4[2]) >> 6);

  // Register carry-save product
  always_ff @(posedge clk) begin
    e3_sum <= tree_sum;
    e3_carry <= tree_carry;
    e3_offset <= e2_offset;
  end

  // Add and round
  // The registers hold product bits 25 to 6, and the shift by three drops bits 8 to 6.
  logic [16:0] round_next;

  assign round_next = 17'((e3_sum + e3_carry) >> 3);

  always_ff @(posedge clk) begin
    e4_round <= round_next;
    e4_offset <= e3_offset;
  end

  // Add offset and clamp
  // Add 16 x o to bits 16 to 4 alone, in a word wide enough for the sign and for an
  // overflow past 65,535.
  logic [14:0] offset_sum;
  logic        clamp_low;
  logic        clamp_high;

  assign offset_sum = {2'b00, e4_round[16:4]} + {{9{e4_offset[5]}}, e4_offset};
  assign clamp_low = offset_sum[14];
  assign clamp_high = !offset_sum[14] && (offset_sum[13:12] != 2'b00);

  always_ff @(posedge clk) begin
    if (clamp_low) begin
      e5_clamp <= 16'd0;
    end else if (clamp_high) begin
      e5_clamp <= 16'hffff;
    end else begin
      e5_clamp <= {offset_sum[11:0], e4_round[3:0]};
    end
  end

  // Load row threshold
  always_ff @(posedge clk) begin
    if (threshold_load) begin
      threshold <= row_threshold;
    end
  end

  // Add threshold, truncate and saturate
  logic [10:0] dither_sum;

  assign dither_sum = 11'(({1'b0, e5_clamp} + {11'd0, threshold}) >> 6);

  always_ff @(posedge clk) begin
    e6_code <= dither_sum[10] ? 10'h3ff : dither_sum[9:0];
  end

endmodule

// Plane packer

module sfs_packer #(
  parameter int LANES = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lane_valid,
  input  logic             row_start,
  input  logic             half,
  input  logic [LANES-1:0] lane_bits,
  output logic             write,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data
);

  localparam int LANE_BYTES = LANES / 8;
  localparam int SHIFT_BITS = 256 + 8 * (LANE_BYTES - 1);

  logic [6:0]            word_index;
  logic [6:0]            word_base;
  logic [31:0]           start;
  logic                  complete;
  logic [LANE_BYTES-1:0] word_end;
  logic [LANE_BYTES-1:0] write_select;
  logic [SHIFT_BITS-1:0] shift;
  logic                  shift_clock;

  // Locate the lane-cycle in the word
  sfs_packer_offset #(
    .LANES (LANES)
  ) u_offset (
    .clk        (clk),
    .reset      (reset),
    .lane_valid (lane_valid),
    .row_start  (row_start),
    .start      (start),
    .complete   (complete)
  );

  assign word_base = row_start ? 7'd0 : word_index;

  // Find the lane byte that ends the word
  always_comb begin
    for (int i = 0; i < LANE_BYTES; i++) begin
      word_end[i] = start[31-i];
    end
  end

  // Shift the lane bytes in from the top
  // Each lane bit drives one register, and a word is picked out of the shift register
  // at its write, which leaves the bytes of the next word where they are.
  sfs_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (lane_valid | reset),
    .test_enable (scan_en),
    .clk_gated   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift <= {lane_bits, shift[SHIFT_BITS-1:LANES]};
  end

  // Count words
  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= '0;
      write <= 1'b0;
      write_address <= '0;
      write_select <= '0;
    end else begin
      write <= complete;
      if (lane_valid) begin
        word_index <= complete ? word_base + 7'd1 : word_base;
      end
      if (complete) begin
        write_address <= {half, word_base};
        write_select <= word_end;
      end
    end
  end

  // Pick the completed word
  // The word ends in lane byte i, so it starts i bytes above the bottom.
  always_comb begin
    write_data = '0;
    for (int i = 0; i < LANE_BYTES; i++) begin
      write_data = write_data | (shift[8*i +: 256] & {256{write_select[i]}});
    end
  end

endmodule

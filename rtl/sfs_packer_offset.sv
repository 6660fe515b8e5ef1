// Packer byte offset

module sfs_packer_offset #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        lane_valid,
  input  logic        row_start,
  output logic [31:0] start,
  output logic        complete
);

  localparam int LANE_BYTES = LANES / 8;

  logic [31:0] offset;

  // Place the lane-cycle in the word
  // The offset is kept one-hot, so each byte select is a single gate from the register.
  always_comb begin
    start = row_start ? 32'd1 : offset;
    complete = lane_valid & (|start[31:32-LANE_BYTES]);
  end

  // Step the offset
  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= 32'd1;
    end else if (lane_valid) begin
      offset <= {start[31-LANE_BYTES:0], start[31:32-LANE_BYTES]};
    end
  end

endmodule

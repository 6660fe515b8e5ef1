// Reset synchronizer

module sfs_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic reset_n_async,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign reset_n_async = release_stage[1];

  // Delay into the synchronous reset
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], !reset_n_async};
  end

  assign reset = reset_stage[1];

endmodule

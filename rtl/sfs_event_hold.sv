// Event hold

module sfs_event_hold #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] event_pulse,
  output logic [WIDTH-1:0] event_held
);

  logic [WIDTH-1:0] event_delayed;

  // Stretch each pulse over two core cycles
  // A clk_reg edge falls on every second core edge, so the sticky status
  // bits sample a held event exactly once.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_delayed <= '0;
      event_held <= '0;
    end else begin
      event_delayed <= event_pulse;
      event_held <= event_pulse | event_delayed;
    end
  end

endmodule

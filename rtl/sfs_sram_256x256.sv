// Plane buffer macro

module sfs_sram_256x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic macro_clock;

  // Clock the macro only in the cycles that access it
  // The macro model charges every clock edge, selected or not. Like every
  // gate of the domain this one also opens in reset.
  sfs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in | reset),
    .test_enable (scan_en),
    .clk_gated   (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

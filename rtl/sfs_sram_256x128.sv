// Coefficient bank SRAM

module sfs_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clock;

  // Clock the macro only in the cycles that access it
  // The macro model charges every clock edge, selected or not. Like every
  // gate of the domain this one also opens in reset.
  sfs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable | reset),
    .test_enable (scan_en),
    .clk_gated   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

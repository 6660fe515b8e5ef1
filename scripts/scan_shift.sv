// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int MARGIN = 256;

  logic          clk_core = 1'b0;
  logic          clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire           s_pix_tready;
  wire           s_coef_tready;
  wire  [255:0]  m_pln_tdata;
  wire           m_pln_tvalid;
  wire           m_pln_tlast;
  wire  [12:0]   m_pln_row;
  wire  [3:0]    m_pln_plane;
  wire           s_axil_awready;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;

  // Hold both resets inactive and shift
  sfs dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .s_pix_tdata    (512'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tuser    (1'b0),
    .s_pix_tlast    (1'b0),
    .s_coef_tdata   (512'd0),
    .s_coef_tvalid  (1'b0),
    .s_coef_tready  (s_coef_tready),
    .s_coef_tuser   (1'b0),
    .s_coef_tlast   (1'b0),
    .m_pln_tdata    (m_pln_tdata),
    .m_pln_tvalid   (m_pln_tvalid),
    .m_pln_tready   (1'b0),
    .m_pln_tlast    (m_pln_tlast),
    .m_pln_row      (m_pln_row),
    .m_pln_plane    (m_pln_plane),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the shift rate, edge-aligned
  always begin
    #(PERIOD / 2);
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  int lengths [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][];
  int cycles;
  int failures;

  // Draw one pattern bit
  function automatic bit next_bit(ref logic [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  initial begin
    logic [31:0] state;
    logic value;
    int longest;

    // Read the expected lengths
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain])) begin
        $display("scan_shift: FAIL no expected length for chain %0d", chain);
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    $display("scan_shift: shifting %0d cycles at %0.1f ns through %0d chains", cycles, PERIOD, CHAINS);

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = new[cycles + 1];
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        pattern[chain][cycle] = next_bit(state);
      end
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end

    // Shift and compare
    // After k edges the output shows the bit that went in k minus length edges
    // earlier, inverted once for every flop, since each hop leaves from QN.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(value)) begin
          first_known[chain] = cycle;
        end
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (value !== (pattern[chain][cycle - lengths[chain]] ^ lengths[chain][0])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = first_known[chain] == lengths[chain] && mismatches[chain] == 0 && compared[chain] > 0;
      failures += passed ? 0 : 1;
      $display("scan_shift: chain %0d length %0d expected %0d inverted %s compared %0d mismatches %0d %s",
               chain, first_known[chain], lengths[chain], lengths[chain][0] ? "yes" : "no",
               compared[chain], mismatches[chain], passed ? "PASS" : "FAIL");
    end
    $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    if (failures != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

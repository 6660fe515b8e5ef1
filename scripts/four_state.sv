// Four-state reset bench

`timescale 1ns / 1ps

module four_state_bench #(
  parameter int RESET_CYCLES = 4
);

  localparam real CORE_PERIOD = 0.7407;
  localparam int CHECK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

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
  wire  [15:0]   scan_out;

  // Idle inputs, functional mode
  sfs dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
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
    .m_pln_tready   (1'b1),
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
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Run the core clock, and the register clock at half its rate on its rising edges
  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    clk_reg = ~clk_reg;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
  end

  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  // Release each reset after its minimum length
  // A reset pin falls at time zero and rises a quarter cycle after the fourth
  // rising edge of its own clock.
  initial begin
    wait (core_edges == RESET_CYCLES);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    $display("four_state: core reset released after %0d core cycles at %0.3f ns", RESET_CYCLES, $realtime);
  end

  initial begin
    wait (reg_edges == RESET_CYCLES);
    #(CORE_PERIOD / 4);
    rst_reg_n = 1'b1;
    $display("four_state: register reset released after %0d register cycles at %0.3f ns", RESET_CYCLES, $realtime);
  end

  int unknown_samples = 0;
  int nonzero_samples = 0;

  // Report one output
  task automatic check_known(string name, logic [255:0] value, int width, bit zero);
    logic [255:0] mask;
    mask = (256'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("four_state: FAIL %s is %0b after reset, core cycle %0d", name, value & mask, core_edges);
      end
    end else if (zero && (value & mask) != 0) begin
      nonzero_samples++;
      if (nonzero_samples <= 20) begin
        $display("four_state: FAIL %s is %0h after reset, not zero, core cycle %0d", name, value & mask, core_edges);
      end
    end
  endtask

  // Check the control outputs on every core cycle after both releases
  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check_known("s_pix_tready", 256'(s_pix_tready), 1, 0);
      check_known("s_coef_tready", 256'(s_coef_tready), 1, 0);
      check_known("m_pln_tvalid", 256'(m_pln_tvalid), 1, 0);
      check_known("s_axil_awready", 256'(s_axil_awready), 1, 0);
      check_known("s_axil_wready", 256'(s_axil_wready), 1, 0);
      check_known("s_axil_arready", 256'(s_axil_arready), 1, 0);
      check_known("s_axil_bvalid", 256'(s_axil_bvalid), 1, 0);
      check_known("s_axil_rvalid", 256'(s_axil_rvalid), 1, 0);
      check_known("m_pln_tlast", 256'(m_pln_tlast), 1, 1);
      check_known("m_pln_tdata", m_pln_tdata, 256, 1);
      check_known("m_pln_row", 256'(m_pln_row), 13, 1);
      check_known("m_pln_plane", 256'(m_pln_plane), 4, 1);
      check_known("s_axil_rdata", 256'(s_axil_rdata), 32, 1);
      check_known("s_axil_bresp", 256'(s_axil_bresp), 2, 1);
      check_known("s_axil_rresp", 256'(s_axil_rresp), 2, 1);
    end
    $display("four_state: %0d core cycles checked, %0d unknown and %0d nonzero samples", CHECK_CYCLES, unknown_samples, nonzero_samples);
    if (unknown_samples != 0 || nonzero_samples != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

// Rehearsal change bench

module half_wait_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] FRAME_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_EXPECTED = 32'h5346_0218;
  localparam int ROW_LENGTH = 768;
  localparam int ROWS = 2;
  localparam int BEATS_PER_ROW = ROW_LENGTH / 32;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic [511:0] s_pix_tdata;
  logic s_pix_tvalid;
  logic s_pix_tready;
  logic s_pix_tuser;
  logic s_pix_tlast;
  logic [511:0] s_coef_tdata;
  logic s_coef_tvalid;
  logic s_coef_tready;
  logic s_coef_tuser;
  logic s_coef_tlast;
  logic [255:0] m_pln_tdata;
  logic m_pln_tvalid;
  logic m_pln_tready;
  logic m_pln_tlast;
  logic [12:0] m_pln_row;
  logic [3:0] m_pln_plane;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sfs dut (.*);

  int failures = 0;
  longint wait_cycles = 0;

  // Run both clocks, clk_reg rising on every second clk_core edge
  initial begin
    clk_core = 0;
    clk_reg = 0;
    forever begin
      #0.370;
      clk_core = 1;
      clk_reg = ~clk_reg;
      #0.371;
      clk_core = 0;
    end
  end

  // Count core cycles in which a row start waits for a half
  always @(posedge clk_core) begin
    if (dut.half_wait === 1'b1) begin
      wait_cycles <= wait_cycles + 1;
    end
  end

  // Wait until just before a clk_reg edge
  // Inputs change and outputs are read in the middle of a core cycle whose
  // next rising edge is also a clk_reg edge, so nothing races the clocks.
  task automatic before_reg_edge();
    do @(negedge clk_core); while (clk_reg !== 1'b0);
  endtask

  task automatic check(bit condition, string message);
    if (condition) begin
      $display("half_wait_tb: PASS %s", message);
    end else begin
      $display("half_wait_tb: FAIL %s", message);
      failures++;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    before_reg_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    while (!s_axil_arready) before_reg_edge();
    before_reg_edge();
    s_axil_arvalid = 0;
    while (!s_axil_rvalid) before_reg_edge();
    data = s_axil_rdata;
    before_reg_edge();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    before_reg_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      before_reg_edge();
      if (address_fire) begin
        address_done = 1;
        s_axil_awvalid = 0;
      end
      if (data_fire) begin
        data_done = 1;
        s_axil_wvalid = 0;
      end
    end
    while (!s_axil_bvalid) before_reg_edge();
    before_reg_edge();
  endtask

  // Send one frame on both streams
  // A beat is offered in the middle of a core cycle and leaves at the next
  // edge when the port is ready then. Ready never depends on valid.
  task automatic send_frame();
    fork
      for (int beat = 0; beat < ROWS * BEATS_PER_ROW; beat++) begin
        s_pix_tdata = {16{32'h1234_5678 + beat}};
        s_pix_tuser = beat == 0;
        s_pix_tlast = beat % BEATS_PER_ROW == BEATS_PER_ROW - 1;
        s_pix_tvalid = 1;
        while (!s_pix_tready) @(negedge clk_core);
        @(negedge clk_core);
        s_pix_tvalid = 0;
      end
      for (int beat = 0; beat < ROWS * BEATS_PER_ROW; beat++) begin
        s_coef_tdata = {32{16'h8000}};
        s_coef_tuser = beat == 0;
        s_coef_tlast = beat % BEATS_PER_ROW == BEATS_PER_ROW - 1;
        s_coef_tvalid = 1;
        while (!s_coef_tready) @(negedge clk_core);
        @(negedge clk_core);
        s_coef_tvalid = 0;
      end
    join
  endtask

  initial begin
    logic [31:0] value;

    s_pix_tdata = '0;
    s_pix_tvalid = 0;
    s_pix_tuser = 0;
    s_pix_tlast = 0;
    s_coef_tdata = '0;
    s_coef_tvalid = 0;
    s_coef_tuser = 0;
    s_coef_tlast = 0;
    m_pln_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    scan_en = 0;
    scan_in = '0;

    // Reset both domains
    $display("half_wait_tb: resetting both domains");
    rst_core_n = 0;
    rst_reg_n = 0;
    repeat (40) @(negedge clk_core);
    rst_core_n = 1;
    rst_reg_n = 1;
    repeat (40) @(negedge clk_core);

    // Read the revision
    read_register(ID_ADDRESS, value);
    check(value === ID_EXPECTED, $sformatf("ID reads 0x%08h, revision 0x%02h", value, value[15:8]));
    read_register(STATUS_ADDRESS, value);
    check(value === 32'h0, $sformatf("STATUS reads 0x%08h after reset", value));

    // Fill both plane-buffer halves with the sink stalled
    $display("half_wait_tb: one frame of %0d rows of %0d subpixels with the sink stalled", ROWS, ROW_LENGTH);
    write_register(FRAME_ADDRESS, (32'd7 << 28) | (32'(ROWS) << 15) | 32'(ROW_LENGTH));
    write_register(CTRL_ADDRESS, 32'h1);
    send_frame();
    repeat (200) @(negedge clk_core);
    read_register(STATUS_ADDRESS, value);
    check(value[4] === 1'b0 && wait_cycles == 0,
          $sformatf("STATUS bit 4 is %b with both halves taken and no row waiting (wait cycles %0d)", value[4], wait_cycles));

    // Offer the next frame, which must wait for a half
    $display("half_wait_tb: next frame offered while no half is free");
    fork
      send_frame();
      begin
        repeat (400) @(negedge clk_core);
        read_register(STATUS_ADDRESS, value);
        check(value[4] === 1'b1 && wait_cycles > 0,
              $sformatf("STATUS bit 4 is %b after the row start waited %0d core cycles", value[4], wait_cycles));

        // Write 1 while the wait goes on, then write 0 after it ends
        write_register(STATUS_ADDRESS, 32'h10);
        read_register(STATUS_ADDRESS, value);
        check(value[4] === 1'b1, $sformatf("STATUS bit 4 is %b after a clear while the row still waits", value[4]));
        $display("half_wait_tb: sink ready, both frames drain");
        m_pln_tready = 1;
      end
    join
    repeat (6000) @(negedge clk_core);
    check(dut.half_wait === 1'b0, "no row start waits once the frames have drained");
    write_register(STATUS_ADDRESS, 32'h0F);
    read_register(STATUS_ADDRESS, value);
    check(value === 32'h10, $sformatf("STATUS reads 0x%08h after a write of 0 to bit 4", value));
    write_register(STATUS_ADDRESS, 32'h10);
    read_register(STATUS_ADDRESS, value);
    check(value === 32'h0, $sformatf("STATUS reads 0x%08h after a write of 1 to bit 4", value));

    // Hold a wait of one core cycle
    // The wait is forced in the core cycle that ends between two clk_reg edges,
    // so only the hold register can carry it to the sticky bit.
    $display("half_wait_tb: a wait of one core cycle, ending between clk_reg edges");
    @(negedge clk_core);
    while (clk_reg !== 1'b1) @(negedge clk_core);
    force dut.half_wait = 1'b1;
    @(negedge clk_core);
    release dut.half_wait;
    read_register(STATUS_ADDRESS, value);
    check(value[4] === 1'b1, $sformatf("STATUS bit 4 is %b after a wait of one core cycle", value[4]));

    if (failures != 0) begin
      $fatal(1, "half_wait_tb: FAIL %0d checks", failures);
    end
    $display("half_wait_tb: PASS every check");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50us;
    $fatal(1, "half_wait_tb: FAIL watchdog at 50 us");
  end

endmodule

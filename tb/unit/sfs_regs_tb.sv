// Register file unit testbench

module sfs_regs_tb;

  localparam int LANES = 24;
  localparam int HALF_PERIOD = 741;
  localparam logic [31:0] ID_VALUE = {16'h5346, 8'h02, 8'(LANES)};
  localparam logic [31:0] FRAME_RESET = {1'b0, 1'b1, 1'b1, 1'b1, 13'd4320, 15'd23040};

  logic        clk = 1'b0;
  logic        rst_pin_n = 1'b1;
  logic        reset_n_async;
  logic        reset;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        pixel_tlast_error = 1'b0;
  logic        pixel_frame_error = 1'b0;
  logic        coef_frame_error = 1'b0;
  logic [31:0] frame_count = '0;
  logic [12:0] row_count = '0;

  logic        enable;
  logic [31:0] frame;

  always #HALF_PERIOD clk = !clk;

  sfs_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_pin_n     (rst_pin_n),
    .reset_n_async (reset_n_async),
    .reset         (reset)
  );

  sfs_regs #(.LANES(LANES)) dut (
    .clk               (clk),
    .reset             (reset),
    .reset_n_async     (reset_n_async),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .pixel_tlast_error (pixel_tlast_error),
    .pixel_frame_error (pixel_frame_error),
    .coef_frame_error  (coef_frame_error),
    .frame_count       (frame_count),
    .row_count         (row_count),
    .enable            (enable),
    .frame             (frame)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("sfs_regs_tb: ERROR at %0t ps: %s", $time, message);
  endtask

  // Reference model state
  logic        model_enable;
  logic [31:0] model_frame;
  logic [3:0]  model_status;
  logic        model_address_held;
  logic        model_data_held;
  logic [11:0] model_held_address;
  logic [31:0] model_held_data;
  logic [3:0]  model_held_strobe;
  logic        model_bvalid;
  logic        model_rvalid;
  logic [31:0] model_rdata;
  int          edges_since_release;

  // Coverage counters
  int count_writes;
  int count_reads;
  int count_set_wins;
  int count_setting_errors;
  int count_same_register;
  int count_partial_strobes;
  int count_split_writes;

  function automatic logic frame_is_legal(input logic [30:0] value);
    int row_length;
    int rows;
    row_length = int'(value[14:0]);
    rows = int'(value[27:15]);
    return (row_length % 768 == 0) && row_length >= 768 && row_length <= 32256 && rows != 0 && rows % 2 == 0;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address[11:2])
      10'd0: return ID_VALUE;
      10'd1: return {31'd0, model_enable};
      10'd2: return model_frame;
      10'd3: return {28'd0, model_status};
      10'd4: return frame_count;
      10'd5: return {19'd0, row_count};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_reset();
    model_enable = 1'b0;
    model_frame = FRAME_RESET;
    model_status = 4'b0000;
    model_address_held = 1'b0;
    model_data_held = 1'b0;
    model_bvalid = 1'b0;
    model_rvalid = 1'b0;
    model_rdata = 32'd0;
  endtask

  task automatic check_equal(input string name, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %h, expected %h", name, actual, expected));
    end
  endtask

  // Check outputs and step the model at every edge
  always @(posedge clk) begin
    logic        aw_fire;
    logic        w_fire;
    logic        b_fire;
    logic        ar_fire;
    logic        r_fire;
    logic [3:0]  status_set;
    logic [3:0]  status_clear;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [31:0] merged;

    aw_fire = awvalid & awready;
    w_fire = wvalid & wready;
    b_fire = bvalid & bready;
    ar_fire = arvalid & arready;
    r_fire = rvalid & rready;

    check_equal("bresp", {30'd0, bresp}, 32'd0);
    check_equal("rresp", {30'd0, rresp}, 32'd0);
    if (!rvalid) begin
      check_equal("rdata outside rvalid", rdata, 32'd0);
    end
    if (bvalid && (awready || wready)) begin
      fail("awready or wready high while bvalid is high");
    end

    if (rst_pin_n && edges_since_release < 1000) begin
      edges_since_release++;
    end

    // Keep handshakes low for five edges after the pin rises
    if (!rst_pin_n || edges_since_release <= 5) begin
      if (awready || wready || bvalid || arready || rvalid) begin
        fail("handshake output high during reset or within five edges of release");
      end
      if (aw_fire || w_fire || ar_fire || b_fire || r_fire) begin
        fail("transfer taken during reset");
      end
    end else begin
      check_equal("awready", {31'd0, awready}, {31'd0, !model_address_held && !model_bvalid});
      check_equal("wready", {31'd0, wready}, {31'd0, !model_data_held && !model_bvalid});
      check_equal("bvalid", {31'd0, bvalid}, {31'd0, model_bvalid});
      check_equal("arready", {31'd0, arready}, {31'd0, !model_rvalid});
      check_equal("rvalid", {31'd0, rvalid}, {31'd0, model_rvalid});
      check_equal("rdata", rdata, model_rvalid ? model_rdata : 32'd0);
      check_equal("enable", {31'd0, enable}, {31'd0, model_enable});
      check_equal("frame", frame, model_frame);
    end

    // Step the model once the synchronous reset has ended
    if (rst_pin_n && edges_since_release >= 5) begin
      if (r_fire) begin
        model_rvalid = 1'b0;
        model_rdata = 32'd0;
      end
      if (ar_fire) begin
        model_rvalid = 1'b1;
        model_rdata = model_read(araddr);
        count_reads++;
      end

      // Write channel
      status_set = {1'b0, coef_frame_error, pixel_frame_error, pixel_tlast_error};
      status_clear = 4'b0000;
      if (b_fire) begin
        model_bvalid = 1'b0;
      end
      if ((aw_fire || model_address_held) && (w_fire || model_data_held)) begin
        write_address = model_address_held ? model_held_address : awaddr;
        write_data = model_data_held ? model_held_data : wdata;
        write_strobe = model_data_held ? model_held_strobe : wstrb;
        if (model_address_held || model_data_held) begin
          count_split_writes++;
        end
        if (write_strobe != 4'b1111 && write_strobe != 4'b0000) begin
          count_partial_strobes++;
        end
        if (ar_fire && araddr[11:2] == write_address[11:2]) begin
          count_same_register++;
        end
        count_writes++;
        model_address_held = 1'b0;
        model_data_held = 1'b0;
        model_bvalid = 1'b1;
        case (write_address[11:2])
          10'd1: begin
            if (write_strobe[0]) begin
              model_enable = write_data[0];
            end
          end
          10'd2: begin
            merged = (model_frame & ~byte_mask(write_strobe)) | (write_data & byte_mask(write_strobe));
            if (frame_is_legal(merged[30:0])) begin
              model_frame = merged;
            end else begin
              status_set[3] = 1'b1;
              count_setting_errors++;
            end
          end
          10'd3: begin
            status_clear = write_data[3:0] & {4{write_strobe[0]}};
          end
          default: begin
          end
        endcase
      end else begin
        if (aw_fire) begin
          model_address_held = 1'b1;
          model_held_address = awaddr;
        end
        if (w_fire) begin
          model_data_held = 1'b1;
          model_held_data = wdata;
          model_held_strobe = wstrb;
        end
      end
      if ((status_set & status_clear) != 4'b0000) begin
        count_set_wins++;
      end
      model_status = (model_status & ~status_clear) | status_set;
    end
  end

  // Check rdata again in the middle of every cycle
  always @(negedge clk) begin
    if (!rvalid && rdata !== 32'd0) begin
      fail("rdata nonzero outside rvalid at mid-cycle");
    end
  end

  // Check that the handshakes fall as the reset pin falls
  always @(negedge rst_pin_n) begin
    #1;
    if (awready || wready || bvalid || arready || rvalid || rdata != 32'd0) begin
      fail("handshake output or rdata still high after the reset pin fell");
    end
    edges_since_release = 0;
  end

  always @(posedge rst_pin_n) begin
    model_reset();
  end

  // Bus drivers
  task automatic drive_address(input logic [11:0] address, input int delay);
    repeat (delay) @(posedge clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    @(posedge clk);
    while (!awready) @(posedge clk);
    #1;
    awvalid = 1'b0;
    awaddr = 12'($urandom);
  endtask

  task automatic drive_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(posedge clk);
    #1;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    @(posedge clk);
    while (!wready) @(posedge clk);
    #1;
    wvalid = 1'b0;
    wdata = $urandom;
    wstrb = 4'($urandom);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'b1111, input int address_delay = 0,
                                input int data_delay = 0, input int response_delay = 0);
    fork
      drive_address(address, address_delay);
      drive_data(data, strobe, data_delay);
    join
    while (!bvalid) @(posedge clk);
    repeat (response_delay) @(posedge clk);
    #1;
    bready = 1'b1;
    @(posedge clk);
    while (!bvalid) @(posedge clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input int response_delay = 0);
    #1;
    arvalid = 1'b1;
    araddr = address;
    @(posedge clk);
    while (!arready) @(posedge clk);
    #1;
    arvalid = 1'b0;
    araddr = 12'($urandom);
    repeat (response_delay) @(posedge clk);
    #1;
    rready = 1'b1;
    @(posedge clk);
    while (!rvalid) @(posedge clk);
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check_equal(name, data, expected);
  endtask

  task automatic pulse_reset(input int cycles, input int offset);
    #(offset);
    rst_pin_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset);
    rst_pin_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!(awready && wready && arready)) @(posedge clk);
    #1;
  endtask

  // Directed checks
  task automatic test_reset_values();
    $display("sfs_regs_tb: reset values and read-only registers");
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, 32'h0000_0000, "CTRL after reset");
    expect_read(12'h008, FRAME_RESET, "FRAME after reset");
    expect_read(12'h00C, 32'h0000_0000, "STATUS after reset");
    frame_count = 32'hA5C3_0F01;
    row_count = 13'h1ABC;
    expect_read(12'h010, 32'hA5C3_0F01, "FRAME_COUNT");
    expect_read(12'h014, 32'h0000_1ABC, "ROW_COUNT");
    expect_read(12'h018, 32'h0000_0000, "unmapped 0x018");
    expect_read(12'hFFC, 32'h0000_0000, "unmapped 0xFFC");
    expect_read(12'h003, ID_VALUE, "ID at 0x003");
    expect_read(12'h00B, FRAME_RESET, "FRAME at 0x00B");
  endtask

  task automatic test_control();
    $display("sfs_regs_tb: CTRL write, strobes and write orders");
    write_register(12'h004, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_0001, "CTRL other bits");
    write_register(12'h004, 32'h0000_0000, 4'b1110);
    expect_read(12'h004, 32'h0000_0001, "CTRL byte 0 strobe low");
    write_register(12'h004, 32'h0000_0000, 4'b0001, 3, 0);
    expect_read(12'h004, 32'h0000_0000, "CTRL address first");
    write_register(12'h004, 32'h0000_0001, 4'b1111, 0, 4, 3);
    expect_read(12'h004, 32'h0000_0001, "CTRL data first");
    write_register(12'h000, 32'h0000_0000);
    expect_read(12'h000, ID_VALUE, "ID after write");
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'h014, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_0001, "CTRL after unmapped writes");
  endtask

  task automatic test_frame();
    logic [31:0] value;
    $display("sfs_regs_tb: FRAME legal and illegal writes");
    value = {1'b0, 1'b0, 1'b1, 1'b0, 13'd2, 15'd768};
    write_register(12'h008, value);
    expect_read(12'h008, value, "FRAME minimum geometry");
    value = {1'b1, 1'b1, 1'b0, 1'b1, 13'd8190, 15'd32256};
    write_register(12'h008, value);
    expect_read(12'h008, value, "FRAME maximum geometry with dither_static");
    expect_read(12'h00C, 32'h0000_0000, "STATUS after legal frames");

    // Reject each illegal field
    write_register(12'h008, {4'b0000, 13'd4, 15'd0});
    write_register(12'h008, {4'b0000, 13'd4, 15'd767});
    write_register(12'h008, {4'b0000, 13'd4, 15'd1024});
    write_register(12'h008, {4'b0000, 13'd4, 15'd769});
    write_register(12'h008, {4'b0000, 13'd4, 15'd32512});
    write_register(12'h008, {4'b0000, 13'd4, 15'd32767});
    write_register(12'h008, {4'b0000, 13'd0, 15'd1536});
    write_register(12'h008, {4'b0000, 13'd3, 15'd1536});
    write_register(12'h008, {4'b0000, 13'd8191, 15'd1536});
    expect_read(12'h008, value, "FRAME unchanged after illegal writes");
    expect_read(12'h00C, 32'h0000_0008, "setting_error set");
    write_register(12'h00C, 32'h0000_0008);
    expect_read(12'h00C, 32'h0000_0000, "setting_error cleared");

    // Merge partial strobes before the check
    write_register(12'h008, 32'h0000_0000, 4'b0001);
    expect_read(12'h008, value, "FRAME byte 0 of zero is legal and unchanged");
    write_register(12'h008, 32'h0000_0100, 4'b0010);
    expect_read(12'h008, value, "FRAME illegal merged row length");
    expect_read(12'h00C, 32'h0000_0008, "setting_error from merged value");
    write_register(12'h008, 32'h0000_0300, 4'b0010);
    expect_read(12'h008, {value[31:16], 16'h0300}, "FRAME byte 1 only");
    write_register(12'h008, 32'h0000_0000, 4'b0000);
    expect_read(12'h008, {value[31:16], 16'h0300}, "FRAME no strobes");

    // Write dither_static under its own byte strobe, outside the legality check
    write_register(12'h008, {1'b0, value[30:24], 24'h000000}, 4'b1000);
    expect_read(12'h008, {1'b0, value[30:16], 16'h0300}, "FRAME dither_static cleared by byte 3");
    write_register(12'h008, {1'b1, value[30:16], 16'h0300}, 4'b0111);
    expect_read(12'h008, {1'b0, value[30:16], 16'h0300}, "FRAME dither_static not written without byte 3");
    write_register(12'h00C, 32'h0000_0008);
    write_register(12'h008, {1'b1, 3'b000, 13'd3, 15'd1536});
    expect_read(12'h008, {1'b0, value[30:16], 16'h0300}, "FRAME dither_static unchanged by an illegal write");
    expect_read(12'h00C, 32'h0000_0008, "setting_error with dither_static");
    write_register(12'h00C, 32'h0000_000F);
    write_register(12'h008, FRAME_RESET);
  endtask

  task automatic test_status();
    $display("sfs_regs_tb: STATUS sticky bits, W1C and set-wins");
    #1;
    pixel_tlast_error = 1'b1;
    @(posedge clk);
    #1;
    pixel_tlast_error = 1'b0;
    coef_frame_error = 1'b1;
    @(posedge clk);
    #1;
    coef_frame_error = 1'b0;
    repeat (3) @(posedge clk);
    expect_read(12'h00C, 32'h0000_0005, "STATUS sticky");
    write_register(12'h00C, 32'h0000_0004, 4'b1110);
    expect_read(12'h00C, 32'h0000_0005, "W1C with byte 0 strobe low");
    write_register(12'h00C, 32'h0000_0004);
    expect_read(12'h00C, 32'h0000_0001, "W1C of bit 2");

    write_register(12'h00C, 32'h0000_0003);
    expect_read(12'h00C, 32'h0000_0000, "STATUS after clear");

    // Set and clear one bit at the same edge
    fork
      write_register(12'h00C, 32'h0000_0002);
      begin
        #1;
        pixel_frame_error = 1'b1;
        @(posedge clk);
        #1;
        pixel_frame_error = 1'b0;
      end
    join
    expect_read(12'h00C, 32'h0000_0002, "set wins over clear");
    write_register(12'h00C, 32'h0000_000F);
    expect_read(12'h00C, 32'h0000_0000, "STATUS all cleared");
  endtask

  task automatic test_same_register();
    logic [31:0] data;
    $display("sfs_regs_tb: read and write of one register at one edge");
    fork
      write_register(12'h004, 32'h0000_0000);
      read_register(12'h004, data, 2);
    join
    check_equal("CTRL read beside its write", data, 32'h0000_0001);
    expect_read(12'h004, 32'h0000_0000, "CTRL after the write");
    fork
      write_register(12'h008, {4'b0000, 13'd2, 15'd768});
      read_register(12'h008, data);
    join
    check_equal("FRAME read beside its write", data, FRAME_RESET);
    expect_read(12'h008, {4'b0000, 13'd2, 15'd768}, "FRAME after the write");
  endtask

  // Reset in each cycle of a split write and a held read
  task automatic test_reset_in_transfer();
    logic [31:0] data;
    $display("sfs_regs_tb: reset in each cycle of a transfer");
    for (int offset = 0; offset < 8; offset++) begin
      write_register(12'h004, 32'h0000_0001);
      write_register(12'h00C, 32'h0000_000F);
      fork
        begin
          fork
            write_register(12'h008, {4'b0000, 13'd2, 15'd1536}, 4'b1111, 0, 2, 2);
            read_register(12'h004, data, 3);
          join_none
          repeat (offset) @(posedge clk);
          pulse_reset(4, 200 + 50 * offset);
          disable fork;
        end
      join
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      arvalid = 1'b0;
      rready = 1'b0;

      // Access in the first cycle after the reset
      #1;
      arvalid = 1'b1;
      araddr = 12'h008;
      awvalid = 1'b1;
      awaddr = 12'h004;
      wvalid = 1'b1;
      wdata = 32'h0000_0001;
      wstrb = 4'b1111;
      bready = 1'b1;
      rready = 1'b1;
      @(posedge clk);
      while (!awready) @(posedge clk);
      check_equal("write taken in the first ready cycle", {31'd0, wready && arready}, 32'd1);
      #1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      @(posedge clk);
      check_equal("FRAME read right after reset", rdata, FRAME_RESET);
      #1;
      bready = 1'b0;
      rready = 1'b0;
      expect_read(12'h004, 32'h0000_0001, "CTRL written right after reset");
      expect_read(12'h00C, 32'h0000_0000, "STATUS after reset");
    end
  endtask

  // Random traffic against the model
  task automatic test_random(input int operations);
    $display("sfs_regs_tb: %0d random operations per channel", operations);
    fork
      for (int i = 0; i < operations; i++) begin
        logic [11:0] address;
        logic [31:0] data;
        address = {7'd0, 3'($urandom_range(0, 7)), 2'($urandom)};
        data = $urandom;
        if (address[11:2] == 10'd2 && $urandom_range(0, 1) == 1) begin
          data = {1'($urandom), 3'($urandom), 13'($urandom_range(1, 20) * 2), 15'($urandom_range(1, 42) * 768)};
        end
        if (address[11:2] == 10'd1) begin
          data[0] = 1'b1;
        end
        write_register(address, data, 4'($urandom), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3));
      end
      for (int i = 0; i < operations; i++) begin
        logic [31:0] data;
        read_register({7'd0, 3'($urandom_range(0, 7)), 2'($urandom)}, data, $urandom_range(0, 3));
        repeat ($urandom_range(0, 2)) @(posedge clk);
      end
      for (int i = 0; i < 6 * operations; i++) begin
        #1;
        pixel_tlast_error = ($urandom_range(0, 15) == 0);
        pixel_frame_error = ($urandom_range(0, 15) == 0);
        coef_frame_error = ($urandom_range(0, 15) == 0);
        frame_count = $urandom;
        row_count = 13'($urandom);
        @(posedge clk);
      end
    join
    #1;
    pixel_tlast_error = 1'b0;
    pixel_frame_error = 1'b0;
    coef_frame_error = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    edges_since_release = 0;
    count_writes = 0;
    count_reads = 0;
    count_set_wins = 0;
    count_setting_errors = 0;
    count_same_register = 0;
    count_partial_strobes = 0;
    count_split_writes = 0;
    $display("sfs_regs_tb: seed %0d", seed);

    // Apply the first reset from an unknown start state
    #100;
    rst_pin_n = 1'b0;
    repeat (4) @(posedge clk);
    #300;
    rst_pin_n = 1'b1;
    wait_ready();

    test_reset_values();
    test_control();
    test_frame();
    test_status();
    test_same_register();
    test_reset_in_transfer();
    test_random(400);

    $display("sfs_regs_tb: %0d writes, %0d reads, %0d set-wins, %0d setting errors, %0d same-register, %0d partial strobes, %0d split writes",
             count_writes, count_reads, count_set_wins, count_setting_errors, count_same_register,
             count_partial_strobes, count_split_writes);
    if (count_set_wins == 0 || count_same_register == 0 || count_setting_errors == 0 ||
        count_partial_strobes == 0 || count_split_writes == 0) begin
      fail("a required case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "sfs_regs_tb: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("sfs_regs_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule

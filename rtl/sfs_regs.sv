// Register file

module sfs_regs #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_n_async,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        pixel_tlast_error,
  input  logic        pixel_frame_error,
  input  logic        coef_frame_error,
  input  logic [31:0] frame_count,
  input  logic [12:0] row_count,

  output logic        enable,
  output logic [31:0] frame
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_FRAME       = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h004;
  localparam logic [9:0] ADDR_ROW_COUNT   = 10'h005;

  localparam logic [31:0] ID_VALUE      = {16'h5346, 8'h02, 8'(LANES)};
  localparam logic [6:0]  BLOCKS_RESET  = 7'd90;
  localparam logic [11:0] PAIRS_RESET   = 12'd2160;
  localparam logic [2:0]  OPTIONS_RESET = 3'b111;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        address_held;
  logic        data_held;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        enable_q;
  logic [6:0]  frame_blocks;
  logic [11:0] frame_pairs;
  logic [2:0]  frame_options;
  logic        frame_static;
  logic [31:0] frame_value;
  logic [3:0]  status_q;

  // Gate the handshakes with the asynchronous reset
  // They fall as the reset pin asserts, two edges before the synchronous reset does.
  assign s_axil_awready = awready_q & reset_n_async;
  assign s_axil_wready = wready_q & reset_n_async;
  assign s_axil_bvalid = bvalid_q & reset_n_async;
  assign s_axil_arready = arready_q & reset_n_async;
  assign s_axil_rvalid = rvalid_q & reset_n_async;
  assign s_axil_rdata = rdata_q & {32{reset_n_async}};
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Take transfers only through the gated handshakes
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign b_fire = s_axil_bvalid & s_axil_bready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire = s_axil_rvalid & s_axil_rready;

  // Complete a write once both halves are in
  logic        write_go;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] strobe_mask;

  assign write_go = (aw_fire | address_held) & (w_fire | data_held);
  assign write_address = address_held ? held_address : s_axil_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      strobe_mask[i] = write_strobe[i / 8];
    end
  end

  // Track write channel state
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;

  assign address_held_next = !write_go & (address_held | aw_fire);
  assign data_held_next = !write_go & (data_held | w_fire);
  assign bvalid_next = write_go | (bvalid_q & !b_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= !address_held_next & !bvalid_next;
      wready_q <= !data_held_next & !bvalid_next;
    end
  end

  // Hold a lone address or data beat
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      held_address <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  // Rebuild the frame register from its variable fields
  // A legal row length has its low byte at zero and a legal row count is even,
  // so those nine bits are constants and get no register.
  assign frame_value = {frame_static, frame_options, frame_pairs, 1'b0, frame_blocks, 8'h00};

  // Merge and check a frame write
  logic [31:0] frame_merged;
  logic [14:0] merged_row_length;
  logic [12:0] merged_rows;
  logic [6:0]  row_blocks;
  logic        frame_legal;
  logic        frame_write;
  logic        setting_error;

  assign frame_merged = (frame_value & ~strobe_mask) | (write_data & strobe_mask);
  assign merged_row_length = frame_merged[14:0];
  assign merged_rows = frame_merged[27:15];

  // A row length is legal when it is 3 to 126 blocks of 256, in steps of 3.
  // The top of the range (126) is also the largest multiple of 3 in 7 bits.
  assign row_blocks = merged_row_length[14:8];
  assign frame_legal = (merged_row_length[7:0] == 8'd0)
                     & (row_blocks != 7'd0)
                     & (row_blocks % 7'd3 == 7'd0)
                     & (merged_rows != 13'd0)
                     & !merged_rows[0];

  assign frame_write = write_go & (write_address == ADDR_FRAME);
  assign setting_error = frame_write & !frame_legal;

  // Update the control and frame registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      frame_blocks <= BLOCKS_RESET;
      frame_pairs <= PAIRS_RESET;
      frame_options <= OPTIONS_RESET;
      frame_static <= 1'b0;
    end else begin
      if (write_go && write_address == ADDR_CTRL && write_strobe[0]) begin
        enable_q <= write_data[0];
      end
      if (frame_write && frame_legal) begin
        frame_blocks <= row_blocks;
        frame_pairs <= merged_rows[12:1];
        frame_options <= frame_merged[30:28];
        frame_static <= frame_merged[31];
      end
    end
  end

  assign enable = enable_q;
  assign frame = frame_value;

  // Set sticky status bits, set wins over clear
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {setting_error, coef_frame_error, pixel_frame_error, pixel_tlast_error};
  assign status_clear = (write_go && write_address == ADDR_STATUS) ? write_data[3:0] & strobe_mask[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= 4'b0000;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {31'd0, enable_q};
      ADDR_FRAME:       read_value = frame_value;
      ADDR_STATUS:      read_value = {28'd0, status_q};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_ROW_COUNT:   read_value = {19'd0, row_count};
      default:          read_value = 32'd0;
    endcase
  end

  // Return read data, zero outside a response
  logic rvalid_next;

  assign rvalid_next = ar_fire | (rvalid_q & !r_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      rvalid_q <= rvalid_next;
      arready_q <= !rvalid_next;
      if (ar_fire) begin
        rdata_q <= read_value;
      end else if (r_fire) begin
        rdata_q <= 32'd0;
      end
    end
  end

endmodule

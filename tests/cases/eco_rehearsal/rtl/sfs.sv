// Shungite-SFS top

module sfs #(
  parameter int LANES = 24
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic [511:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,

  input  logic [511:0] s_coef_tdata,
  input  logic         s_coef_tvalid,
  output logic         s_coef_tready,
  input  logic         s_coef_tuser,
  input  logic         s_coef_tlast,

  output logic [255:0] m_pln_tdata,
  output logic         m_pln_tvalid,
  input  logic         m_pln_tready,
  output logic         m_pln_tlast,
  output logic [12:0]  m_pln_row,
  output logic [3:0]   m_pln_plane,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_reset_n_async;
  logic core_reset;
  logic reg_reset_n_async;
  logic reg_reset;

  sfs_reset_sync u_core_reset (
    .clk           (clk_core),
    .rst_pin_n     (rst_core_n),
    .reset_n_async (core_reset_n_async),
    .reset         (core_reset)
  );

  sfs_reset_sync u_reg_reset (
    .clk           (clk_reg),
    .rst_pin_n     (rst_reg_n),
    .reset_n_async (reg_reset_n_async),
    .reset         (reg_reset)
  );

  // Core and register buses
  logic        enable;
  logic [31:0] frame;
  logic        pixel_tlast_error;
  logic        pixel_frame_error;
  logic        coef_frame_error;
  logic [2:0]  error_held;
  logic [31:0] frame_count;
  logic [12:0] row_count;

  logic                e1_valid;
  logic                e1_fill;
  logic                e1_row_start;
  logic                e1_row_end;
  logic                e1_half;
  logic [LANES*16-1:0] e1_code;
  logic [LANES*16-1:0] e1_word;
  logic [2:0]          e1_bayer_row;
  logic [2:0]          e1_bayer_col;
  logic                e1_dither;

  logic                e6_valid;
  logic                e6_row_start;
  logic                e6_row_end;
  logic                e6_half;
  logic [LANES*10-1:0] e6_code;

  logic        tag_write;
  logic        tag_half;
  logic [12:0] tag_row;
  logic [3:0]  tag_plane;
  logic        tag_odd_first;
  logic [6:0]  tag_words;
  logic        tag_frame_odd;
  logic        lone_write;
  logic        lone_half;
  logic [1:0]  half_free;
  logic        half_wait;

  // Input streams, issue and coefficient FIFO
  sfs_frontend #(.LANES(LANES)) u_frontend (
    .clk               (clk_core),
    .reset             (core_reset),
    .reset_n_async     (core_reset_n_async),
    .scan_en           (scan_en),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tready      (s_pix_tready),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tlast       (s_pix_tlast),
    .s_coef_tdata      (s_coef_tdata),
    .s_coef_tvalid     (s_coef_tvalid),
    .s_coef_tready     (s_coef_tready),
    .s_coef_tuser      (s_coef_tuser),
    .s_coef_tlast      (s_coef_tlast),
    .enable            (enable),
    .frame             (frame),
    .pixel_tlast_error (pixel_tlast_error),
    .pixel_frame_error (pixel_frame_error),
    .coef_frame_error  (coef_frame_error),
    .frame_count       (frame_count),
    .row_count         (row_count),
    .e1_valid          (e1_valid),
    .e1_fill           (e1_fill),
    .e1_row_start      (e1_row_start),
    .e1_row_end        (e1_row_end),
    .e1_half           (e1_half),
    .e1_code           (e1_code),
    .e1_word           (e1_word),
    .e1_bayer_row      (e1_bayer_row),
    .e1_bayer_col      (e1_bayer_col),
    .e1_dither         (e1_dither),
    .tag_write         (tag_write),
    .tag_half          (tag_half),
    .tag_row           (tag_row),
    .tag_plane         (tag_plane),
    .tag_odd_first     (tag_odd_first),
    .tag_words         (tag_words),
    .tag_frame_odd     (tag_frame_odd),
    .lone_write        (lone_write),
    .lone_half         (lone_half),
    .half_free         (half_free),
    .half_wait         (half_wait)
  );

  // Track lane-cycles in flight
  // These flags follow the array's own valid flags from E2 to E6, so the gate
  // stays open until the last lane-cycle has left E6 and the array's flags are
  // back to zero.
  logic [6:2] lane_cycle_in_flight;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane_cycle_in_flight <= '0;
    end else begin
      lane_cycle_in_flight <= {lane_cycle_in_flight[5:2], e1_valid};
    end
  end

  // Gate the lane clock
  // The lanes load only while a lane-cycle is in E1 to E6, and the rest of the
  // time they would reload what no output reads.
  logic lane_clock_enable;
  logic lane_clock;

  assign lane_clock_enable = e1_valid | (|lane_cycle_in_flight) | core_reset;

  sfs_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .clk_gated   (lane_clock)
  );

  // Correction lanes
  sfs_lane_array #(.LANES(LANES)) u_lanes (
    .clk          (lane_clock),
    .reset        (core_reset),
    .e1_valid     (e1_valid),
    .e1_fill      (e1_fill),
    .e1_row_start (e1_row_start),
    .e1_row_end   (e1_row_end),
    .e1_half      (e1_half),
    .e1_code      (e1_code),
    .e1_word      (e1_word),
    .e1_bayer_row (e1_bayer_row),
    .e1_bayer_col (e1_bayer_col),
    .e1_dither    (e1_dither),
    .e6_valid     (e6_valid),
    .e6_row_start (e6_row_start),
    .e6_row_end   (e6_row_end),
    .e6_half      (e6_half),
    .e6_code      (e6_code)
  );

  // Plane buffer, scheduler and plane writes
  sfs_backend #(.LANES(LANES)) u_backend (
    .clk           (clk_core),
    .reset         (core_reset),
    .reset_n_async (core_reset_n_async),
    .scan_en       (scan_en),
    .e6_valid      (e6_valid),
    .e6_row_start  (e6_row_start),
    .e6_row_end    (e6_row_end),
    .e6_half       (e6_half),
    .e6_code       (e6_code),
    .tag_write     (tag_write),
    .tag_half      (tag_half),
    .tag_row       (tag_row),
    .tag_plane     (tag_plane),
    .tag_odd_first (tag_odd_first),
    .tag_words     (tag_words),
    .tag_frame_odd (tag_frame_odd),
    .lone_write    (lone_write),
    .lone_half     (lone_half),
    .half_free     (half_free),
    .m_pln_tdata   (m_pln_tdata),
    .m_pln_tvalid  (m_pln_tvalid),
    .m_pln_tready  (m_pln_tready),
    .m_pln_tlast   (m_pln_tlast),
    .m_pln_row     (m_pln_row),
    .m_pln_plane   (m_pln_plane)
  );

  // Hold error events for the register clock
  sfs_event_hold #(.WIDTH(3)) u_event_hold (
    .clk         (clk_core),
    .reset       (core_reset),
    .event_pulse ({coef_frame_error, pixel_frame_error, pixel_tlast_error}),
    .event_held  (error_held)
  );

  // Hold the half wait for the register clock
  // The sticky bit samples the wait or its copy from the cycle before, so a
  // wait of one core cycle is still seen at a clk_reg edge.
  logic half_wait_delayed;
  logic half_wait_held;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      half_wait_delayed <= 1'b0;
    end else begin
      half_wait_delayed <= half_wait;
    end
  end

  assign half_wait_held = half_wait | half_wait_delayed;

  // Registers
  sfs_regs #(.LANES(LANES)) u_regs (
    .clk               (clk_reg),
    .reset             (reg_reset),
    .reset_n_async     (reg_reset_n_async),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .pixel_tlast_error (error_held[0]),
    .pixel_frame_error (error_held[1]),
    .coef_frame_error  (error_held[2]),
    .half_wait         (half_wait_held),
    .frame_count       (frame_count),
    .row_count         (row_count),
    .enable            (enable),
    .frame             (frame)
  );

  // Tie scan outputs until the chains are stitched
  assign scan_out = 16'h0000;

  // Check coefficient read latency
  // A read strobe is sampled at the edge E0 that reads, and e6_valid one edge after
  // E6 loads it, so the six pipeline edges span seven sampled cycles. A core reset
  // within that span empties the pipeline, so the checks skip such a span.
  let read_bank_e0 = u_frontend.u_coef_fifo.coef_read_bank;
  let read_bypass_e0 = u_frontend.u_coef_fifo.coef_read_bypass;
  let reset_in_span = $past(core_reset, 1) || $past(core_reset, 2) || $past(core_reset, 3)
                   || $past(core_reset, 4) || $past(core_reset, 5) || $past(core_reset, 6);

  bank_read_latency : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || core_reset_n_async !== 1'b1)
    $past(read_bank_e0, 7) && !reset_in_span |-> e6_valid
  ) else $error("latency: bank read at E0 did not reach E6 six edges later");

  bypass_read_latency : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || core_reset_n_async !== 1'b1)
    $past(read_bypass_e0, 7) && !reset_in_span |-> e6_valid
  ) else $error("latency: bypass load at E0 did not reach E6 six edges later");

  lane_gate_closed : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || core_reset_n_async !== 1'b1)
    !lane_clock_enable |-> !e6_valid
  ) else $error("lane gate: closed with e6_valid high");

  e6_valid_source : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || core_reset_n_async !== 1'b1)
    e6_valid |-> $past(read_bank_e0 || read_bypass_e0, 7) || $past(e1_valid && e1_fill, 5)
  ) else $error("latency: e6_valid without a read at E0 or a fill lane-cycle six edges earlier");

endmodule

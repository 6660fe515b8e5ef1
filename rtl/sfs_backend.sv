// Plane buffer and row scheduler

module sfs_backend #(
  parameter int          LANES         = 24,
  parameter logic [19:0] PLANE_CHANNEL = {2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0}
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_n_async,
  input  logic                  scan_en,

  input  logic                  e6_valid,
  input  logic                  e6_row_start,
  input  logic                  e6_row_end,
  input  logic                  e6_half,
  input  logic [LANES*10-1:0]   e6_code,

  input  logic                  tag_write,
  input  logic                  tag_half,
  input  logic [12:0]           tag_row,
  input  logic [3:0]            tag_plane,
  input  logic                  tag_odd_first,
  input  logic [6:0]            tag_words,
  input  logic                  tag_frame_odd,
  input  logic                  lone_write,
  input  logic                  lone_half,
  output logic [1:0]            half_free,

  output logic [255:0]          m_pln_tdata,
  output logic                  m_pln_tvalid,
  input  logic                  m_pln_tready,
  output logic                  m_pln_tlast,
  output logic [12:0]           m_pln_row,
  output logic [3:0]            m_pln_plane
);

  localparam int PLANES = 10;

  logic [PLANES-1:0]     plane_write;
  logic [PLANES-1:0]     read_enable;
  logic [7:0]            read_address;
  logic [PLANES-1:0]     read_load;
  logic [PLANES*256-1:0] read_data;
  logic [PLANES-1:0]     read_clock;

  logic                  e7_valid;
  logic                  e7_row_start;
  logic                  e7_row_end;
  logic                  e7_half;

  // Repeat the E6 flags for the scheduler
  always_ff @(posedge clk) begin
    if (reset) begin
      e7_valid <= 1'b0;
      e7_row_start <= 1'b0;
      e7_row_end <= 1'b0;
      e7_half <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
      e7_row_start <= e6_row_start;
      e7_row_end <= e6_row_end;
      e7_half <= e6_half;
    end
  end

  // Build each plane
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic [LANES-1:0] lane_bits;
    logic             plane_valid;
    logic             plane_row_start;
    logic             plane_half;
    logic [LANES-1:0] plane_bits;
    logic [7:0]       write_address;
    logic [255:0]     write_data;
    logic             chip_enable;
    logic [7:0]       address;
    logic [255:0]     macro_data;
    logic [255:0]     read_register;

    // Take bit p of every lane
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_bits[l] = e6_code[10*l + p];
    end

    // Repeat the plane's E6 bits and flags at E7
    // Each packer takes its own copy of the flags, so no flag fans out across the macro
    // columns. Every plane and the scheduler see the same delay and stay in lockstep.
    always_ff @(posedge clk) begin
      if (reset) begin
        plane_valid <= 1'b0;
        plane_row_start <= 1'b0;
        plane_half <= 1'b0;
      end else begin
        plane_valid <= e6_valid;
        plane_row_start <= e6_row_start;
        plane_half <= e6_half;
      end
    end

    always_ff @(posedge clk) begin
      plane_bits <= lane_bits;
    end

    sfs_packer #(
      .LANES (LANES)
    ) u_packer (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .lane_valid    (plane_valid),
      .row_start     (plane_row_start),
      .half          (plane_half),
      .lane_bits     (plane_bits),
      .write         (plane_write[p]),
      .write_address (write_address),
      .write_data    (write_data)
    );

    // Let the packer write win the macro
    assign chip_enable = plane_write[p] | read_enable[p];
    assign address = plane_write[p] ? write_address : read_address;

    sfs_sram_256x256 u_sram (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .ce_in   (chip_enable),
      .we_in   (plane_write[p]),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );

    // Register the read beside the macro
    sfs_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load[p] | reset),
      .test_enable (scan_en),
      .clk_gated   (read_clock[p])
    );

    always_ff @(posedge read_clock[p]) begin
      read_register <= macro_data;
    end

    assign read_data[256*p +: 256] = read_register;
  end

  sfs_scheduler #(
    .LANES         (LANES),
    .PLANES        (PLANES),
    .CHANNELS      (3),
    .PLANE_CHANNEL (PLANE_CHANNEL)
  ) u_scheduler (
    .clk            (clk),
    .reset          (reset),
    .reset_n_async  (reset_n_async),
    .scan_en        (scan_en),
    .e7_valid       (e7_valid),
    .e7_row_start   (e7_row_start),
    .e7_row_end     (e7_row_end),
    .e7_half        (e7_half),
    .tag_write      (tag_write),
    .tag_half       (tag_half),
    .tag_row        (tag_row),
    .tag_plane      (tag_plane),
    .tag_odd_first  (tag_odd_first),
    .tag_words      (tag_words),
    .tag_frame_odd  (tag_frame_odd),
    .lone_write     (lone_write),
    .lone_half      (lone_half),
    .half_free      (half_free),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_load      (read_load),
    .read_data      (read_data),
    .m_pln_tdata    (m_pln_tdata),
    .m_pln_tvalid   (m_pln_tvalid),
    .m_pln_tready   (m_pln_tready),
    .m_pln_tlast    (m_pln_tlast),
    .m_pln_row      (m_pln_row),
    .m_pln_plane    (m_pln_plane)
  );

  // Check the lockstep that the read retry relies on
  // The check waits for a known reset, since the reset register is unknown for its first edges.
  packer_lockstep : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || reset_n_async !== 1'b1)
    plane_write == {PLANES{u_scheduler.write_cycle}}
  ) else $error("packer lockstep lost");

endmodule

// Lane array

module sfs_lane_array #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 e1_valid,
  input  logic                 e1_fill,
  input  logic                 e1_row_start,
  input  logic                 e1_row_end,
  input  logic                 e1_half,
  input  logic [LANES*16-1:0]  e1_code,
  input  logic [LANES*16-1:0]  e1_word,
  input  logic [2:0]           e1_bayer_row,
  input  logic [2:0]           e1_bayer_col,
  input  logic                 e1_dither,

  output logic                 e6_valid,
  output logic                 e6_row_start,
  output logic                 e6_row_end,
  output logic                 e6_half,
  output logic [LANES*10-1:0]  e6_code
);

  localparam int GROUPS = LANES / 8;

  logic [6:2] valid_stage;
  logic [6:2] row_start_stage;
  logic [6:2] row_end_stage;
  logic [6:2] half_stage;

  logic [GROUPS-1:0] threshold_load;

  logic [7:0][5:0] row_thresholds;

  // Carry flags from E2 to E6
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      row_start_stage <= '0;
      row_end_stage <= '0;
      half_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:2], e1_valid};
      row_start_stage <= {row_start_stage[5:2], e1_row_start};
      row_end_stage <= {row_end_stage[5:2], e1_row_end};
      half_stage <= {half_stage[5:2], e1_half};
    end
  end

  assign e6_valid = valid_stage[6];
  assign e6_row_start = row_start_stage[6];
  assign e6_row_end = row_end_stage[6];
  assign e6_half = half_stage[6];

  // Register threshold load per group of eight slices
  // One copy serves eight slices and keeps each enable wire within their span. The
  // copies must not be merged in synthesis.
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_load <= '0;
    end else begin
      threshold_load <= {GROUPS{valid_stage[3] & row_start_stage[3]}};
    end
  end

  // Build row thresholds
  sfs_threshold u_threshold (
    .clk            (clk),
    .e1_valid       (e1_valid),
    .e1_row_start   (e1_row_start),
    .e1_bayer_row   (e1_bayer_row),
    .e1_bayer_col   (e1_bayer_col),
    .e1_dither      (e1_dither),
    .row_thresholds (row_thresholds)
  );

  // Instantiate lanes
  // Lane l always sees column phase l mod 8, because every lane-cycle starts on a
  // multiple of 8 columns.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    sfs_lane u_lane (
      .clk            (clk),
      .e1_fill        (e1_fill),
      .e1_code        (e1_code[16*i +: 16]),
      .e1_word        (e1_word[16*i +: 16]),
      .row_threshold  (row_thresholds[i % 8]),
      .threshold_load (threshold_load[i / 8]),
      .e6_code        (e6_code[10*i +: 10])
    );
  end

endmodule

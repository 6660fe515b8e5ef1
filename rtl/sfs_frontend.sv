// Front end

module sfs_frontend #(
  parameter int LANES = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_n_async,
  input  logic                scan_en,

  input  logic                enable,
  input  logic [31:0]         frame,

  input  logic [511:0]        s_pix_tdata,
  input  logic                s_pix_tvalid,
  output logic                s_pix_tready,
  input  logic                s_pix_tuser,
  input  logic                s_pix_tlast,

  input  logic [511:0]        s_coef_tdata,
  input  logic                s_coef_tvalid,
  output logic                s_coef_tready,
  input  logic                s_coef_tuser,
  input  logic                s_coef_tlast,

  output logic                e1_valid,
  output logic                e1_fill,
  output logic                e1_row_start,
  output logic                e1_row_end,
  output logic                e1_half,
  output logic [LANES*16-1:0] e1_code,
  output logic [LANES*16-1:0] e1_word,
  output logic [2:0]          e1_bayer_row,
  output logic [2:0]          e1_bayer_col,
  output logic                e1_dither,

  output logic                tag_write,
  output logic                tag_half,
  output logic [12:0]         tag_row,
  output logic [3:0]          tag_plane,
  output logic                tag_odd_first,
  output logic [6:0]          tag_words,
  output logic                tag_frame_odd,
  output logic                lone_write,
  output logic                lone_half,
  input  logic [1:0]          half_free,

  output logic [31:0]         frame_count,
  output logic [12:0]         row_count,
  output logic                pixel_tlast_error,
  output logic                pixel_frame_error,
  output logic                coef_frame_error
);

  logic               run;
  logic               issue;
  logic               pixel_ready;
  logic [LANES/8-1:0] pixel_begin;
  logic [LANES/8-1:0] pixel_user;
  logic [LANES/8-1:0] pixel_last;
  logic [1:0]         pixel_pop;
  logic               coef_ready;
  logic [LANES/8-1:0] coef_begin;
  logic [LANES/8-1:0] coef_user;
  logic [LANES/8-1:0] coef_last;
  logic [1:0]         coef_pop;

  sfs_pix_gearbox #(
    .LANES (LANES)
  ) u_pix_gearbox (
    .clk           (clk),
    .reset         (reset),
    .reset_n_async (reset_n_async),
    .scan_en       (scan_en),
    .enable        (run),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .head_ready    (pixel_ready),
    .head_begin    (pixel_begin),
    .head_user     (pixel_user),
    .head_last     (pixel_last),
    .pop_count     (pixel_pop),
    .issue         (issue),
    .e1_code       (e1_code)
  );

  sfs_coef_fifo #(
    .LANES (LANES)
  ) u_coef_fifo (
    .clk           (clk),
    .reset         (reset),
    .reset_n_async (reset_n_async),
    .scan_en       (scan_en),
    .enable        (run),
    .s_coef_tdata  (s_coef_tdata),
    .s_coef_tvalid (s_coef_tvalid),
    .s_coef_tready (s_coef_tready),
    .s_coef_tuser  (s_coef_tuser),
    .s_coef_tlast  (s_coef_tlast),
    .head_ready    (coef_ready),
    .head_begin    (coef_begin),
    .head_user     (coef_user),
    .head_last     (coef_last),
    .pop_count     (coef_pop),
    .issue         (issue),
    .e1_word       (e1_word)
  );

  sfs_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk               (clk),
    .reset             (reset),
    .reset_n_async     (reset_n_async),
    .enable            (enable),
    .row_groups        (frame[14:3]),
    .rows_per_frame    (frame[27:15]),
    .dither_enable     (frame[28]),
    .plane_rotate      (frame[29]),
    .pair_rotate       (frame[30]),
    .dither_static     (frame[31]),
    .run               (run),
    .pixel_ready       (pixel_ready),
    .pixel_begin       (pixel_begin),
    .pixel_user        (pixel_user),
    .pixel_last        (pixel_last),
    .pixel_pop         (pixel_pop),
    .coef_ready        (coef_ready),
    .coef_begin        (coef_begin),
    .coef_user         (coef_user),
    .coef_last         (coef_last),
    .coef_pop          (coef_pop),
    .issue             (issue),
    .half_free         (half_free),
    .e1_valid          (e1_valid),
    .e1_fill           (e1_fill),
    .e1_row_start      (e1_row_start),
    .e1_row_end        (e1_row_end),
    .e1_half           (e1_half),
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
    .frame_count       (frame_count),
    .row_count         (row_count),
    .pixel_tlast_error (pixel_tlast_error),
    .pixel_frame_error (pixel_frame_error),
    .coef_frame_error  (coef_frame_error)
  );

endmodule

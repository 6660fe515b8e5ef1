// Dither threshold unit

module sfs_threshold (
  input  logic            clk,
  input  logic            e1_valid,
  input  logic            e1_row_start,
  input  logic [2:0]      e1_bayer_row,
  input  logic [2:0]      e1_bayer_col,
  input  logic            e1_dither,
  output logic [7:0][5:0] row_thresholds
);

  localparam logic [5:0] BAYER [8][8] = '{
    '{6'd0,  6'd32, 6'd8,  6'd40, 6'd2,  6'd34, 6'd10, 6'd42},
    '{6'd48, 6'd16, 6'd56, 6'd24, 6'd50, 6'd18, 6'd58, 6'd26},
    '{6'd12, 6'd44, 6'd4,  6'd36, 6'd14, 6'd46, 6'd6,  6'd38},
    '{6'd60, 6'd28, 6'd52, 6'd20, 6'd62, 6'd30, 6'd54, 6'd22},
    '{6'd3,  6'd35, 6'd11, 6'd43, 6'd1,  6'd33, 6'd9,  6'd41},
    '{6'd51, 6'd19, 6'd59, 6'd27, 6'd49, 6'd17, 6'd57, 6'd25},
    '{6'd15, 6'd47, 6'd7,  6'd39, 6'd13, 6'd45, 6'd5,  6'd37},
    '{6'd63, 6'd31, 6'd55, 6'd23, 6'd61, 6'd29, 6'd53, 6'd21}
  };

  // Look up one row for the eight column phases
  logic [7:0][5:0] lookup;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lookup[k] = e1_dither ? BAYER[e1_bayer_row][3'(k) + e1_bayer_col] : 6'd0;
    end
  end

  // Hold thresholds for the row
  // The lanes copy this table three cycles later, when the row start reaches E5. Rows
  // are at least 32 lane-cycles long, so the next row cannot overwrite it first.
  always_ff @(posedge clk) begin
    if (e1_valid && e1_row_start) begin
      row_thresholds <= lookup;
    end
  end

endmodule

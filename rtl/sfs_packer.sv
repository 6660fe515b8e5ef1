// Plane packer

module sfs_packer #(
  parameter int LANES = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lane_valid,
  input  logic             row_start,
  input  logic             half,
  input  logic [LANES-1:0] lane_bits,
  output logic             write,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data
);

  localparam int WORD_BYTES = 32;
  localparam int LANE_BYTES = LANES / 8;
  localparam int SPILL_BYTES = LANE_BYTES - 1;

  logic [6:0]             word_index;
  logic [7:0]             assembly [WORD_BYTES];
  logic [7:0]             assembly_next [WORD_BYTES];
  logic [7:0]             spill [SPILL_BYTES];
  logic [7:0]             spill_next [SPILL_BYTES];
  logic [SPILL_BYTES-1:0] spill_valid;
  logic [SPILL_BYTES-1:0] spill_valid_next;
  logic                   assembly_clock;

  logic [31:0]            start;
  logic                   complete;
  logic [6:0]             word_base;

  // Locate the lane-cycle in the word
  sfs_packer_offset #(
    .LANES (LANES)
  ) u_offset (
    .clk        (clk),
    .reset      (reset),
    .lane_valid (lane_valid),
    .row_start  (row_start),
    .start      (start),
    .complete   (complete)
  );

  assign word_base = row_start ? 7'd0 : word_index;

  // Merge the lane bytes and the spill
  always_comb begin
    for (int j = 0; j < WORD_BYTES; j++) begin
      assembly_next[j] = assembly[j];
    end

    for (int j = 0; j < SPILL_BYTES; j++) begin
      if (spill_valid[j]) begin
        assembly_next[j] = spill[j];
      end
    end

    for (int j = 0; j < WORD_BYTES; j++) begin
      for (int i = 0; i < LANE_BYTES && i <= j; i++) begin
        if (lane_valid && start[j-i]) begin
          assembly_next[j] = lane_bits[8*i +: 8];
        end
      end
    end
  end

  // Hold the bytes that run past the word
  // The completed word stays in the assembly register for its write cycle, so bytes of the
  // next word wait one cycle here.
  always_comb begin
    for (int m = 0; m < SPILL_BYTES; m++) begin
      spill_valid_next[m] = 1'b0;
      spill_next[m] = spill[m];
      for (int i = m + 1; i < LANE_BYTES; i++) begin
        if (lane_valid && start[WORD_BYTES+m-i]) begin
          spill_valid_next[m] = 1'b1;
          spill_next[m] = lane_bits[8*i +: 8];
        end
      end
    end
  end

  // Count words
  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= '0;
      spill_valid <= '0;
      write <= 1'b0;
      write_address <= '0;
    end else begin
      write <= complete;
      spill_valid <= spill_valid_next;
      if (lane_valid) begin
        word_index <= complete ? word_base + 7'd1 : word_base;
      end
      if (complete) begin
        write_address <= {half, word_base};
      end
    end
  end

  always_ff @(posedge clk) begin
    spill <= spill_next;
  end

  // Gate the assembly word
  sfs_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (lane_valid | (|spill_valid) | reset),
    .test_enable (scan_en),
    .clk_gated   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly <= assembly_next;
  end

  always_comb begin
    for (int j = 0; j < WORD_BYTES; j++) begin
      write_data[8*j +: 8] = assembly[j];
    end
  end

endmodule

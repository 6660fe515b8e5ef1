// Plane write FIFO

module sfs_output_fifo #(
  parameter int WIDTH = 276,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      entry_clock;

  // Step the one-hot pointers and the count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);

  // Store entries behind their own gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sfs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & write_select[i]) | reset),
      .test_enable (scan_en),
      .clk_gated   (entry_clock[i])
    );

    logic [WIDTH-1:0] entry_register;

    always_ff @(posedge entry_clock[i]) begin
      entry_register <= push_data;
    end

    assign entry[i] = entry_register;
  end

  // Select the head
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule

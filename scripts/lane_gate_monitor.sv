// Lane clock gate monitor

module lane_gate_monitor (
  input logic clk_core,
  input logic core_reset,
  input logic e1_valid,
  input logic e1_row_start,
  input logic lane_clock_enable,
  input logic scan_en,
  input logic lane_clock
);

  longint cycles = 0;
  longint open_cycles = 0;
  longint due_cycles = 0;
  longint open_not_due = 0;
  longint due_not_open = 0;
  longint unknown_cycles = 0;
  longint lane_cycles = 0;
  longint rows = 0;
  longint first_row_cycle = 0;
  longint first_row_open = 0;
  longint last_row_cycle = 0;
  longint last_row_open = 0;
  longint gated_edges = 0;
  longint latched_cycles = 0;
  realtime first_open_not_due = 0;
  realtime first_due_not_open = 0;
  bit counting = 0;
  logic [5:1] e1_history = '0;

  // Sample at every core edge
  // The values read here are those before the edge, which is what the gate's
  // latch holds when the edge passes. Counting starts with the first core
  // reset, because the flags behind the enable hold their power-up values
  // until then.
  always @(posedge clk_core) begin
    logic open;
    logic due;

    open = lane_clock_enable | scan_en;
    if (open === 1'b1) begin
      latched_cycles++;
    end

    if (core_reset === 1'b1) begin
      counting = 1;
    end

    if (counting) begin
      due = core_reset | e1_valid | (|e1_history);
      cycles++;
      if ($isunknown({open, due, e1_row_start})) begin
        unknown_cycles++;
      end
      if (open === 1'b1) begin
        open_cycles++;
      end
      if (due === 1'b1) begin
        due_cycles++;
      end

      // Report the first miss of each kind at once
      // An assertion in the design can stop the run before the final report,
      // so each kind of miss is also printed when it is first seen.
      if (open === 1'b1 && due === 1'b0) begin
        if (open_not_due == 0) begin
          first_open_not_due = $realtime;
          $display("MONITOR lane_gate FAIL [%0.3f us] gate open with no lane-cycle in E1 to E6 and no core reset",
                   $realtime / 1000.0);
        end
        open_not_due++;
      end
      if (due === 1'b1 && open !== 1'b1) begin
        if (due_not_open == 0) begin
          first_due_not_open = $realtime;
          $display("MONITOR lane_gate FAIL [%0.3f us] gate closed with a lane-cycle in E1 to E6 or a core reset",
                   $realtime / 1000.0);
        end
        due_not_open++;
      end

      // Count lane-cycles and row starts at E1
      if (e1_valid === 1'b1 && core_reset === 1'b0) begin
        lane_cycles++;
        if (e1_row_start === 1'b1) begin
          rows++;
          if (rows == 1) begin
            first_row_cycle = cycles;
            first_row_open = open_cycles;
          end
          last_row_cycle = cycles;
          last_row_open = open_cycles;
        end
      end
    end

    // Shift the lane-cycles in flight
    // A core reset empties the pipeline, so it also clears what is in flight.
    if (core_reset === 1'b1) begin
      e1_history = '0;
    end else begin
      e1_history = {e1_history[4:1], e1_valid === 1'b1};
    end
  end

  // Count edges of the gated clock
  always @(posedge lane_clock) begin
    gated_edges++;
  end

  // Report after the bench's verdict
  final begin
    int failures;
    longint window_rows;

    failures = 0;
    $display("MONITOR lane_gate counted %0d core cycles from the first core reset, %0d lane-cycles and %0d row starts",
             cycles, lane_cycles, rows);
    if (rows > 0) begin
      $display("MONITOR lane_gate open %0d implied %0d, %0d open per row", open_cycles, due_cycles,
               (open_cycles + rows / 2) / rows);
    end else begin
      $display("MONITOR lane_gate open %0d implied %0d", open_cycles, due_cycles);
    end

    // Rows between the first and last row start
    window_rows = rows - 1;
    if (window_rows > 0) begin
      $display("MONITOR lane_gate from the first to the last row start, open %0d of %0d cycles per row",
               (last_row_open - first_row_open + window_rows / 2) / window_rows,
               (last_row_cycle - first_row_cycle + window_rows / 2) / window_rows);
    end

    if (cycles == 0) begin
      $display("MONITOR lane_gate FAIL no core cycle was counted, since no core reset was seen");
      failures++;
    end
    if (lane_cycles == 0) begin
      $display("MONITOR lane_gate FAIL no lane-cycle reached E1");
      failures++;
    end
    if (unknown_cycles > 0) begin
      $display("MONITOR lane_gate FAIL the enable or its inputs were unknown in %0d cycles", unknown_cycles);
      failures++;
    end
    if (open_not_due > 0) begin
      $display("MONITOR lane_gate FAIL gate open in %0d cycles with no lane-cycle in E1 to E6 and no core reset, first at %0.3f us",
               open_not_due, first_open_not_due / 1000.0);
      failures++;
    end
    if (due_not_open > 0) begin
      $display("MONITOR lane_gate FAIL gate closed in %0d cycles with a lane-cycle in E1 to E6 or a core reset, first at %0.3f us",
               due_not_open, first_due_not_open / 1000.0);
      failures++;
    end
    if (gated_edges != latched_cycles) begin
      $display("MONITOR lane_gate FAIL the gated clock rose %0d times against %0d core edges with the gate enabled",
               gated_edges, latched_cycles);
      failures++;
    end

    if (failures == 0) begin
      $display("MONITOR lane_gate PASS");
    end
  end

endmodule

bind sfs lane_gate_monitor u_lane_gate_monitor (
  .clk_core          (clk_core),
  .core_reset        (core_reset),
  .e1_valid          (e1_valid),
  .e1_row_start      (e1_row_start),
  .lane_clock_enable (lane_clock_enable),
  .scan_en           (scan_en),
  .lane_clock        (lane_clock)
);

// Memory clock gate monitor

module memory_gate_monitor #(
  parameter int MEMORIES = 14
) (
  input logic                clk_core,
  input logic                core_reset,
  input logic                scan_en,
  input logic [MEMORIES-1:0] chip_enable,
  input logic [MEMORIES-1:0] macro_clock
);

  string names [MEMORIES] = '{
    "u_frontend.u_coef_fifo.g_bank[0]", "u_frontend.u_coef_fifo.g_bank[1]",
    "u_frontend.u_coef_fifo.g_bank[2]", "u_frontend.u_coef_fifo.g_bank[3]",
    "u_backend.g_plane[0]", "u_backend.g_plane[1]", "u_backend.g_plane[2]", "u_backend.g_plane[3]",
    "u_backend.g_plane[4]", "u_backend.g_plane[5]", "u_backend.g_plane[6]", "u_backend.g_plane[7]",
    "u_backend.g_plane[8]", "u_backend.g_plane[9]"
  };

  longint cycles = 0;
  longint accessed [MEMORIES];
  longint open_cycles [MEMORIES];
  longint open_not_accessed [MEMORIES];
  longint accessed_not_open [MEMORIES];
  longint double_edges [MEMORIES];
  longint unknown_cycles [MEMORIES];
  longint rises [MEMORIES];
  longint rises_checked [MEMORIES];
  realtime first_open_not_accessed [MEMORIES];
  realtime first_accessed_not_open [MEMORIES];
  logic [MEMORIES-1:0] clock_last = '0;
  logic [MEMORIES-1:0] clock_unknown = '0;
  logic [MEMORIES-1:0] access = '0;
  logic [MEMORIES-1:0] access_unknown = '0;
  bit counting = 0;
  bit check_due = 0;

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      accessed[m] = 0;
      open_cycles[m] = 0;
      open_not_accessed[m] = 0;
      accessed_not_open[m] = 0;
      double_edges[m] = 0;
      unknown_cycles[m] = 0;
      rises[m] = 0;
      rises_checked[m] = 0;
    end
  end

  // Count rising edges at each macro clock pin
  always @(macro_clock) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (macro_clock[m] === 1'b1 && clock_last[m] !== 1'b1) begin
        rises[m]++;
      end
      if ($isunknown(macro_clock[m])) begin
        clock_unknown[m] = 1'b1;
      end
    end
    clock_last = macro_clock;
  end

  // Sample the chip enables at every core edge
  // The values read here are those before the edge, which the macro samples.
  // Cycles in core reset are left out, since every gate opens in reset with
  // its memory idle, and so are those before the first core reset.
  always @(posedge clk_core) begin
    if (core_reset === 1'b1) begin
      counting = 1;
    end
    check_due = counting && core_reset === 1'b0;
    access = chip_enable;
    for (int m = 0; m < MEMORIES; m++) begin
      access_unknown[m] = $isunknown({chip_enable[m], core_reset, scan_en});
    end
  end

  // Compare the edges of each cycle at the falling core edge
  // The gated clock rises a few deltas after the core edge, so it is read
  // half a cycle later to avoid a race with the sampling above.
  always @(negedge clk_core) begin
    if (check_due) begin
      cycles++;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      longint edges;

      edges = rises[m] - rises_checked[m];
      rises_checked[m] = rises[m];
      if (check_due) begin
        if (access_unknown[m] || clock_unknown[m]) begin
          unknown_cycles[m]++;
        end
        if (access[m] === 1'b1) begin
          accessed[m]++;
        end
        if (edges > 0) begin
          open_cycles[m]++;
        end
        if (edges > 1) begin
          double_edges[m]++;
        end

        // Report the first miss of each kind at once
        // An assertion in the design can stop the run before the final report.
        if (edges > 0 && access[m] !== 1'b1) begin
          if (open_not_accessed[m] == 0) begin
            first_open_not_accessed[m] = $realtime;
            $display("MONITOR memory_gate FAIL [%0.3f us] %s clock rose with no access", $realtime / 1000.0, names[m]);
          end
          open_not_accessed[m]++;
        end
        if (edges == 0 && access[m] === 1'b1) begin
          if (accessed_not_open[m] == 0) begin
            first_accessed_not_open[m] = $realtime;
            $display("MONITOR memory_gate FAIL [%0.3f us] %s accessed with no clock edge", $realtime / 1000.0, names[m]);
          end
          accessed_not_open[m]++;
        end
      end
      clock_unknown[m] = 1'b0;
    end
    check_due = 0;
  end

  // Report after the bench's verdict
  final begin
    int failures;
    longint accessed_total;

    failures = 0;
    accessed_total = 0;
    $display("MONITOR memory_gate counted %0d core cycles from the first core reset, out of core reset", cycles);
    for (int m = 0; m < MEMORIES; m++) begin
      accessed_total += accessed[m];
      $display("MONITOR memory_gate %s accessed %0d, open %0d of %0d cycles, %0.1f%%", names[m], accessed[m],
               open_cycles[m], cycles, cycles > 0 ? 100.0 * open_cycles[m] / cycles : 0.0);
    end

    if (cycles == 0) begin
      $display("MONITOR memory_gate FAIL no core cycle was counted, since no core reset was seen");
      failures++;
    end
    if (accessed_total == 0) begin
      $display("MONITOR memory_gate FAIL no memory was accessed");
      failures++;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      if (unknown_cycles[m] > 0) begin
        $display("MONITOR memory_gate FAIL %s chip enable, clock, reset or scan enable unknown in %0d cycles",
                 names[m], unknown_cycles[m]);
        failures++;
      end
      if (open_not_accessed[m] > 0) begin
        $display("MONITOR memory_gate FAIL %s clock rose with no access in %0d cycles, first at %0.3f us",
                 names[m], open_not_accessed[m], first_open_not_accessed[m] / 1000.0);
        failures++;
      end
      if (accessed_not_open[m] > 0) begin
        $display("MONITOR memory_gate FAIL %s accessed with no clock edge in %0d cycles, first at %0.3f us",
                 names[m], accessed_not_open[m], first_accessed_not_open[m] / 1000.0);
        failures++;
      end
      if (double_edges[m] > 0) begin
        $display("MONITOR memory_gate FAIL %s clock rose more than once in %0d cycles", names[m], double_edges[m]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("MONITOR memory_gate PASS");
    end
  end

endmodule

bind sfs memory_gate_monitor u_memory_gate_monitor (
  .clk_core    (clk_core),
  .core_reset  (core_reset),
  .scan_en     (scan_en),
  .chip_enable ({u_backend.g_plane[9].u_sram.u_macro.ce_in,
                 u_backend.g_plane[8].u_sram.u_macro.ce_in,
                 u_backend.g_plane[7].u_sram.u_macro.ce_in,
                 u_backend.g_plane[6].u_sram.u_macro.ce_in,
                 u_backend.g_plane[5].u_sram.u_macro.ce_in,
                 u_backend.g_plane[4].u_sram.u_macro.ce_in,
                 u_backend.g_plane[3].u_sram.u_macro.ce_in,
                 u_backend.g_plane[2].u_sram.u_macro.ce_in,
                 u_backend.g_plane[1].u_sram.u_macro.ce_in,
                 u_backend.g_plane[0].u_sram.u_macro.ce_in,
                 u_frontend.u_coef_fifo.g_bank[3].u_sram.u_macro.ce_in,
                 u_frontend.u_coef_fifo.g_bank[2].u_sram.u_macro.ce_in,
                 u_frontend.u_coef_fifo.g_bank[1].u_sram.u_macro.ce_in,
                 u_frontend.u_coef_fifo.g_bank[0].u_sram.u_macro.ce_in}),
  .macro_clock ({u_backend.g_plane[9].u_sram.u_macro.clk,
                 u_backend.g_plane[8].u_sram.u_macro.clk,
                 u_backend.g_plane[7].u_sram.u_macro.clk,
                 u_backend.g_plane[6].u_sram.u_macro.clk,
                 u_backend.g_plane[5].u_sram.u_macro.clk,
                 u_backend.g_plane[4].u_sram.u_macro.clk,
                 u_backend.g_plane[3].u_sram.u_macro.clk,
                 u_backend.g_plane[2].u_sram.u_macro.clk,
                 u_backend.g_plane[1].u_sram.u_macro.clk,
                 u_backend.g_plane[0].u_sram.u_macro.clk,
                 u_frontend.u_coef_fifo.g_bank[3].u_sram.u_macro.clk,
                 u_frontend.u_coef_fifo.g_bank[2].u_sram.u_macro.clk,
                 u_frontend.u_coef_fifo.g_bank[1].u_sram.u_macro.clk,
                 u_frontend.u_coef_fifo.g_bank[0].u_sram.u_macro.clk})
);

# Deliberate fault: the plane macro takes the core clock in place of its gated clock, so the gate enable is right but the macro sees every edge
/^module sfs_sram_256x256/,/^endmodule/s/^\(    \.clk     (\)macro_clock\(),\)$/\1clk\2/

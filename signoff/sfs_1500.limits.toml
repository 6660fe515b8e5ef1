# Shungite-SFS sign-off limits of the 1.5 GHz speed grade
# Same block, kit, corners, modes, port budgets and outline as sfs; the
# core clock is 1.5 GHz and the register clock, divided by two outside the
# block, 750 MHz.

kind = "block"
kit = "asap7"
cells = 160000
related_clocks = [["clk_core", "clk_reg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power scaled from the 1.35 GHz figures by 1.5 / 1.35
[power]
macro_mw.fakeram7_256x256 = 3.334
macro_mw.fakeram_256x128 = 1.667

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.025]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# pixel stream
[[timing.port]]
name = ["s_pix_tdata*", "s_pix_tvalid", "s_pix_tuser", "s_pix_tlast"]
modes = ["func"]
input_ns = [0.0, 0.300]

# coefficient stream
[[timing.port]]
name = ["s_coef_tdata*", "s_coef_tvalid", "s_coef_tuser", "s_coef_tlast"]
modes = ["func"]
input_ns = [0.0, 0.380]

# plane writes
[[timing.port]]
name = ["m_pln_tdata*", "m_pln_tvalid", "m_pln_tlast", "m_pln_row*", "m_pln_plane*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# throughput
[[goal]]
figure = "bench_row_cycles"
max = 2500

# outline of sfs: 2:1, long axis east-west, the same die
[[goal]]
figure = "die_area_um2"
max = 74743

# power on the workload at TT with each memory's clock gated on its chip
# enable: the release 1.4 figure of 142.75 mW less about 43 mW of memory
# clock power, about 100 mW
[[goal]]
figure = "power_mw"
max = 105

# Shungite-SFS sign-off limits

kind = "block"
kit = "asap7"
cells = 160000
related_clocks = [["clk_core", "clk_reg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.5

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.4815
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

# outline, fixed at RTL freeze: 2:1, long axis east-west, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 74743

# power on the workload at TT with each memory's clock gated on its chip
# enable: the release 1.4 figure of 128.7 mW less about 38 mW of memory
# clock power, about 90 mW
[[goal]]
figure = "power_mw"
max = 95

# Shungite-SFS sign-off configuration

include = "signoff/sfs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/sfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_shift.sdc"]

# port drivers and loads, and the stream handshakes that the limits leave out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "s_pix_tready"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "s_coef_tready"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_pln_tready"
modes = ["func"]
input_ns = [0.0, 0.330]

# scan shift times the stream and register ports at the shift clock
[[timing.port]]
name = ["s_pix_*", "s_coef_*", "m_pln_*", "s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# kit memories with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive during shift"

# fixed AXI4-Lite responses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every access ends with an OKAY response"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a clk_reg chain segment for half a cycle where the chain passes to clk_core"

# address bits below the word and the reserved FRAME bit
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[31]"]
reason = "registers are word aligned, so the two low address bits are ignored, and FRAME bit 31 is reserved and reads 0"

# supply feed points
# Written by scripts/power_sources.py from the power grid stage's DEF (every second M9 strap of
# each rail, rows 50 um apart): a micro-bump array that alternates VDD and VSS, not every strap.
[power]
sources.VDD = [["M9", 9.360, 27.151], ["M9", 9.360, 77.151], ["M9", 9.360, 127.151], ["M9", 9.360, 177.151], ["M9", 52.560, 27.151], ["M9", 52.560, 77.151], ["M9", 52.560, 127.151], ["M9", 52.560, 177.151], ["M9", 95.760, 27.151], ["M9", 95.760, 77.151], ["M9", 95.760, 127.151], ["M9", 95.760, 177.151], ["M9", 138.960, 27.151], ["M9", 138.960, 77.151], ["M9", 138.960, 127.151], ["M9", 138.960, 177.151], ["M9", 182.160, 27.151], ["M9", 182.160, 77.151], ["M9", 182.160, 127.151], ["M9", 182.160, 177.151], ["M9", 225.360, 27.151], ["M9", 225.360, 77.151], ["M9", 225.360, 127.151], ["M9", 225.360, 177.151], ["M9", 268.560, 27.151], ["M9", 268.560, 77.151], ["M9", 268.560, 127.151], ["M9", 268.560, 177.151], ["M9", 311.760, 27.151], ["M9", 311.760, 77.151], ["M9", 311.760, 127.151], ["M9", 311.760, 177.151], ["M9", 354.960, 27.151], ["M9", 354.960, 77.151], ["M9", 354.960, 127.151], ["M9", 354.960, 177.151]]
sources.VSS = [["M9", 6.160, 14.651], ["M9", 6.160, 64.651], ["M9", 6.160, 114.651], ["M9", 6.160, 164.651], ["M9", 49.360, 14.651], ["M9", 49.360, 64.651], ["M9", 49.360, 114.651], ["M9", 49.360, 164.651], ["M9", 92.560, 14.651], ["M9", 92.560, 64.651], ["M9", 92.560, 114.651], ["M9", 92.560, 164.651], ["M9", 135.760, 14.651], ["M9", 135.760, 64.651], ["M9", 135.760, 114.651], ["M9", 135.760, 164.651], ["M9", 178.960, 14.651], ["M9", 178.960, 64.651], ["M9", 178.960, 114.651], ["M9", 178.960, 164.651], ["M9", 222.160, 14.651], ["M9", 222.160, 64.651], ["M9", 222.160, 114.651], ["M9", 222.160, 164.651], ["M9", 265.360, 14.651], ["M9", 265.360, 64.651], ["M9", 265.360, 114.651], ["M9", 265.360, 164.651], ["M9", 308.560, 14.651], ["M9", 308.560, 64.651], ["M9", 308.560, 114.651], ["M9", 308.560, 164.651], ["M9", 351.760, 14.651], ["M9", 351.760, 64.651], ["M9", 351.760, 114.651], ["M9", 351.760, 164.651]]

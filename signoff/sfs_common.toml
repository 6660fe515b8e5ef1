# Shungite-SFS sign-off settings shared by both speed grades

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

# scan ports in shift, against the mean arrival of either clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

# address bits below the word
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"

# supply feed points
# Written by scripts/power_sources.py from the power grid stage's DEF: a micro-bump array that
# alternates VDD and VSS, on every second M9 strap of each rail with rows 50 um apart, each bump
# a 16 um pad that feeds its strap along 16 um. The grid is not fed at every strap.
[power]
sources.VDD = [["M9", 9.360, 19.151], ["M9", 9.360, 21.151], ["M9", 9.360, 23.151], ["M9", 9.360, 25.151], ["M9", 9.360, 27.151], ["M9", 9.360, 29.151], ["M9", 9.360, 31.151], ["M9", 9.360, 33.151], ["M9", 9.360, 35.151], ["M9", 9.360, 69.151], ["M9", 9.360, 71.151], ["M9", 9.360, 73.151], ["M9", 9.360, 75.151], ["M9", 9.360, 77.151], ["M9", 9.360, 79.151], ["M9", 9.360, 81.151], ["M9", 9.360, 83.151], ["M9", 9.360, 85.151], ["M9", 9.360, 119.151], ["M9", 9.360, 121.151], ["M9", 9.360, 123.151], ["M9", 9.360, 125.151], ["M9", 9.360, 127.151], ["M9", 9.360, 129.151], ["M9", 9.360, 131.151], ["M9", 9.360, 133.151], ["M9", 9.360, 135.151], ["M9", 9.360, 169.151], ["M9", 9.360, 171.151], ["M9", 9.360, 173.151], ["M9", 9.360, 175.151], ["M9", 9.360, 177.151], ["M9", 9.360, 179.151], ["M9", 9.360, 181.151], ["M9", 9.360, 183.151], ["M9", 9.360, 185.151], ["M9", 52.560, 19.151], ["M9", 52.560, 21.151], ["M9", 52.560, 23.151], ["M9", 52.560, 25.151], ["M9", 52.560, 27.151], ["M9", 52.560, 29.151], ["M9", 52.560, 31.151], ["M9", 52.560, 33.151], ["M9", 52.560, 35.151], ["M9", 52.560, 69.151], ["M9", 52.560, 71.151], ["M9", 52.560, 73.151], ["M9", 52.560, 75.151], ["M9", 52.560, 77.151], ["M9", 52.560, 79.151], ["M9", 52.560, 81.151], ["M9", 52.560, 83.151], ["M9", 52.560, 85.151], ["M9", 52.560, 119.151], ["M9", 52.560, 121.151], ["M9", 52.560, 123.151], ["M9", 52.560, 125.151], ["M9", 52.560, 127.151], ["M9", 52.560, 129.151], ["M9", 52.560, 131.151], ["M9", 52.560, 133.151], ["M9", 52.560, 135.151], ["M9", 52.560, 169.151], ["M9", 52.560, 171.151], ["M9", 52.560, 173.151], ["M9", 52.560, 175.151], ["M9", 52.560, 177.151], ["M9", 52.560, 179.151], ["M9", 52.560, 181.151], ["M9", 52.560, 183.151], ["M9", 52.560, 185.151], ["M9", 95.760, 19.151], ["M9", 95.760, 21.151], ["M9", 95.760, 23.151], ["M9", 95.760, 25.151], ["M9", 95.760, 27.151], ["M9", 95.760, 29.151], ["M9", 95.760, 31.151], ["M9", 95.760, 33.151], ["M9", 95.760, 35.151], ["M9", 95.760, 69.151], ["M9", 95.760, 71.151], ["M9", 95.760, 73.151], ["M9", 95.760, 75.151], ["M9", 95.760, 77.151], ["M9", 95.760, 79.151], ["M9", 95.760, 81.151], ["M9", 95.760, 83.151], ["M9", 95.760, 85.151], ["M9", 95.760, 119.151], ["M9", 95.760, 121.151], ["M9", 95.760, 123.151], ["M9", 95.760, 125.151], ["M9", 95.760, 127.151], ["M9", 95.760, 129.151], ["M9", 95.760, 131.151], ["M9", 95.760, 133.151], ["M9", 95.760, 135.151], ["M9", 95.760, 169.151], ["M9", 95.760, 171.151], ["M9", 95.760, 173.151], ["M9", 95.760, 175.151], ["M9", 95.760, 177.151], ["M9", 95.760, 179.151], ["M9", 95.760, 181.151], ["M9", 95.760, 183.151], ["M9", 95.760, 185.151], ["M9", 138.960, 19.151], ["M9", 138.960, 21.151], ["M9", 138.960, 23.151], ["M9", 138.960, 25.151], ["M9", 138.960, 27.151], ["M9", 138.960, 29.151], ["M9", 138.960, 31.151], ["M9", 138.960, 33.151], ["M9", 138.960, 35.151], ["M9", 138.960, 69.151], ["M9", 138.960, 71.151], ["M9", 138.960, 73.151], ["M9", 138.960, 75.151], ["M9", 138.960, 77.151], ["M9", 138.960, 79.151], ["M9", 138.960, 81.151], ["M9", 138.960, 83.151], ["M9", 138.960, 85.151], ["M9", 138.960, 119.151], ["M9", 138.960, 121.151], ["M9", 138.960, 123.151], ["M9", 138.960, 125.151], ["M9", 138.960, 127.151], ["M9", 138.960, 129.151], ["M9", 138.960, 131.151], ["M9", 138.960, 133.151], ["M9", 138.960, 135.151], ["M9", 138.960, 169.151], ["M9", 138.960, 171.151], ["M9", 138.960, 173.151], ["M9", 138.960, 175.151], ["M9", 138.960, 177.151], ["M9", 138.960, 179.151], ["M9", 138.960, 181.151], ["M9", 138.960, 183.151], ["M9", 138.960, 185.151], ["M9", 182.160, 19.151], ["M9", 182.160, 21.151], ["M9", 182.160, 23.151], ["M9", 182.160, 25.151], ["M9", 182.160, 27.151], ["M9", 182.160, 29.151], ["M9", 182.160, 31.151], ["M9", 182.160, 33.151], ["M9", 182.160, 35.151], ["M9", 182.160, 69.151], ["M9", 182.160, 71.151], ["M9", 182.160, 73.151], ["M9", 182.160, 75.151], ["M9", 182.160, 77.151], ["M9", 182.160, 79.151], ["M9", 182.160, 81.151], ["M9", 182.160, 83.151], ["M9", 182.160, 85.151], ["M9", 182.160, 119.151], ["M9", 182.160, 121.151], ["M9", 182.160, 123.151], ["M9", 182.160, 125.151], ["M9", 182.160, 127.151], ["M9", 182.160, 129.151], ["M9", 182.160, 131.151], ["M9", 182.160, 133.151], ["M9", 182.160, 135.151], ["M9", 182.160, 169.151], ["M9", 182.160, 171.151], ["M9", 182.160, 173.151], ["M9", 182.160, 175.151], ["M9", 182.160, 177.151], ["M9", 182.160, 179.151], ["M9", 182.160, 181.151], ["M9", 182.160, 183.151], ["M9", 182.160, 185.151], ["M9", 225.360, 19.151], ["M9", 225.360, 21.151], ["M9", 225.360, 23.151], ["M9", 225.360, 25.151], ["M9", 225.360, 27.151], ["M9", 225.360, 29.151], ["M9", 225.360, 31.151], ["M9", 225.360, 33.151], ["M9", 225.360, 35.151], ["M9", 225.360, 69.151], ["M9", 225.360, 71.151], ["M9", 225.360, 73.151], ["M9", 225.360, 75.151], ["M9", 225.360, 77.151], ["M9", 225.360, 79.151], ["M9", 225.360, 81.151], ["M9", 225.360, 83.151], ["M9", 225.360, 85.151], ["M9", 225.360, 119.151], ["M9", 225.360, 121.151], ["M9", 225.360, 123.151], ["M9", 225.360, 125.151], ["M9", 225.360, 127.151], ["M9", 225.360, 129.151], ["M9", 225.360, 131.151], ["M9", 225.360, 133.151], ["M9", 225.360, 135.151], ["M9", 225.360, 169.151], ["M9", 225.360, 171.151], ["M9", 225.360, 173.151], ["M9", 225.360, 175.151], ["M9", 225.360, 177.151], ["M9", 225.360, 179.151], ["M9", 225.360, 181.151], ["M9", 225.360, 183.151], ["M9", 225.360, 185.151], ["M9", 268.560, 19.151], ["M9", 268.560, 21.151], ["M9", 268.560, 23.151], ["M9", 268.560, 25.151], ["M9", 268.560, 27.151], ["M9", 268.560, 29.151], ["M9", 268.560, 31.151], ["M9", 268.560, 33.151], ["M9", 268.560, 35.151], ["M9", 268.560, 69.151], ["M9", 268.560, 71.151], ["M9", 268.560, 73.151], ["M9", 268.560, 75.151], ["M9", 268.560, 77.151], ["M9", 268.560, 79.151], ["M9", 268.560, 81.151], ["M9", 268.560, 83.151], ["M9", 268.560, 85.151], ["M9", 268.560, 119.151], ["M9", 268.560, 121.151], ["M9", 268.560, 123.151], ["M9", 268.560, 125.151], ["M9", 268.560, 127.151], ["M9", 268.560, 129.151], ["M9", 268.560, 131.151], ["M9", 268.560, 133.151], ["M9", 268.560, 135.151], ["M9", 268.560, 169.151], ["M9", 268.560, 171.151], ["M9", 268.560, 173.151], ["M9", 268.560, 175.151], ["M9", 268.560, 177.151], ["M9", 268.560, 179.151], ["M9", 268.560, 181.151], ["M9", 268.560, 183.151], ["M9", 268.560, 185.151], ["M9", 311.760, 19.151], ["M9", 311.760, 21.151], ["M9", 311.760, 23.151], ["M9", 311.760, 25.151], ["M9", 311.760, 27.151], ["M9", 311.760, 29.151], ["M9", 311.760, 31.151], ["M9", 311.760, 33.151], ["M9", 311.760, 35.151], ["M9", 311.760, 69.151], ["M9", 311.760, 71.151], ["M9", 311.760, 73.151], ["M9", 311.760, 75.151], ["M9", 311.760, 77.151], ["M9", 311.760, 79.151], ["M9", 311.760, 81.151], ["M9", 311.760, 83.151], ["M9", 311.760, 85.151], ["M9", 311.760, 119.151], ["M9", 311.760, 121.151], ["M9", 311.760, 123.151], ["M9", 311.760, 125.151], ["M9", 311.760, 127.151], ["M9", 311.760, 129.151], ["M9", 311.760, 131.151], ["M9", 311.760, 133.151], ["M9", 311.760, 135.151], ["M9", 311.760, 169.151], ["M9", 311.760, 171.151], ["M9", 311.760, 173.151], ["M9", 311.760, 175.151], ["M9", 311.760, 177.151], ["M9", 311.760, 179.151], ["M9", 311.760, 181.151], ["M9", 311.760, 183.151], ["M9", 311.760, 185.151], ["M9", 354.960, 19.151], ["M9", 354.960, 21.151], ["M9", 354.960, 23.151], ["M9", 354.960, 25.151], ["M9", 354.960, 27.151], ["M9", 354.960, 29.151], ["M9", 354.960, 31.151], ["M9", 354.960, 33.151], ["M9", 354.960, 35.151], ["M9", 354.960, 69.151], ["M9", 354.960, 71.151], ["M9", 354.960, 73.151], ["M9", 354.960, 75.151], ["M9", 354.960, 77.151], ["M9", 354.960, 79.151], ["M9", 354.960, 81.151], ["M9", 354.960, 83.151], ["M9", 354.960, 85.151], ["M9", 354.960, 119.151], ["M9", 354.960, 121.151], ["M9", 354.960, 123.151], ["M9", 354.960, 125.151], ["M9", 354.960, 127.151], ["M9", 354.960, 129.151], ["M9", 354.960, 131.151], ["M9", 354.960, 133.151], ["M9", 354.960, 135.151], ["M9", 354.960, 169.151], ["M9", 354.960, 171.151], ["M9", 354.960, 173.151], ["M9", 354.960, 175.151], ["M9", 354.960, 177.151], ["M9", 354.960, 179.151], ["M9", 354.960, 181.151], ["M9", 354.960, 183.151], ["M9", 354.960, 185.151]]
sources.VSS = [["M9", 6.160, 6.651], ["M9", 6.160, 8.651], ["M9", 6.160, 10.651], ["M9", 6.160, 12.651], ["M9", 6.160, 14.651], ["M9", 6.160, 16.651], ["M9", 6.160, 18.651], ["M9", 6.160, 20.651], ["M9", 6.160, 22.651], ["M9", 6.160, 56.651], ["M9", 6.160, 58.651], ["M9", 6.160, 60.651], ["M9", 6.160, 62.651], ["M9", 6.160, 64.651], ["M9", 6.160, 66.651], ["M9", 6.160, 68.651], ["M9", 6.160, 70.651], ["M9", 6.160, 72.651], ["M9", 6.160, 106.651], ["M9", 6.160, 108.651], ["M9", 6.160, 110.651], ["M9", 6.160, 112.651], ["M9", 6.160, 114.651], ["M9", 6.160, 116.651], ["M9", 6.160, 118.651], ["M9", 6.160, 120.651], ["M9", 6.160, 122.651], ["M9", 6.160, 156.651], ["M9", 6.160, 158.651], ["M9", 6.160, 160.651], ["M9", 6.160, 162.651], ["M9", 6.160, 164.651], ["M9", 6.160, 166.651], ["M9", 6.160, 168.651], ["M9", 6.160, 170.651], ["M9", 6.160, 172.651], ["M9", 49.360, 6.651], ["M9", 49.360, 8.651], ["M9", 49.360, 10.651], ["M9", 49.360, 12.651], ["M9", 49.360, 14.651], ["M9", 49.360, 16.651], ["M9", 49.360, 18.651], ["M9", 49.360, 20.651], ["M9", 49.360, 22.651], ["M9", 49.360, 56.651], ["M9", 49.360, 58.651], ["M9", 49.360, 60.651], ["M9", 49.360, 62.651], ["M9", 49.360, 64.651], ["M9", 49.360, 66.651], ["M9", 49.360, 68.651], ["M9", 49.360, 70.651], ["M9", 49.360, 72.651], ["M9", 49.360, 106.651], ["M9", 49.360, 108.651], ["M9", 49.360, 110.651], ["M9", 49.360, 112.651], ["M9", 49.360, 114.651], ["M9", 49.360, 116.651], ["M9", 49.360, 118.651], ["M9", 49.360, 120.651], ["M9", 49.360, 122.651], ["M9", 49.360, 156.651], ["M9", 49.360, 158.651], ["M9", 49.360, 160.651], ["M9", 49.360, 162.651], ["M9", 49.360, 164.651], ["M9", 49.360, 166.651], ["M9", 49.360, 168.651], ["M9", 49.360, 170.651], ["M9", 49.360, 172.651], ["M9", 92.560, 6.651], ["M9", 92.560, 8.651], ["M9", 92.560, 10.651], ["M9", 92.560, 12.651], ["M9", 92.560, 14.651], ["M9", 92.560, 16.651], ["M9", 92.560, 18.651], ["M9", 92.560, 20.651], ["M9", 92.560, 22.651], ["M9", 92.560, 56.651], ["M9", 92.560, 58.651], ["M9", 92.560, 60.651], ["M9", 92.560, 62.651], ["M9", 92.560, 64.651], ["M9", 92.560, 66.651], ["M9", 92.560, 68.651], ["M9", 92.560, 70.651], ["M9", 92.560, 72.651], ["M9", 92.560, 106.651], ["M9", 92.560, 108.651], ["M9", 92.560, 110.651], ["M9", 92.560, 112.651], ["M9", 92.560, 114.651], ["M9", 92.560, 116.651], ["M9", 92.560, 118.651], ["M9", 92.560, 120.651], ["M9", 92.560, 122.651], ["M9", 92.560, 156.651], ["M9", 92.560, 158.651], ["M9", 92.560, 160.651], ["M9", 92.560, 162.651], ["M9", 92.560, 164.651], ["M9", 92.560, 166.651], ["M9", 92.560, 168.651], ["M9", 92.560, 170.651], ["M9", 92.560, 172.651], ["M9", 135.760, 6.651], ["M9", 135.760, 8.651], ["M9", 135.760, 10.651], ["M9", 135.760, 12.651], ["M9", 135.760, 14.651], ["M9", 135.760, 16.651], ["M9", 135.760, 18.651], ["M9", 135.760, 20.651], ["M9", 135.760, 22.651], ["M9", 135.760, 56.651], ["M9", 135.760, 58.651], ["M9", 135.760, 60.651], ["M9", 135.760, 62.651], ["M9", 135.760, 64.651], ["M9", 135.760, 66.651], ["M9", 135.760, 68.651], ["M9", 135.760, 70.651], ["M9", 135.760, 72.651], ["M9", 135.760, 106.651], ["M9", 135.760, 108.651], ["M9", 135.760, 110.651], ["M9", 135.760, 112.651], ["M9", 135.760, 114.651], ["M9", 135.760, 116.651], ["M9", 135.760, 118.651], ["M9", 135.760, 120.651], ["M9", 135.760, 122.651], ["M9", 135.760, 156.651], ["M9", 135.760, 158.651], ["M9", 135.760, 160.651], ["M9", 135.760, 162.651], ["M9", 135.760, 164.651], ["M9", 135.760, 166.651], ["M9", 135.760, 168.651], ["M9", 135.760, 170.651], ["M9", 135.760, 172.651], ["M9", 178.960, 6.651], ["M9", 178.960, 8.651], ["M9", 178.960, 10.651], ["M9", 178.960, 12.651], ["M9", 178.960, 14.651], ["M9", 178.960, 16.651], ["M9", 178.960, 18.651], ["M9", 178.960, 20.651], ["M9", 178.960, 22.651], ["M9", 178.960, 56.651], ["M9", 178.960, 58.651], ["M9", 178.960, 60.651], ["M9", 178.960, 62.651], ["M9", 178.960, 64.651], ["M9", 178.960, 66.651], ["M9", 178.960, 68.651], ["M9", 178.960, 70.651], ["M9", 178.960, 72.651], ["M9", 178.960, 106.651], ["M9", 178.960, 108.651], ["M9", 178.960, 110.651], ["M9", 178.960, 112.651], ["M9", 178.960, 114.651], ["M9", 178.960, 116.651], ["M9", 178.960, 118.651], ["M9", 178.960, 120.651], ["M9", 178.960, 122.651], ["M9", 178.960, 156.651], ["M9", 178.960, 158.651], ["M9", 178.960, 160.651], ["M9", 178.960, 162.651], ["M9", 178.960, 164.651], ["M9", 178.960, 166.651], ["M9", 178.960, 168.651], ["M9", 178.960, 170.651], ["M9", 178.960, 172.651], ["M9", 222.160, 6.651], ["M9", 222.160, 8.651], ["M9", 222.160, 10.651], ["M9", 222.160, 12.651], ["M9", 222.160, 14.651], ["M9", 222.160, 16.651], ["M9", 222.160, 18.651], ["M9", 222.160, 20.651], ["M9", 222.160, 22.651], ["M9", 222.160, 56.651], ["M9", 222.160, 58.651], ["M9", 222.160, 60.651], ["M9", 222.160, 62.651], ["M9", 222.160, 64.651], ["M9", 222.160, 66.651], ["M9", 222.160, 68.651], ["M9", 222.160, 70.651], ["M9", 222.160, 72.651], ["M9", 222.160, 106.651], ["M9", 222.160, 108.651], ["M9", 222.160, 110.651], ["M9", 222.160, 112.651], ["M9", 222.160, 114.651], ["M9", 222.160, 116.651], ["M9", 222.160, 118.651], ["M9", 222.160, 120.651], ["M9", 222.160, 122.651], ["M9", 222.160, 156.651], ["M9", 222.160, 158.651], ["M9", 222.160, 160.651], ["M9", 222.160, 162.651], ["M9", 222.160, 164.651], ["M9", 222.160, 166.651], ["M9", 222.160, 168.651], ["M9", 222.160, 170.651], ["M9", 222.160, 172.651], ["M9", 265.360, 6.651], ["M9", 265.360, 8.651], ["M9", 265.360, 10.651], ["M9", 265.360, 12.651], ["M9", 265.360, 14.651], ["M9", 265.360, 16.651], ["M9", 265.360, 18.651], ["M9", 265.360, 20.651], ["M9", 265.360, 22.651], ["M9", 265.360, 56.651], ["M9", 265.360, 58.651], ["M9", 265.360, 60.651], ["M9", 265.360, 62.651], ["M9", 265.360, 64.651], ["M9", 265.360, 66.651], ["M9", 265.360, 68.651], ["M9", 265.360, 70.651], ["M9", 265.360, 72.651], ["M9", 265.360, 106.651], ["M9", 265.360, 108.651], ["M9", 265.360, 110.651], ["M9", 265.360, 112.651], ["M9", 265.360, 114.651], ["M9", 265.360, 116.651], ["M9", 265.360, 118.651], ["M9", 265.360, 120.651], ["M9", 265.360, 122.651], ["M9", 265.360, 156.651], ["M9", 265.360, 158.651], ["M9", 265.360, 160.651], ["M9", 265.360, 162.651], ["M9", 265.360, 164.651], ["M9", 265.360, 166.651], ["M9", 265.360, 168.651], ["M9", 265.360, 170.651], ["M9", 265.360, 172.651], ["M9", 308.560, 6.651], ["M9", 308.560, 8.651], ["M9", 308.560, 10.651], ["M9", 308.560, 12.651], ["M9", 308.560, 14.651], ["M9", 308.560, 16.651], ["M9", 308.560, 18.651], ["M9", 308.560, 20.651], ["M9", 308.560, 22.651], ["M9", 308.560, 56.651], ["M9", 308.560, 58.651], ["M9", 308.560, 60.651], ["M9", 308.560, 62.651], ["M9", 308.560, 64.651], ["M9", 308.560, 66.651], ["M9", 308.560, 68.651], ["M9", 308.560, 70.651], ["M9", 308.560, 72.651], ["M9", 308.560, 106.651], ["M9", 308.560, 108.651], ["M9", 308.560, 110.651], ["M9", 308.560, 112.651], ["M9", 308.560, 114.651], ["M9", 308.560, 116.651], ["M9", 308.560, 118.651], ["M9", 308.560, 120.651], ["M9", 308.560, 122.651], ["M9", 308.560, 156.651], ["M9", 308.560, 158.651], ["M9", 308.560, 160.651], ["M9", 308.560, 162.651], ["M9", 308.560, 164.651], ["M9", 308.560, 166.651], ["M9", 308.560, 168.651], ["M9", 308.560, 170.651], ["M9", 308.560, 172.651], ["M9", 351.760, 6.651], ["M9", 351.760, 8.651], ["M9", 351.760, 10.651], ["M9", 351.760, 12.651], ["M9", 351.760, 14.651], ["M9", 351.760, 16.651], ["M9", 351.760, 18.651], ["M9", 351.760, 20.651], ["M9", 351.760, 22.651], ["M9", 351.760, 56.651], ["M9", 351.760, 58.651], ["M9", 351.760, 60.651], ["M9", 351.760, 62.651], ["M9", 351.760, 64.651], ["M9", 351.760, 66.651], ["M9", 351.760, 68.651], ["M9", 351.760, 70.651], ["M9", 351.760, 72.651], ["M9", 351.760, 106.651], ["M9", 351.760, 108.651], ["M9", 351.760, 110.651], ["M9", 351.760, 112.651], ["M9", 351.760, 114.651], ["M9", 351.760, 116.651], ["M9", 351.760, 118.651], ["M9", 351.760, 120.651], ["M9", 351.760, 122.651], ["M9", 351.760, 156.651], ["M9", 351.760, 158.651], ["M9", 351.760, 160.651], ["M9", 351.760, 162.651], ["M9", 351.760, 164.651], ["M9", 351.760, 166.651], ["M9", 351.760, 168.651], ["M9", 351.760, 170.651], ["M9", 351.760, 172.651]]

# Shungite-SFS sign-off configuration of the 1.2 base

include = ["signoff/sfs.limits.toml", "signoff/sfs_common.toml"]
design = "$design"

# A metal-only ECO is judged with its own design list and build folder (-D)
[vars]
design = "design.json"
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the reserved FRAME bit of the 1.2 RTL
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[31]"]
reason = "FRAME bit 31 is reserved in the 1.2 RTL and reads 0"

# Shungite-SFS sign-off configuration of the 1.5 GHz speed grade
# The layout is the one that signoff/sfs.toml judges, timed at the faster clocks,
# and the bench runs at those clocks for the activity behind the power figure.

include = ["signoff/sfs_1500.limits.toml", "signoff/sfs_common.toml"]
design = "design_1500.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/sfs_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_shift.sdc"]

# Shungite-SFS sign-off configuration of the 1.35 GHz speed grade

include = ["signoff/sfs.limits.toml", "signoff/sfs_common.toml"]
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

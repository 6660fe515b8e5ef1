# Shungite-SFS sign-off configuration of release 1.3
# The static dither change made in the metal layers of the 1.2 base. The
# base is built from its own commit into $base, and the patched layout into
# $build.

include = ["signoff/sfs.limits.toml", "signoff/sfs_common.toml"]
design = "$design"

[vars]
design = "eco/dither_static/design.json"
build = "build/dither_static/layout"
base = "build/dither_static/base/build/flow"

# synth is the synthesized 1.3 RTL, the reference of the equivalence check
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# A metal-only change keeps every base cell on its site, the pins and the outline
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3 rewires spare cells of the signed-off 1.2 layout and changes no cell"

# GDS merge of sfs

import re
import subprocess
import sys

import pya


def settings(words):
    """Read values from the flow's settings through tclsh."""
    script = "source flow/settings.tcl\n" + "\n".join(f"puts [join {word} \\t]" for word in words)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return [line.split("\t") for line in lines]


def fail(message):
    print(f"gds: {message}", flush=True)
    sys.exit(1)


# Gather the kit's files named by the settings
def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
if not def_file or not gds_file:
    fail("give -rd def_file=DEF -rd gds_file=GDS")
tech_lef, cell_lefs, macro_lefs, cell_gds, tech_file, allow_empty = settings(
    ["$tech_lef", "[cell_lefs $vt_layout]", "$macro_lefs", "$gds_cells", "$gds_tech", "$gds_allow_empty"])
print(f"gds: {len(cell_gds)} cell libraries, {len(macro_lefs)} memory views without layout", flush=True)

# Take the layer map from the kit's technology file
# Its LEF list counts from the DEF's folder, so every LEF is named in full
# here, or the vias of the routed wires would be lost.
technology = pya.Technology()
technology.load(tech_file[0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = tech_lef + cell_lefs + macro_lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0

# Read the routed DEF with the cells' own layouts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}", flush=True)

# Check that every placed cell has a layout
# Only the memories, which the kit ships without layout, may stay empty.
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not re.search(allow_empty[0], cell.name):
        empty.add(cell.name)
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")

# Check that the routed vias came through
# V2 to V8 lie on GDS layers 25, 35, 45, 55, 65, 75 and 85 of the map, and no
# cell's layout reaches them, so every such shape comes from the routing or
# the grid.
via_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (25, 35, 45, 55, 65, 75, 85) and info.datatype == 0:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            via_shapes += 1
            shapes.next()
if via_shapes == 0:
    fail("no via shapes above V1")
print(f"gds: {via_shapes} via shapes above V1", flush=True)

layout.write(gds_file)
print(f"gds: wrote {gds_file}", flush=True)

# GDS merge of sfs

import datetime
import os
import re
import struct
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


def stamp_headers(path, moment):
    """Write one time into the library header and every structure header."""
    fields = (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second)
    stamp = struct.pack(">12h", *fields, *fields)
    record = struct.Struct(">HH").unpack_from
    with open(path, "r+b") as stream:
        data = stream.read()

        # Find the BGNLIB and BGNSTR records up to ENDLIB
        headers = []
        offset = 0
        kind = 0
        try:
            while kind != 0x0400:
                size, kind = record(data, offset)
                if kind == 0x0102 or kind == 0x0502:
                    headers.append(offset)
                elif size < 4:
                    fail(f"{path} has a record of {size} bytes at byte {offset}")
                offset += size
        except struct.error:
            fail(f"{path} ends without ENDLIB")

        # Check that each was written with zeros, then stamp it
        for offset in headers:
            if data[offset:offset + 2] != b"\x00\x1c" or any(data[offset + 4:offset + 28]):
                fail(f"{path} has a header at byte {offset} that was written with a time")
        for offset in headers:
            stream.seek(offset + 4)
            stream.write(stamp)
    return len(headers)


# Gather the kit's files named by the settings
def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
if not def_file or not gds_file:
    fail("give -rd def_file=DEF -rd gds_file=GDS")
stamp = os.environ.get("SOURCE_DATE_EPOCH")
if stamp is not None and not stamp.isdigit():
    fail(f"SOURCE_DATE_EPOCH is {stamp!r}, not a count of seconds")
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

# Write the GDS with the commit's time in its headers
# KLayout can only write the current time or zeros into the library and
# structure headers, so the file is written with zeros and the headers then
# take SOURCE_DATE_EPOCH, which the Makefile sets from the commit. Two builds of
# one commit then give the same bytes.
if stamp is None:
    layout.write(gds_file)
    print(f"gds: wrote {gds_file} with the current time, since SOURCE_DATE_EPOCH is not set", flush=True)
else:
    moment = datetime.datetime.fromtimestamp(int(stamp), datetime.timezone.utc)
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    headers = stamp_headers(gds_file, moment)
    print(f"gds: wrote {gds_file}, the library and {headers - 1} structures stamped "
          f"{moment:%Y-%m-%d %H:%M:%S} UTC", flush=True)

import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no value for {name}")
    return value


def_file = setting("def")
out_file = setting("out")
lyt_file = setting("lyt")
lef_files = [os.path.abspath(path) for path in setting("lefs").split()]
gds_files = [os.path.abspath(path) for path in setting("gds").split()]
may_be_empty = re.compile(setting("empty", "^$"))

for path in [def_file, lyt_file, *lef_files, *gds_files]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# READER
# The technology file gives the layer map. Its LEF paths are relative and would be taken from the
# DEF's folder, which loses every via without an error, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2   # cells stay empty here and take their layout from the GDS files

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]
design = top.name
placed = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# Reading a GDS into the same layout fills the empty cells of the same name.
for path in gds_files:
    layout.read(path)

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.is_ghost_cell():
        if may_be_empty.search(name):
            cell.clear()
            cell.ghost_cell = False
        else:
            missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Library cells that the design does not place
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != design:
        cell.prune_cell()
if [layout.cell(index).name for index in layout.each_top_cell()] != [design]:
    fail("the stream has more than the design's top cell")

# CHECKS
# A design without vias or pins on their layers was read without its LEFs.
def shapes_on(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index))

vias = sum(shapes_on(layer, 0) for layer in (21, 25, 35, 45, 55))
pins = sum(shapes_on(layer, 251) for layer in (30, 40, 50, 60))
if vias == 0:
    fail("no via on V1 to V5")
if pins == 0:
    fail("no pin shape on M3 to M6")

layout.write(out_file)
print(f"stream_gds: {out_file}, top cell {design}, {len(placed)} cell masters, {vias} vias, {pins} pin shapes")

import sys

import pya


def fail(message):
    print(f"top_merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"no value for {name}")
    return value


top_file = setting("top")
block_file = setting("block")
block_name = setting("cell")
out_file = setting("out")

layout = pya.Layout()
layout.read(top_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{top_file} has {len(tops)} top cells")
design = tops[0].name
block = layout.cell(block_name)
if block is None:
    fail(f"{top_file} places no {block_name}")
if not block.is_empty():
    fail(f"{block_name} in {top_file} has a layout already")

# MERGE
# The block's stream brings its own copies of the standard cells, the same as the top's. Its cells
# replace those of the same name, so that no shape is drawn twice.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_file, options)

block = layout.cell(block_name)
if block is None or block.is_empty():
    fail(f"{block_file} has no layout for {block_name}")
if [layout.cell(index).name for index in layout.each_top_cell()] != [design]:
    fail("the merge left more than the design's top cell")

layout.write(out_file)
print(f"top_merge_gds: {out_file}, {block_name} from {block_file}, top cell {design}")

import sys

import pya

failures = []


def result(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def finish():
    verdict = f"FAIL ({len(failures)})" if failures else "PASS"
    print(f"handoff check: {level} gds: {verdict}")
    sys.exit(1 if failures else 0)


level = globals().get("level", "?")
for name in ("level", "gds", "lef"):
    if globals().get(name) is None:
        result(False, f"no value for {name}; run as klayout -zz -r handoff_gds.py -rd level=CELL -rd gds=GDS "
                      "-rd lef=LEF [-rd block=CELL -rd block_gds=GDS -rd block_count=N] [-rd empty=CELLS]")
        finish()

# OUTLINE OF THE ABSTRACT
size = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
        break
result(size is not None, f"abstract {lef} gives the size{'' if size is None else f' {size[0]} by {size[1]} um'}")

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    result(False, f"{gds} does not read: {str(error).splitlines()[0]}")
    finish()
tops = [cell.name for cell in layout.top_cells()]
result(tops == [level], f"top cells {' '.join(tops)}")
top = layout.cell(level)
if top is None:
    finish()
box = top.dbbox()
if size is not None:
    same = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 \
        and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3
    result(same, f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, the abstract's size")


def shape_count(cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# Cells without shapes of their own or below them, such as the SRAM, whose kit has no layout.
expected_empty = set(globals().get("empty", "").split())
empty = sorted(cell.name for cell in layout.each_cell()
               if shape_count(cell) == 0 and cell.child_cells() == 0)
result(set(empty) <= expected_empty, f"cells without layout: {' '.join(empty) or 'none'}"
       f" (allowed: {' '.join(sorted(expected_empty)) or 'none'})")

# MERGED BLOCKS
# Each placed block must carry the block's own GDS, shape for shape.
block = globals().get("block")
if block:
    cell = layout.cell(block)
    count = sum(1 for instance in top.each_inst() if instance.cell.name == block)
    wanted = int(globals().get("block_count", "0"))
    result(cell is not None and count == wanted, f"{count} instances of {block}, {wanted} wanted")
    own = pya.Layout()
    own.read(block_gds)
    source = own.cell(block)
    if cell is not None and source is not None:
        merged = sum(shape_count(layout.cell(index)) for index in cell.called_cells()) + shape_count(cell)
        alone = sum(shape_count(own.cell(index)) for index in source.called_cells()) + shape_count(source)
        result(merged == alone and merged > 0,
               f"{block} in {level} holds {merged} shapes in its hierarchy, its own GDS {alone}")
    else:
        result(False, f"{block} missing from {gds} or from {block_gds}")
finish()

import re
import sys

import pya


def fail(message):
    print(f"open_pin_strip: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"no value for {name}; run as klayout -zz -r open_pin_strip.py -rd gds=GDS -rd lyt=LYT "
             "-rd lef=IN -rd out=OUT -rd depth=UM [-rd report=FILE]")
    return value


gds_file, lyt_file, lef_file, out_file = setting("gds"), setting("lyt"), setting("lef"), setting("out")
depth = float(setting("depth"))
report_file = globals().get("report")

# LAYERS
# Metal and via layers with their GDS numbers from the technology's layer map; pins are the
# metal's pin purpose.
technology = pya.Technology()
technology.load(lyt_file)
numbers = {}
for entry in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", technology.to_xml()):
    numbers[entry[0]] = (int(entry[1]), int(entry[2]))
metals = [name for name in (f"M{index}" for index in range(1, 10)) if name in numbers]
vias = [name for name in (f"V{index}" for index in range(1, 9)) if name in numbers]
if len(metals) < 7 or len(vias) < 6 or any(f"{name}.PIN" not in numbers for name in metals):
    fail(f"the layer map of {lyt_file} lacks metal, via or pin layers")

# STRIP ON THE GDS
# On every metal layer, what lies in the strip must lie inside a pin of that layer, and on every via
# layer inside a pin of the metal above or below.
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
box = top.dbbox()
strip = pya.Box(round(box.left / dbu), round((box.top - depth) / dbu), round(box.right / dbu), round(box.top / dbu))


def region(name):
    index = layout.find_layer(*numbers[name])
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, strip)) & pya.Region(strip)


pins = {name: region(f"{name}.PIN") for name in metals}
if all(pins[name].is_empty() for name in metals):
    fail(f"{gds_file} has no pin shapes in the strip")
faults = []
for name in metals:
    left = region(name) - pins[name]
    faults += [(name, shape) for shape in left.each()]
for index, name in enumerate(vias):
    below, above = metals[index], metals[index + 1]
    left = region(name) - (pins[below] + pins[above])
    faults += [(name, shape) for shape in left.each()]
lines = [f"strip {depth:.3f} um deep along y {box.top - depth:.3f} to {box.top:.3f}",
         f"pin shapes in the strip: " + ", ".join(f"{name} {pins[name].count()}" for name in metals if pins[name].count()),
         f"other metal in the strip: {len(faults)} shapes"]
for name, shape in faults[:20]:
    bbox = shape.bbox()
    lines.append(f"  {name} {bbox.left * dbu:.3f} {bbox.bottom * dbu:.3f} {bbox.right * dbu:.3f} {bbox.top * dbu:.3f}")
if report_file:
    open(report_file, "w").write("\n".join(lines) + "\n")
if faults:
    fail("\n".join(lines))

# ABSTRACT
cut_layers = set(metals) | set(vias)
strip_low = box.top - depth
out = []
in_obs = False
layer = None
cut = 0
for line in open(lef_file).read().splitlines():
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"] and layer in cut_layers:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        if y2 > strip_low:
            cut += 1
            if y1 >= strip_low:
                continue
            line = f"     RECT  {x1:.4f} {y1:.4f} {x2:.4f} {strip_low:.4f} ;"
    out.append(line)
if cut == 0:
    fail(f"{lef_file} has no obstruction over the strip to cut")
open(out_file, "w").write("\n".join(out) + "\n")
print(f"open_pin_strip: {out_file}, {cut} obstructions cut at y {strip_low:.3f}; no other metal in the strip")

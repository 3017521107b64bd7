import re
import sys

import pya


def fail(message):
    print(f"handoff_open_pins: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"no value for {name}; run as klayout -zz -r handoff_open_pins.py -rd lef=IN -rd gds=GDS "
             "-rd lyt=LYT -rd tech=TECH_LEF -rd supply=LAYERS -rd out=OUT [-rd report=FILE]")
    return value


lef_file, gds_file, lyt_file, tech_file = setting("lef"), setting("gds"), setting("lyt"), setting("tech")
supply_layers = setting("supply").split()
out_file = setting("out")
report_file = globals().get("report")

# ABSTRACT
# Pins as {name: [(layer, box)]} and obstructions as {layer: [box]}, in the LEF's database units.
lines = open(lef_file).read().splitlines()
scale = None
size = None
pins = {}
uses = {}
obstructions = {}
section = None
name = None
layer = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[:2] == ["DATABASE", "MICRONS"]:
        scale = int(float(words[2]))
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section, name = "pin", words[1]
        pins[name] = []
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "USE" and section == "pin":
        uses[name] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and section in ("pin", "obs"):
        box = pya.Box(*(round(float(value) * scale) for value in words[1:5]))
        if section == "pin":
            pins[name].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    elif words[0] == "END" and section == "pin" and words[1:2] == [name]:
        section = None
    elif words[0] == "END" and section == "obs":
        section = None
if scale is None or size is None or not pins or not obstructions:
    fail(f"{lef_file} has no units, size, pins or obstructions")
die = pya.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
for layer in supply_layers:
    if not any(layer == pin_layer for name in ("VDD", "VSS") for pin_layer, _ in pins.get(name, [])):
        fail(f"{lef_file} has no supply pin on {layer}")

# CLEARANCE
# Each signal pin is opened by the minimum spacing of its layer, beyond the pin along the edge and
# inwards. More would reach the port wires of the neighbouring tracks, which lie at exactly that
# spacing.
spacings = {}
widths = {}
layer = None
for line in open(tech_file):
    words = line.split("#")[0].split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif layer is not None and layer not in spacings and re.fullmatch(r"SPACING [0-9.]+ ;", " ".join(words)):
        spacings[layer] = round(float(words[1]) * scale)
    elif layer is not None and layer not in widths and re.fullmatch(r"WIDTH [0-9.]+ ;", " ".join(words)):
        widths[layer] = words[1]
    elif words[:1] == ["END"]:
        layer = None

windows = {}
for name, shapes in pins.items():
    if uses.get(name) in ("POWER", "GROUND"):
        continue
    for layer, box in shapes:
        if layer not in spacings or layer not in widths:
            fail(f"pin {name} lies on {layer}, which has no width or spacing in {tech_file}")
        on_edge = box.left == die.left or box.bottom == die.bottom or box.right == die.right or box.top == die.top
        if not on_edge:
            fail(f"pin {name} on {layer} does not lie on the die's edge")
        grown = box.enlarged(spacings[layer], spacings[layer]) & die
        windows.setdefault(layer, []).append((name, box, grown))

# LAYERS OF THE GDS
technology = pya.Technology()
technology.load(lyt_file)
numbers = {}
for entry in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", technology.to_xml()):
    numbers[entry[0]] = (int(entry[1]), int(entry[2]))
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
ratio = layout.dbu * scale


def to_gds(box):
    return pya.Box(*(round(value / ratio) for value in (box.left, box.bottom, box.right, box.top)))


def metal(name, area):
    region = pya.Region()
    for purpose in (name, f"{name}.PIN"):
        if purpose not in numbers:
            fail(f"the layer map of {lyt_file} has no {purpose}")
        index = layout.find_layer(*numbers[purpose])
        if index is not None:
            region += pya.Region(top.begin_shapes_rec_touching(index, area))
    return region.merged() & pya.Region(area)


# PIN WINDOWS ON THE GDS
# Within a window only the pin and the metal joined to it may lie; anything else stays obstructed.
faults = []
for layer, entries in sorted(windows.items()):
    for name, box, grown in entries:
        area = to_gds(grown)
        found = metal(layer, area)
        pin = pya.Region(to_gds(box))
        other = found.not_interacting(pin)
        faults += [(layer, name, polygon.bbox()) for polygon in other.each()]

# SUPPLY LAYERS ON THE GDS
# The supply layers lose their obstructions only where the GDS holds nothing but the supply pins.
for layer in supply_layers:
    supply = pya.Region()
    for name in ("VDD", "VSS"):
        for pin_layer, box in pins.get(name, []):
            if pin_layer == layer:
                supply.insert(to_gds(box))
    other = metal(layer, to_gds(die)) - supply
    faults += [(layer, "supply", polygon.bbox()) for polygon in other.each()]

report = [f"abstract {lef_file}, {len(pins)} pins",
          "pin windows: " + ", ".join(f"{layer} {len(entries)} ({spacings[layer] / scale:.3f} um)"
                                      for layer, entries in sorted(windows.items())),
          f"supply layers without obstruction: {' '.join(supply_layers)}",
          f"other metal in the windows or on the supply layers: {len(faults)} shapes"]
for layer, name, bbox in faults[:20]:
    report.append(f"  {layer} {name} {bbox.left * layout.dbu:.4f} {bbox.bottom * layout.dbu:.4f} "
                  f"{bbox.right * layout.dbu:.4f} {bbox.top * layout.dbu:.4f}")
if report_file:
    open(report_file, "w").write("\n".join(report) + "\n")
if faults:
    fail("\n".join(report))

# OPENED OBSTRUCTIONS
# A layer closed over the die becomes the die less the windows, cut into rectangles. Its obstruction
# takes the layer's minimum width as design-rule width: taken as wide metal it would ask the wider
# spacing of the spacing table, and no wire that lands on a pin would fit the window.
opened = {}
for layer, boxes in obstructions.items():
    if layer in supply_layers:
        opened[layer] = []
        continue
    if layer not in windows:
        continue
    closed = pya.Region()
    for box in boxes:
        closed.insert(box)
    holes = pya.Region()
    for _, _, grown in windows[layer]:
        holes.insert(grown)
    rectangles = (closed - holes).decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
    opened[layer] = sorted((polygon.bbox() for polygon in rectangles.each()),
                           key=lambda box: (box.bottom, box.left, box.top, box.right))
    if any(not polygon.is_box() for polygon in rectangles.each()):
        fail(f"the obstruction on {layer} does not cut into rectangles")
missing = sorted(set(windows) - set(obstructions))
if missing:
    fail(f"{lef_file} has pins but no obstruction on {' '.join(missing)}")

out = []
section = None
layer = None
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        section = "obs"
    elif section == "obs" and words[:1] == ["END"]:
        section = None
    elif section == "obs" and words[:1] == ["LAYER"]:
        layer = words[1]
        if layer in opened:
            if opened[layer]:
                out.append(f"    LAYER {layer} DESIGNRULEWIDTH {widths[layer]} ;")
                out += [f"     RECT  {box.left / scale:.3f} {box.bottom / scale:.3f} "
                        f"{box.right / scale:.3f} {box.top / scale:.3f} ;" for box in opened[layer]]
            continue
    elif section == "obs" and words[:1] == ["RECT"] and layer in opened:
        continue
    out.append(line)
open(out_file, "w").write("\n".join(out) + "\n")
print(f"handoff_open_pins: {out_file}, "
      + ", ".join(f"{layer} {len(entries)} pins opened" for layer, entries in sorted(windows.items()))
      + f"; no obstruction on {' '.join(supply_layers)}")

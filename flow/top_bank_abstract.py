#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"top_bank_abstract: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: top_bank_abstract.py BANK_LEF OUT_LEF")
source, target = sys.argv[1:]
lines = open(source).read().splitlines()

# OUTLINE AND PINS
size = next((re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.search(r"^\s*SIZE\s", line)), None)
if size is None:
    fail(f"{source} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

signal_pins = {}
pin = None
use = None
layer = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        pin, use, layer = words[1], "SIGNAL", None
    elif pin and words[0] == "USE":
        use = words[1]
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT" and use == "SIGNAL":
        signal_pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
if not signal_pins:
    fail(f"{source} has no signal pin shapes")

# OBSTRUCTIONS
# The abstract closes every layer over the whole bank and a little beyond, over the pins too, so that
# no wire of the top could reach a pin without touching it. Each obstruction is held to the outline,
# the pin layers are left open along the strip of the pins, and the layers next to them over each
# pin, with VIA_ROOM on each side, so that the top may reach a pin by a via too.
VIA_ROOM = 0.05
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
all_pins = [pin for pins in signal_pins.values() for pin in pins]
strip = min(pin[1] for pin in all_pins)


def openings(layer):
    if layer in signal_pins:
        return [(0.0, width)]
    if layer not in LAYER_ORDER:
        return []
    index = LAYER_ORDER.index(layer)
    neighbours = [name for name in LAYER_ORDER[max(0, index - 1):index + 2] if name in signal_pins]
    return sorted((p[0] - VIA_ROOM, p[2] + VIA_ROOM) for name in neighbours for p in signal_pins[name])


def open_pins(rect, layer):
    x1, y1, x2, y2 = max(rect[0], 0.0), max(rect[1], 0.0), min(rect[2], width), min(rect[3], height)
    if x1 >= x2 or y1 >= y2:
        return []
    windows = openings(layer)
    if not windows or y2 <= strip:
        return [(x1, y1, x2, y2)]
    pieces = [(x1, y1, x2, strip)] if strip > y1 else []
    left = x1
    for low, high in windows:
        if low > left:
            pieces.append((left, strip, min(low, x2), y2))
        left = max(left, high)
    if left < x2:
        pieces.append((left, strip, x2, y2))
    return [piece for piece in pieces if piece[2] > piece[0]]


out = []
in_obs = False
layer = None
opened = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"]:
        rect = tuple(float(value) for value in words[1:5])
        pieces = open_pins(rect, layer)
        opened += len(pieces) > 1
        out.extend(f"     RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;" for x1, y1, x2, y2 in pieces)
        continue
    out.append(line)

open(target, "w").write("\n".join(out) + "\n")
print(f"top_bank_abstract: {target}, {opened} obstructions opened over the pins")

#!/usr/bin/env python3
"""Draws the static drop of one rail from sign-off's voltage file as a PNG heat map.

    ir_map.py VOLTAGE_CSV NET_VOLTS SUPPLY_VOLTS BLOCK_LEF BLOCK_PREFIX OUT_PNG [SCALE_PERCENT]

Each 1 um pixel takes the worst drop of the supply pins in it. A hardened block has one row in the
file, at its centre, and is drawn over its whole outline with that drop (instances named
BLOCK_PREFIX*, outline from the one MACRO in BLOCK_LEF). Colours run from blue (no drop) through
green and yellow to red at SCALE_PERCENT of SUPPLY_VOLTS (default 2); the strip below the map shows
the ramp in ten steps.
"""
import csv
import re
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def block_size(lef_path):
    sizes = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read(), re.M)
    if len(sizes) != 1:
        fail(f"{lef_path} has {len(sizes)} macro sizes, not one")
    return float(sizes[0][0]), float(sizes[0][1])


def ramp(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [int(a + (b - a) * t) for a, b in zip(low_colour, high_colour)]
    return list(stops[-1][1])


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (7, 8):
        fail("usage: ir_map.py VOLTAGE_CSV NET_VOLTS SUPPLY_VOLTS BLOCK_LEF BLOCK_PREFIX OUT_PNG [SCALE_PERCENT]")
    csv_path, net_volts, supply, lef_path, prefix, out_path = argv[1], float(argv[2]), float(argv[3]), argv[4], argv[5], argv[6]
    scale = float(argv[7]) if len(argv) == 8 else 2.0
    block_width, block_height = block_size(lef_path)

    pins = []
    blocks = []
    with open(csv_path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            fail(f"{csv_path} has no voltage header")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line in {csv_path}: {row}")
            entry = (float(row[3]), float(row[4]), abs(net_volts - float(row[5])))
            (blocks if row[0].startswith(prefix) else pins).append(entry)
    if not pins or not blocks:
        fail(f"{csv_path} holds {len(pins)} cell pins and {len(blocks)} blocks named {prefix}*")

    columns = int(max([x for x, _, _ in pins] + [x + block_width / 2 for x, _, _ in blocks])) + 2
    rows = int(max([y for _, y, _ in pins] + [y + block_height / 2 for _, y, _ in blocks])) + 2
    drop = numpy.full((rows, columns), -1.0)
    for x, y, value in pins:
        drop[int(y), int(x)] = max(drop[int(y), int(x)], value)
    for x, y, value in blocks:
        drop[max(int(y - block_height / 2), 0):int(y + block_height / 2),
             max(int(x - block_width / 2), 0):int(x + block_width / 2)] = value

    pixels = numpy.full((rows + 24, columns, 3), 255, dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            if drop[row, column] >= 0:
                pixels[rows - 1 - row, column] = ramp(100.0 * drop[row, column] / supply / scale)
    for column in range(columns):
        pixels[rows + 6:rows + 22, column] = ramp(int(10 * column / columns) / 9.0)
    write_png(out_path, pixels)
    worst = max(value for _, _, value in pins + blocks)
    print(f"ir_map: {out_path}: {columns} x {rows} um, worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / supply:.3f} %), red at {scale} %")


if __name__ == "__main__":
    main(sys.argv)

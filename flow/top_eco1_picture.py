#!/usr/bin/env python3
"""Draws the spine of a routed top from its DEF, with the cells whose names start with a prefix in red."""
import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CELL = (190, 190, 190)
BANK = (90, 90, 110)
MARKED = (220, 20, 20)


def fail(message):
    sys.exit(f"eco picture: {message}")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    instances = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"no LEF size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    instances.append((name, master, int(x) / units, int(y) / units, width, height))
    if units is None or die is None or not instances:
        fail(f"{path} has no units, die area or placed components")
    return [value / units for value in die], instances


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bank", required=True, help="master name of the bank blocks")
    parser.add_argument("--prefix", required=True, help="name prefix of the cells to mark")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    die, instances = read_def(options.def_file, sizes)
    banks = [item for item in instances if item[1] == options.bank]
    if not banks:
        fail(f"no {options.bank} in {options.def_file}")
    marked = [item for item in instances if item[0].startswith(options.prefix)]
    if not marked:
        fail(f"no cell named {options.prefix}* in {options.def_file}")

    # SPINE
    # Between the top edge of the lower bank row and the bottom edge of the upper one
    middle = (die[1] + die[3]) / 2
    lower = max(y + height for _, _, _, y, _, height in banks if y + height <= middle)
    upper = min(y for _, _, _, y, _, _ in banks if y >= middle)
    x0, x1 = die[0], die[2]
    y0, y1 = lower - 2.0, upper + 2.0
    width = int((x1 - x0) * options.scale) + 1
    height = int((y1 - y0) * options.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x, y, w, h, colour, least=0):
        left = int((x - x0) * options.scale)
        right = max(int((x + w - x0) * options.scale), left + least)
        top = int((y1 - y - h) * options.scale)
        bottom = max(int((y1 - y) * options.scale), top + least)
        for row in range(max(top, 0), min(bottom, height)):
            start = row * width + max(left, 0)
            stop = row * width + min(right, width)
            if stop > start:
                pixels[start * 3:stop * 3] = bytes(colour) * (stop - start)

    for name, master, x, y, w, h in instances:
        if master == options.bank:
            fill(x, y, w, h, BANK)
        elif not name.startswith(options.prefix):
            fill(x, y, w, h, CELL)
    for _, _, x, y, w, h in marked:
        fill(x, y, w, h, MARKED, least=3)
    write_png(options.out, width, height, pixels)
    in_spine = sum(1 for item in marked if y0 <= item[3] <= y1)
    print(f"eco picture: {len(marked)} cells named {options.prefix}*, {in_spine} in the spine "
          f"({lower:.2f} to {upper:.2f} um), {options.out}")


main()

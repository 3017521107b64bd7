#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_check import CheckError, Parser  # noqa: E402

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# READERS
# Each returns the design name and a count of instances by master.
def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise CheckError(f"{path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if design is None or section is None:
        raise CheckError(f"{path}: no DESIGN line or no complete COMPONENTS section")
    masters = {}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if match is None:
            raise CheckError(f"{path}: unparsed component: {entry[:80]}")
        masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)}, the section holds {len(entries)}")
    return design.group(1), masters


def read_verilog(path):
    modules = Parser(path).modules()
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    masters = {}
    for cell, _, _ in module.instances:
        masters[cell] = masters.get(cell, 0) + 1
    return module.name, masters


def read_layout(path):
    if path.endswith((".def", ".def.gz")):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise CheckError(f"{path}: give a DEF or a Verilog netlist (a layout database is not read here)")


# SHARES
def tally(masters, designs):
    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0}
    others = {}
    for master, number in masters.items():
        match = VT.search(master)
        if master in designs:
            for key, value in designs[master].items():
                counts[key] += value * number
        elif match is None:
            others[master] = others.get(master, 0) + number
        elif PHYSICAL.match(master):
            counts["physical"] += number
        else:
            counts[match.group(1)] += number
    return counts, others


def judge(scope, counts, limit):
    cells = counts["SL"] + counts["L"] + counts["R"]
    if cells == 0:
        print(f"error: {scope}: no standard cell")
        return 1
    print(f"{scope}: {cells} standard cells, {counts['physical']} tap and filler cells left out")
    for key in ("SL", "L", "R"):
        print(f"  {NAMES[key]:5} {counts[key]:8} {100.0 * counts[key] / cells:6.2f}%")
    if 100.0 * counts["SL"] / cells > limit:
        print(f"  SLVT share above {limit:g}%")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="most SLVT cells allowed, in percent")
    parser.add_argument("layouts", nargs="+", help="DEF or netlist of each level, blocks first")
    arguments = parser.parse_args()

    failures = 0
    designs = {}
    for path in arguments.layouts:
        try:
            name, masters = read_layout(path)
        except CheckError as error:
            print(f"error: {error}")
            failures += 1
            continue
        own, others = tally(masters, {})
        failures += judge(f"{name} ({path})", own, arguments.limit)
        blocks = {master: number for master, number in masters.items() if master in designs}
        for master, number in sorted(others.items()):
            if master not in blocks:
                print(f"  not a standard cell: {master} x{number}")
        combined, _ = tally(masters, designs)
        if blocks:
            scope = ", ".join(f"{number} x {master}" for master, number in sorted(blocks.items()))
            failures += judge(f"{name} with {scope}", combined, arguments.limit)
        designs[name] = combined

    print(f"SLVT CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import json
import subprocess
import sys
import tomllib
from pathlib import Path

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
MEMORY_READS = {"$memrd", "$memrd_v2"}
CONSTANTS = {"0", "1", "x", "z"}

# The kit's clock gate and the SRAM model are not in the RTL list, so they enter as empty boxes.
STUBS = """\
(* blackbox *)
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
"""


class CheckError(Exception):
    pass


# INPUTS
def read_inputs(args):
    try:
        design = json.loads(Path(args.design).read_text())
        common = tomllib.loads(Path(args.crossings).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(str(error))
    patterns, resets = [], []
    for crossing in common.get("crossing", []):
        if crossing.get("scheme") in ("synchroniser", "qualified"):
            patterns += crossing.get("from", [])
        elif crossing.get("scheme") == "reset":
            resets += [name for name in crossing.get("from", []) if name not in resets]
    if not patterns or not resets:
        raise CheckError(f"{args.crossings}: no crossing registers or no reset pins")
    files = [str(Path(args.root) / name) for name in design["files"]]
    return design["top"], files, patterns, resets


# ELABORATION
def elaborate(top, files, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "stubs.sv").write_text(STUBS)
    netlist = out / "netlist.json"
    netlist.unlink(missing_ok=True)
    commands = [
        f"read_slang -j 1 --ignore-assertions --top {top} {out / 'stubs.sv'} {' '.join(files)}",
        "proc",
        "flatten",
        f"write_json {netlist}",
    ]
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", "; ".join(commands)],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys: {error}")
    if run.returncode != 0 or not netlist.exists():
        log = out / "yosys.log"
        lines = (log.read_text(errors="replace") if log.exists() else run.stderr).splitlines()
        errors = [line.strip() for line in lines if "error" in line.lower()]
        raise CheckError(f"yosys failed, see {log}: " + " | ".join(errors[:2]))
    try:
        data = json.loads(netlist.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{netlist}: {error}")

    # The flat netlist takes some 70 MB and is rebuilt in seconds, so it is not kept.
    netlist.unlink()
    return data


# NETLIST
class Netlist:
    def __init__(self, data, top):
        boxes = {name for name, module in data["modules"].items()
                 if int(module.get("attributes", {}).get("blackbox", "0"), 2)}
        module = data["modules"][top]
        self.cells = module["cells"]
        self.boxes = boxes
        self.driver = {}
        self.ports = set()
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.ports.add(name)
                for bit in port["bits"]:
                    self.driver[bit] = ("input", name)
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = ("multiple", name) if bit in self.driver else ("cell", name)
        self.names = {}
        self.bits = {}
        for name, net in module["netnames"].items():
            self.bits[name] = net["bits"]
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                self.names.setdefault(bit, []).append(name)

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        if cell_type in SYNC_FLOPS:
            return "flop"
        if cell_type in ASYNC_FLOPS:
            return "async"
        if cell_type in self.boxes:
            return "box"
        if cell_type in MEMORY_READS:
            return "memory"
        if cell_type.startswith("$") and not cell_type.startswith(("$_", "$mem")):
            return "logic"
        return "unknown"

    def name_of(self, bit, cell):
        names = self.names.get(bit, [])
        if not names:
            return cell
        own = [name for name in names if name in cell]
        return min(own or names, key=len)

    def inputs(self, cell, skip=()):
        found = []
        for port, direction in self.cells[cell]["port_directions"].items():
            if direction == "input" and port not in skip:
                found += [(port, bit) for bit in self.cells[cell]["connections"][port]]
        return found

    # Walks back from the given pins through logic and returns the start points, each as
    # (label, kind, cell type).
    def cone(self, pins):
        starts = set()
        seen = set()
        queue = [bit for _, bit in pins]
        while queue:
            bit = queue.pop()
            if bit in CONSTANTS or bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "multiple":
                label = self.names.get(bit, [str(bit)])[0]
                starts.add((label, "undriven" if source is None else "multiply driven", ""))
            elif source[0] == "input":
                starts.add((source[1], "input", ""))
            elif self.kind(source[1]) == "logic":
                queue += [pin for _, pin in self.inputs(source[1])]
            elif self.kind(source[1]) == "memory":
                # An unclocked read port passes its address through, and a read port's ARST
                # clears its output at once, so both are followed past the memory.
                cell = self.cells[source[1]]
                starts.add((cell["parameters"]["MEMID"].lstrip("\\"), "memory", cell["type"]))
                queue += [pin for port, pin in self.inputs(source[1]) if port in ("ADDR", "ARST")]
            else:
                cell = source[1]
                starts.add((self.name_of(bit, cell), self.kind(cell), self.cells[cell]["type"]))
        return starts


# CHECK
def check(netlist, patterns, resets):
    registers = {}
    for pattern in patterns:
        matched = 0
        for name in sorted(fnmatch.filter(netlist.bits, pattern)):
            for bit in netlist.bits[name]:
                source = netlist.driver.get(bit)
                if source and source[0] == "cell" and netlist.kind(source[1]) in ("flop", "async"):
                    registers.setdefault(name, set()).add(source[1])
                    matched += 1
        if not matched:
            raise CheckError(f"pattern {pattern} matches no register")

    failures = []
    starts_seen = set()
    clocks = {}
    report = []
    for register, cells in sorted(registers.items()):
        clock_pins, data_pins = [], []
        for cell in cells:
            clock_pins += [pin for pin in netlist.inputs(cell) if pin[0] == "CLK"]
            data_pins += netlist.inputs(cell, skip=("CLK",))
        clock = ", ".join(sorted(start[0] for start in netlist.cone(clock_pins))) or "no clock"
        clocks[clock] = clocks.get(clock, 0) + 1
        starts = netlist.cone(data_pins)
        starts_seen |= starts
        report.append(f"{register} ({clock}): " + ", ".join(sorted(start[0] for start in starts)))
        for label, kind, cell_type in sorted(starts):
            if kind == "async":
                failures.append(f"{register} ({clock}) starts at {label}, a {cell_type} with an "
                                "asynchronous reset or load")
            elif kind == "input" and label in resets:
                failures.append(f"{register} ({clock}) starts at the reset pin {label}")
            elif kind not in ("flop", "memory", "input"):
                what = f"the output of a {cell_type}" if cell_type else kind
                failures.append(f"{register} ({clock}) starts at {label}, {what}, which cannot be traced")
    summary = (f"{len(registers)} crossing registers (" +
               ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())) +
               f"), {len(starts_seen)} cone start points")
    return failures, summary, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="folder that holds the rtl/ to check")
    parser.add_argument("--design", default="designs/tlt_top.json")
    parser.add_argument("--crossings", default="signoff/tlt_top_common.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        top, files, patterns, resets = read_inputs(args)
        netlist = Netlist(elaborate(top, files, out), top)
        if not any(netlist.kind(cell) in ("flop", "async") for cell in netlist.cells):
            raise CheckError(f"{top} elaborates to no flops")
        missing = [name for name in resets if name not in netlist.ports]
        if missing:
            raise CheckError(f"{top} has no reset input {', '.join(missing)}")
        failures, summary, report = check(netlist, patterns, resets)
    except CheckError as error:
        print(f"reset paths: FAIL, {error}")
        return 1
    except KeyError as error:
        print(f"reset paths: FAIL, no field {error} in the design or the netlist")
        return 1

    (out / "report.txt").write_text("\n".join(report + [summary]) + "\n")
    for failure in failures:
        print(f"reset paths: FAIL {failure}")
    if failures:
        paths = "path" if len(failures) == 1 else "paths"
        print(f"reset paths: FAIL, {summary}, {len(failures)} {paths} asynchronous or untraced")
        return 1
    print(f"reset paths: {summary}, none asynchronous")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$mux"}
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
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.ports.add(name)
                for bit in port["bits"]:
                    self.driver[bit] = ("input", name)
            elif port["direction"] == "output":
                self.outputs[name] = port["bits"]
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

    def bit_name(self, bit, cell):
        name = self.name_of(bit, cell)
        if name in self.bits and len(self.bits[name]) > 1:
            return f"{name}[{self.bits[name].index(bit)}]"
        return name

    # The pins behind one output bit of a cell. A pin as wide as that output gives its own bit, a
    # narrower one (a select, enable or reset) all of its bits.
    def bit_inputs(self, cell, bit, skip=()):
        directions = self.cells[cell]["port_directions"]
        connections = self.cells[cell]["connections"]
        output = next(bits for port, bits in connections.items()
                      if directions[port] == "output" and bit in bits)
        found = []
        for port, bits in connections.items():
            if directions[port] != "input" or port in skip:
                continue
            if len(bits) == len(output):
                found.append((port, bits[output.index(bit)]))
            else:
                found += [(port, pin) for pin in bits]
        return found

    # One step back from a bit: the start point that it gives, if any, as (label, kind, cell
    # type), and the bits behind it.
    def step(self, bit, bitwise=False):
        source = self.driver.get(bit)
        if source is None or source[0] == "multiple":
            label = self.names.get(bit, [str(bit)])[0]
            return (label, "undriven" if source is None else "multiply driven", ""), []
        if source[0] == "input":
            return (source[1], "input", ""), []
        cell = source[1]
        if self.kind(cell) == "logic":
            if bitwise and self.cells[cell]["type"] in BITWISE:
                return None, [pin for _, pin in self.bit_inputs(cell, bit)]
            return None, [pin for _, pin in self.inputs(cell)]
        if self.kind(cell) == "memory":
            # An unclocked read port passes its address through, and a read port's ARST
            # clears its output at once, so both are followed past the memory.
            memory = self.cells[cell]
            start = (memory["parameters"]["MEMID"].lstrip("\\"), "memory", memory["type"])
            return start, [pin for port, pin in self.inputs(cell) if port in ("ADDR", "ARST")]
        return (self.name_of(bit, cell), self.kind(cell), self.cells[cell]["type"]), []

    # Walks back from the given pins through logic and returns the start points.
    def cone(self, pins, bitwise=False):
        starts = set()
        seen = set()
        queue = [bit for _, bit in pins]
        while queue:
            bit = queue.pop()
            if bit in CONSTANTS or bit in seen:
                continue
            seen.add(bit)
            start, behind = self.step(bit, bitwise)
            if start:
                starts.add(start)
            queue += behind
        return starts

    # Walks back from an output port bit to the register bits that drive it, each as (cell, bit),
    # and returns them with the other start points and the constants met.
    def port_cone(self, bit):
        registers = {}
        starts = set()
        constants = set()
        seen = set()
        queue = [bit]
        while queue:
            bit = queue.pop()
            if bit in CONSTANTS:
                constants.add(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            start, behind = self.step(bit, bitwise=True)
            if start and start[1] in ("flop", "async"):
                registers[(self.driver[bit][1], bit)] = None
            elif start:
                starts.add(start)
            queue += behind
        return registers, starts, constants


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


# OUTPUT PORT GROUPS
# A requester takes each group's bits together, so at most one register bit of a group may see a
# reset synchronizer's output or a reset pin. A reset that falls near an edge could otherwise clear
# some bits of a word and leave others.
def read_groups(netlist, options):
    groups = []
    for option in options:
        group = [name.strip() for name in option.split(",") if name.strip()]
        if not group:
            raise CheckError("empty port group")
        for name in group:
            if name not in netlist.outputs:
                raise CheckError(f"port group {option}: {name} is not an output port")
        groups.append(group)
    grouped = [name for group in groups for name in group]
    twice = sorted({name for name in grouped if grouped.count(name) > 1})
    if twice:
        raise CheckError(f"output port {', '.join(twice)} stands in more than one port group")
    return groups + [[name] for name in netlist.outputs if name not in grouped]


def check_ports(netlist, groups, resets):
    failures = []
    report = []
    register_count = 0
    asynchronous_count = 0
    for group in groups:
        label = ", ".join(group)
        registers = {}
        asynchronous = {}
        untraced = set()

        # port bits back to their registers
        for port in group:
            bits = netlist.outputs[port]
            undriven = 0
            for index, bit in enumerate(bits):
                found, starts, constants = netlist.port_cone(bit)
                registers.update(found)

                # The front end ties an output that nothing drives to x.
                if not found and not starts and not constants & {"0", "1"}:
                    undriven += 1
                name = f"{port}[{index}]" if len(bits) > 1 else port
                for start in starts:
                    if start[1] == "input" and start[0] in resets:
                        asynchronous.setdefault(name, set()).add(start[0])
                    elif start[1] not in ("memory", "input"):
                        untraced.add(start)
            if undriven:
                failures.append(f"port {port} has {undriven} of {len(bits)} bits with no driver")

        # register bits back to their start points
        for cell, bit in registers:
            starts = netlist.cone(netlist.bit_inputs(cell, bit, skip=("CLK",)), bitwise=True)
            for start in starts:
                if start[1] == "async" or (start[1] == "input" and start[0] in resets):
                    asynchronous.setdefault(netlist.bit_name(bit, cell), set()).add(start[0])
                elif start[1] not in ("flop", "memory", "input"):
                    untraced.add(start)

        sources = ", ".join(sorted(set().union(*asynchronous.values())))
        report.append(f"port group {label}: {len(registers)} register bits, "
                      f"{len(asynchronous)} asynchronous" + (f" at {sources}" if sources else ""))
        register_count += len(registers)
        asynchronous_count += len(asynchronous)
        if len(asynchronous) > 1:
            names = list(asynchronous)
            examples = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
            failures.append(f"port group {label} has {len(names)} register bits starting at {sources} "
                            f"({examples})")
        for start_label, kind, cell_type in sorted(untraced):
            what = f"the output of a {cell_type}" if cell_type else kind
            failures.append(f"port group {label} starts at {start_label}, {what}, which cannot be traced")
    summary = (f"{len(groups)} output port groups on {register_count} register bits, "
               f"{asynchronous_count} of them asynchronous")
    return failures, summary, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="folder that holds the rtl/ to check")
    parser.add_argument("--design", default="designs/tlt_top.json")
    parser.add_argument("--crossings", default="signoff/tlt_top_common.toml")
    parser.add_argument("--port-group", action="append", default=[],
                        help="output ports, joined by commas, that a requester takes together")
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
        groups = read_groups(netlist, args.port_group)
        port_failures, port_summary, port_report = check_ports(netlist, groups, resets)
    except CheckError as error:
        print(f"reset paths: FAIL, {error}")
        return 1
    except KeyError as error:
        print(f"reset paths: FAIL, no field {error} in the design or the netlist")
        return 1

    (out / "report.txt").write_text("\n".join(report + [summary] + port_report + [port_summary]) + "\n")
    for failure in failures + port_failures:
        print(f"reset paths: FAIL {failure}")
    if failures or port_failures:
        paths = "path" if len(failures) == 1 else "paths"
        print(f"reset paths: FAIL, {summary}, {len(failures)} {paths} asynchronous or untraced; "
              f"{port_summary}, {len(port_failures)} failing")
        return 1
    print(f"reset paths: {summary}, none asynchronous; {port_summary}, at most one a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())

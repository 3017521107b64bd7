#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

MAX_CHAIN_LENGTH = 1000
PAYLOAD = 128
WINDOW = 64
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that the layout tool writes: port and wire declarations, assigns and
# instances with named connections. Any other statement stops the check.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    tokens = []
    in_comment = False
    for number, line in enumerate(text.split("\n"), 1):
        if in_comment:
            end = line.find("*/")
            if end < 0:
                continue
            line = line[end + 2:]
            in_comment = False
        line = re.sub(r"/\*.*?\*/", " ", line)
        if "/*" in line:
            line = line[:line.index("/*")]
            in_comment = True
        line = re.sub(r"(^|\s)//.*$", "", line)
        for token in TOKEN.findall(line):
            tokens.append((token, number))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if kind != "wire":
                module.direction[name] = kind
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell}")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            items = [self.expression()]
            while self.peek() == ",":
                self.take()
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if token is not None and re.match(r"\d+'", token):
            self.take()
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base != "b":
                if not re.fullmatch(r"[0-9a-f]+", digits):
                    self.fail(f"constant {token} is not binary and not known")
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            return ("const", digits.rjust(int(width), "0")[-int(width):])
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return ("part", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("id", name)


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def bits(module, expression):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        result = []
        for item in expression[1]:
            result.extend(bits(module, item))
        return result
    if kind == "const":
        return ["const" + bit for bit in expression[1]]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "part":
        return [f"{expression[1]}[{index}]" for index in span(expression[2], expression[3])]
    name = expression[1]
    if name in module.ranges:
        return [f"{name}[{index}]" for index in span(*module.ranges[name])]
    return [name]


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{index}]" for index in span(*module.ranges[port])]
    return [port]


# CELL LIBRARY
# Pin directions come from the kit's simulation models, which are also what the simulator reads.
def read_kit_models(kit):
    cells = {}
    folder = os.path.join(kit, "stdcell")
    for name in KIT_MODEL_FILES:
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cell models: {path}: {error.strerror}")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            if set(direction) != set(ports):
                raise CheckError(f"cell models: {match.group(1)} in {path}: ports and declarations differ")
            cells[match.group(1)] = (ports, direction, path)
    if not cells:
        raise CheckError(f"cell models: no module in {folder}")
    return cells


def base_cell(master):
    match = VT_SUFFIX.match(master)
    return match.group(1) if match else None


def cell_role(master):
    base = base_cell(master)
    if base is None:
        return None
    if base.startswith("SDF"):
        return "scan_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "logic"


# CONNECTIVITY
class Design:
    def __init__(self, module, blocks, kit_cells):
        self.module = module
        self.parent = {}
        self.driver = {}
        self.pins = {}
        self.master = {}
        for left, right in module.assigns:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.union(target, source)
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.set_driver(bit, ("port", bit, None))
        for cell, name, pins in module.instances:
            self.master[name] = cell
            connected = {}
            if cell in blocks:
                block = blocks[cell].module
                directions = block.direction
                for pin, expression in pins.items():
                    if pin not in directions:
                        raise CheckError(f"{name}: {cell} has no pin {pin}")
                    pin_bits = port_bits(block, pin)
                    net_bits = bits(module, expression)
                    if net_bits and len(net_bits) != len(pin_bits):
                        raise CheckError(f"{name}.{pin}: {len(net_bits)} bits on a pin of {len(pin_bits)}")
                    for pin_bit, net in zip(pin_bits, net_bits):
                        connected[pin_bit] = net
                        if directions[pin] == "output":
                            self.set_driver(net, ("block", name, pin_bit))
            else:
                model = kit_cell(kit_cells, cell)
                if model is None and base_cell(cell) is not None:
                    raise CheckError(f"{name}: no model of {cell} in the kit")
                if model is None:
                    continue
                directions = model[1]
                for pin, expression in pins.items():
                    if pin not in directions:
                        raise CheckError(f"{name}: {cell} has no pin {pin}")
                    net_bits = bits(module, expression)
                    if len(net_bits) > 1:
                        raise CheckError(f"{name}.{pin}: {len(net_bits)} bits on a one-bit pin")
                    for net in net_bits:
                        connected[pin] = net
                        if directions[pin] == "output":
                            self.set_driver(net, ("cell", name, pin))
            self.pins[name] = connected

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def set_driver(self, net, driver):
        root = self.find(net)
        if root in self.driver and self.driver[root] != driver:
            raise CheckError(f"{self.module.name}: net {net} has two drivers")
        self.driver[root] = driver

    def driver_of(self, net):
        if net is None:
            return None
        root = self.find(net)
        if root.startswith("const"):
            return ("const", root, None)
        return self.driver.get(root)

    def source_port(self, instance, pin, through_gates):
        net = self.pins.get(instance, {}).get(pin)
        inversions = 0
        for _ in range(256):
            driver = self.driver_of(net)
            if driver is None:
                return None, inversions
            kind, name, _ = driver
            if kind == "port":
                return name, inversions
            if kind != "cell":
                return None, inversions
            role = cell_role(self.master[name])
            if role == "buffer":
                net = self.pins[name].get("A")
            elif role == "inverter":
                inversions += 1
                net = self.pins[name].get("A")
            elif role == "clock_gate" and through_gates:
                net = self.pins[name].get("CLK")
            else:
                return None, inversions
        return None, inversions


def clock_name(source, falling):
    if source is None:
        return None
    return "~" + source if falling else source


def kit_cell(kit_cells, master):
    base = base_cell(master)
    if base is None:
        return None
    return kit_cells.get(base + "_ASAP7_75t_R")


# CHAIN LIST
HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")


def read_chain_list(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            index = int(match.group(1))
            if int(match.group(4)) != index or int(match.group(5)) != index:
                raise CheckError(f"{path}:{number}: chain {index} names other scan ports")
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            current = {"domain": match.group(2), "count": int(match.group(3)), "members": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["members"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# STRUCTURE
# Each chain is traced from its scan output back to its scan input through flops (SI to QN),
# buffers, inverters and the chains of hardened blocks.
class Level:
    def __init__(self, name, netlist, chain_list, kit_cells, blocks):
        modules = Parser(netlist).modules()
        if name not in modules:
            raise CheckError(f"{netlist}: no module {name}")
        self.name = name
        self.netlist = netlist
        self.module = modules[name]
        self.blocks = blocks
        self.design = Design(self.module, blocks, kit_cells)
        self.chains = read_chain_list(chain_list)
        self.results = {}

    def scan_ports(self):
        outputs = port_bits(self.module, "scan_out")
        return sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in outputs)

    def check(self, report):
        design = self.design
        failures = []
        flops = {name for name, master in design.master.items() if cell_role(master) == "scan_flop"}
        listed = {}
        for index, chain in self.chains.items():
            if chain["count"] != len(chain["members"]):
                failures.append(f"chain {index}: header counts {chain['count']} flops, list holds {len(chain['members'])}")
            if len(chain["members"]) > MAX_CHAIN_LENGTH:
                failures.append(f"chain {index}: {len(chain['members'])} flops, more than {MAX_CHAIN_LENGTH}")
            for member in chain["members"]:
                if member in listed:
                    failures.append(f"{member}: in chains {listed[member]} and {index}")
                listed[member] = index
                if member not in flops:
                    failures.append(f"chain {index}: {member} is no scan flop of the netlist")
        for name in sorted(flops - set(listed))[:20]:
            failures.append(f"{name}: scan flop in no chain")

        # scan enable and clock domain of every scan flop
        domain_of = {}
        for name in sorted(flops):
            source, inversions = design.source_port(name, "SE", False)
            if source != "scan_en" or inversions % 2:
                failures.append(f"{name}: SE is not driven from scan_en")
            source, inversions = design.source_port(name, "CLK", True)
            falling = (inversions + base_cell(design.master[name]).startswith("SDFL")) % 2
            domain_of[name] = clock_name(source, falling)
        for block_instance, (cell, _) in self.block_instances().items():
            for domain in self.blocks[cell].clock_domains():
                falling = domain.startswith("~")
                source, inversions = design.source_port(block_instance, domain.lstrip("~"), True)
                domain_of[(block_instance, domain)] = clock_name(source, (falling + inversions) % 2)
            source, inversions = design.source_port(block_instance, "scan_en", False)
            if source != "scan_en" or inversions % 2:
                failures.append(f"{block_instance}: scan_en pin is not driven from scan_en")

        for index in self.scan_ports():
            result = self.trace(index, domain_of)
            self.results[index] = result
            failures.extend(result["failures"])
            listing = self.chains.get(index)
            if listing is not None:
                own = [step[1] for step in result["path"] if step[0] == "flop"]
                if own != listing["members"]:
                    failures.append(f"chain {index}: netlist order differs from the list")
                    result["failures"].append("order")
                if len(result["domains"]) == 1 and listing["domain"] not in result["domains"]:
                    failures.append(f"chain {index}: listed on {listing['domain']}, clocked by {result['domains'][0]}")
                    result["failures"].append("domain")
            elif any(step[0] == "flop" for step in result["path"]):
                failures.append(f"chain {index}: holds flops of this level but is not in the list")
        for index in self.chains:
            if index not in self.results:
                failures.append(f"chain {index}: listed, but the netlist has no scan_out[{index}]")
        for line in failures:
            report(f"structure: FAIL {line}")
        return failures

    def block_instances(self):
        return {name: (cell, pins) for cell, name, pins in self.module.instances if cell in self.blocks}

    def trace(self, index, domain_of):
        design = self.design
        result = {"path": [], "length": 0, "inversions": 0, "domains": [], "failures": []}
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            root = design.find(net)
            if root in seen:
                result["failures"].append(f"chain {index}: the scan path loops")
                break
            seen.add(root)
            driver = design.driver_of(net)
            if driver is None:
                result["failures"].append(f"chain {index}: net {net} has no driver")
                break
            kind, name, pin = driver
            if kind == "const":
                result["failures"].append(f"chain {index}: scan path tied to a constant")
                break
            if kind == "port":
                if name != f"scan_in[{index}]":
                    result["failures"].append(f"chain {index}: starts at {name}")
                break
            if kind == "block":
                cell = design.master[name]
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                block = self.blocks[cell]
                chain = int(match.group(1)) if match else -1
                if chain not in block.results:
                    result["failures"].append(f"chain {index}: passes through {name}.{pin}")
                    break
                expected = f"u_bank_{index // len(block.results)}"
                if name != expected or chain != index % len(block.results):
                    result["failures"].append(f"chain {index}: reaches {name} chain {chain}, expected {expected} chain {index % len(block.results)}")
                inner = block.results[chain]
                result["path"].append(("block", name, chain))
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                for domain in inner["domains"]:
                    result["domains"].append(domain_of.get((name, domain)))
                if inner["failures"]:
                    result["failures"].append(f"chain {index}: {name} chain {chain} is broken")
                net = design.pins[name].get(f"scan_in[{chain}]")
                continue
            role = cell_role(design.master[name])
            if role == "scan_flop" and pin == "QN":
                result["path"].append(("flop", name))
                result["length"] += 1
                result["inversions"] += 1
                result["domains"].append(domain_of.get(name))
                net = design.pins[name].get("SI")
            elif role in ("buffer", "inverter"):
                result["inversions"] += role == "inverter"
                net = design.pins[name].get("A")
            else:
                result["failures"].append(f"chain {index}: passes through {design.master[name]} {name}")
                break
            if net is None:
                result["failures"].append(f"chain {index}: {name} has an open input on the scan path")
                break
        result["path"].reverse()
        result["domains"] = sorted(set(result["domains"]), key=str)
        if len(result["domains"]) != 1 or result["domains"][0] is None:
            result["failures"].append(f"chain {index}: clocked by {', '.join(map(str, result['domains'])) or 'nothing'}")
        if result["length"] > MAX_CHAIN_LENGTH:
            result["failures"].append(f"chain {index}: {result['length']} flops, more than {MAX_CHAIN_LENGTH}")
        return result

    def clock_domains(self):
        domains = set()
        for result in self.results.values():
            domains.update(domain for domain in result["domains"] if domain)
        return sorted(domains)

    # Length from the chain list, and the output's polarity from that length and the inverters
    # that the trace found.
    def expected(self, index):
        result = self.results[index]
        listing = self.chains.get(index)
        if listing is not None:
            length = listing["count"]
        else:
            length = 0
            for step in result["path"]:
                if step[0] == "block":
                    inner = self.blocks[self.design.master[step[1]]].chains.get(step[2])
                    length += inner["count"] if inner else 0
        inverters = result["inversions"] - result["length"]
        return length, (length + inverters) % 2


# SIMULATION
# The kit models its cells in RVT only, so each LVT and SLVT cell gets a wrapper around its RVT twin.
def write_wrappers(path, masters, kit_cells):
    lines = []
    for master in sorted(masters):
        base = base_cell(master)
        reference = f"{base}_ASAP7_75t_R" if base else None
        if reference not in kit_cells:
            raise CheckError(f"no simulation model for {master}")
        if master == reference:
            continue
        ports = kit_cells[reference][0]
        directions = kit_cells[reference][1]
        if ports:
            lines.append(f"module {master} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions[port]} {port};")
            lines.append(f"  {reference} u_cell ({', '.join(ports)});")
        else:
            lines.append(f"module {master};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The last WINDOW bits seen at a scan output are found in the pattern sent, which gives the chain's
# length and polarity. In four states the output must also stay X until exactly that many shifts
# have filled the chain.
def judge(observed, pattern, chains, expected, report):
    failures = []
    shifts = len(pattern)
    for index in sorted(expected):
        position = chains - 1 - index
        sent = "".join(row[position] for row in pattern)
        inverted = sent.translate(str.maketrans("01", "10"))
        seen = "".join(row[position] for row in observed)
        length, polarity = expected[index]
        known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        tail = seen[shifts - WINDOW:]
        measured = None
        for candidate_polarity, reference in ((0, sent), (1, inverted)):
            if re.fullmatch(r"[01]+", tail):
                start = reference.find(tail)
                if start >= 0:
                    delay = shifts - WINDOW + 1 - start
                    body = seen[delay - 1:]
                    if body == reference[:len(body)]:
                        measured = (delay, candidate_polarity)
                        break
        if measured is None:
            line = f"chain {index}: the pattern does not arrive at scan_out[{index}] within {shifts} shifts"
        elif measured != (length, polarity):
            line = (f"chain {index}: {measured[0]} shifts {'inverted' if measured[1] else 'true'}, "
                    f"expected {length} {'inverted' if polarity else 'true'}")
        elif known != length - 1:
            line = f"chain {index}: scan_out[{index}] known after {known + 1} shifts, chain holds {length}"
        else:
            report(f"shift: chain {index}: {length} flops, {'inverted' if polarity else 'true'}, pattern intact")
            continue
        failures.append(line)
        report(f"shift: FAIL {line}")
    return failures


def read_observed(path, chains, shifts):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"simulation wrote no result: {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        if line == "end":
            break
        if not re.fullmatch(r"[01xXzZ]{%d}" % chains, line):
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
        rows.append(line.lower().replace("z", "x"))
    else:
        raise CheckError(f"{path}: no end line; the simulation stopped early")
    if len(rows) != shifts:
        raise CheckError(f"{path}: {len(rows)} shifts recorded, {shifts} sent")
    return rows


def simulate(level, kit, kit_cells, out, simulator, testbench, seed, report):
    masters = set()
    macros = set()
    netlists = []
    for block in level.blocks.values():
        netlists.append(block.netlist)
        masters.update(block.design.master.values())
    netlists.append(level.netlist)
    masters.update(level.design.master.values())
    for master in list(masters):
        if master in level.blocks:
            masters.discard(master)
        elif base_cell(master) is None:
            macros.add(master)
            masters.discard(master)
    wrappers = os.path.join(out, "cells_vt.v")
    write_wrappers(wrappers, masters, kit_cells)
    files = [os.path.join(kit, "stdcell", name) for name in KIT_MODEL_FILES] + [wrappers]
    for macro in sorted(macros):
        path = os.path.join(kit, f"{macro}.v")
        if not os.path.isfile(path):
            raise CheckError(f"no simulation model for macro {macro} in {kit}")
        files.append(path)

    chains = len(level.results)
    expected = {index: level.expected(index) for index in level.results}
    shifts = max(length for length, _ in expected.values()) + PAYLOAD
    generator = random.Random(seed)
    pattern = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(shifts)]
    pattern_file = os.path.join(out, "pattern.txt")
    observed_file = os.path.join(out, "observed.txt")
    with open(pattern_file, "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    if os.path.exists(observed_file):
        os.remove(observed_file)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        if level.name == "tlt_top":
            handle.write("+define+SCAN_TOP\n")
        handle.write(f"+define+SCAN_CHAINS={chains}\n+define+SCAN_SHIFTS={shifts}\n")
        handle.write("\n".join(os.path.abspath(path) for path in files + netlists + [testbench]) + "\n")

    started = time.time()
    command = shlex.split(simulator) + [out, file_list, "tlt_scan_tb", f"+pattern={pattern_file}", f"+observed={observed_file}"]
    status = subprocess.run(command).returncode
    report(f"shift: simulation of {shifts} shifts on {chains} chains took {time.time() - started:.0f} s, exit {status}")
    if status != 0:
        raise CheckError(f"simulation failed (exit {status}), see {out}")
    observed = read_observed(observed_file, chains, shifts)
    return judge(observed, pattern, chains, expected, report)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "NETLIST", "CHAINS"))
    parser.add_argument("--kit", required=True, help="folder of the kit's simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs the testbench")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "report.txt")
    report_file = open(report_path, "w")

    def report(line):
        print(line)
        report_file.write(line + "\n")

    started = time.time()
    failures = []
    try:
        # The layout flow may rewrite its outputs during the run, so the check reads copies.
        inputs = os.path.join(arguments.out, "inputs")
        os.makedirs(inputs, exist_ok=True)

        def snapshot(path, name):
            copy = os.path.join(inputs, name)
            try:
                shutil.copyfile(path, copy)
            except OSError as error:
                raise CheckError(f"{path}: {error.strerror}")
            return copy

        # The flow writes the chain list shortly before the netlist, so a newer list means the
        # two come from different runs.
        for cell, netlist, chain_list in [(arguments.level, arguments.netlist, arguments.chains)] + arguments.block:
            try:
                newer = os.path.getmtime(chain_list) > os.path.getmtime(netlist)
            except OSError as error:
                raise CheckError(f"{error.filename}: {error.strerror}")
            if newer:
                raise CheckError(f"{chain_list} is newer than {netlist}: the layout flow is rewriting {cell}")
        arguments.netlist = snapshot(arguments.netlist, f"{arguments.level}.v")
        arguments.chains = snapshot(arguments.chains, f"{arguments.level}.chains.txt")
        arguments.block = [(cell, snapshot(netlist, f"{cell}.v"), snapshot(chain_list, f"{cell}.chains.txt"))
                           for cell, netlist, chain_list in arguments.block]

        kit_cells = read_kit_models(arguments.kit)
        blocks = {}
        for cell, netlist, chain_list in arguments.block:
            block = Level(cell, netlist, chain_list, kit_cells, {})
            if block.check(lambda line: report(f"{cell} {line}")):
                failures.append(f"block {cell} has structural faults")
            blocks[cell] = block
        level = Level(arguments.level, arguments.netlist, arguments.chains, kit_cells, blocks)
        failures.extend(level.check(report))
        for index, result in sorted(level.results.items()):
            length, polarity = level.expected(index)
            report(f"structure: chain {index}: {result['length']} flops traced, {length} listed, "
                   f"{'/'.join(map(str, result['domains']))}, output {'inverted' if polarity else 'true'}")
        failures.extend(simulate(level, arguments.kit, kit_cells, arguments.out, arguments.simulator,
                                 arguments.testbench, arguments.seed, report))
    except CheckError as error:
        failures.append(str(error))
        report(f"error: {error}")
    except Exception as error:
        failures.append(repr(error))
        report(traceback.format_exc().rstrip())
        report(f"error: the check crashed: {error!r}")
    report(f"scan check {arguments.level}: {len(failures)} faults, {time.time() - started:.0f} s")
    report(f"SCAN CHECK {'FAIL' if failures else 'PASS'}")
    report_file.close()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

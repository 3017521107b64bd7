#!/usr/bin/env python3
"""Removes output ports from the top module of a flat netlist, keeping their drivers as wires."""
import re
import sys

if len(sys.argv) < 5 or sys.argv[3] != "--":
    sys.exit("usage: strip_ports.py NETLIST.v OUT.v -- PORT...")
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[4:]
text = open(source).read()

head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"strip_ports: no module header in {source}")
names = [name.strip() for name in head.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"strip_ports: {source} has no port {port}")
kept = [name for name in names if name not in ports]
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port} in {source}")

open(target, "w").write(text)

#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit(f"remove_ports: {source} must hold exactly one module")
header = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"remove_ports: no module header in {source}")

names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"remove_ports: {source} has no port {port}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# The port's nets stay, as wires, so that the cells that drive them still connect
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: {port} is not declared once as an output in {source}")

with open(target, "w") as output:
    output.write(text)

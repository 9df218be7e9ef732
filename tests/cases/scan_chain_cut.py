#!/usr/bin/env python3
"""A copy of a netlist with the scan input of one flop left open, for the scan shift check."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_chain_cut.py NETLIST OUTPUT")
source, output = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# The flop halfway down the file's list of scan flops
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"scan_chain_cut: no scan flops in {source}")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SI\([^)]*\)", ".SI()", flop.group(2))
if count != 1:
    sys.exit(f"scan_chain_cut: {flop.group(1)} has {count} SI pins")

with open(output, "w") as netlist:
    netlist.write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"scan_chain_cut: SI of {flop.group(1)} left open in {output}")

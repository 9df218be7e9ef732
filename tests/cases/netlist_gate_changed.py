#!/usr/bin/env python3
# A bad input for the equivalence check: a copy of a flat netlist in which one AND2
# on the SRAM write data path is made an OR2. The check must reject it.
#
# The gate is taken from logic that reaches a macro pin and no register. Behind a
# register the checker finds no pairing of the registers and ends with no answer,
# while a fault at a macro pin is a plain difference with a trace.
import re
import sys
from collections import deque

if len(sys.argv) != 4:
    sys.exit("usage: netlist_gate_changed.py NETLIST OUTPUT MACRO_PIN")
source, target, macro_pin = sys.argv[1:]
text = open(source).read()

# Cells and the nets on their pins
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
cells = {}
readers = {}
for match in cell_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2), match.group(3)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (master, pins, match)
    for pin, net in pins.items():
        if pin in ("Y", "QN", "CON", "SN"):
            continue
        for bit in re.split(r"[{},\s]+", net):
            if bit:
                readers.setdefault(bit, []).append((name, pin))


def is_macro(master):
    return master.startswith("fake")


def is_register(master, pins):
    return "D" in pins or master.startswith("ICG")


# Macro pins and registers that a gate's output reaches through logic
def fanout(name):
    macro_pins = set()
    registers = set()
    queue = deque([cells[name][1]["Y"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for reader, pin in readers.get(net, []):
            master, pins, _ = cells[reader]
            if is_macro(master):
                macro_pins.add(pin)
            elif is_register(master, pins):
                registers.add(reader)
            elif "Y" in pins:
                queue.append(pins["Y"])
    return macro_pins, registers


chosen = None
for name, (master, pins, _) in cells.items():
    if master.startswith("AND2x"):
        macro_pins, registers = fanout(name)
        if macro_pin in macro_pins and not registers:
            chosen = name
            break
if chosen is None:
    sys.exit(f"netlist_gate_changed: no AND2 reaches {macro_pin} of a macro without a register")

master, _, match = cells[chosen]
changed = master.replace("AND2x", "OR2x", 1)
text = text[:match.start(1)] + changed + text[match.end(1):]
with open(target, "w") as output:
    output.write(text)
print(f"netlist_gate_changed: {chosen} before the macro pins {macro_pin} is now {changed} (was {master})")

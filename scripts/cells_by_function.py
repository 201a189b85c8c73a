#!/usr/bin/env python3
# =============================================================================
# cells_by_function.py  Cells of a unit by the registers they feed
# =============================================================================
"""Usage: cells_by_function.py NETLIST UNIT [UNIT ...]

Every register of a unit belongs to the array named by its instance path
with the bit and entry indices removed. Every combinational cell of the unit
is shared out, in equal parts, among the register arrays, clock gate enables
and outputs of the unit that its output reaches without passing a register.
Arithmetic cells (full adders, majority and exclusive-or gates) are counted
apart from the rest.
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")

netlist, units = sys.argv[1], sys.argv[2:]

cells = {}
drivers = {}
loads = defaultdict(list)
name = None
cell_type = None
pins = []
for line in open(netlist):
    match = re.match(r"^\s+([A-Za-z0-9_]+)\s+(\\?\S+)\s*\($", line)
    if match:
        cell_type, name = match.group(1), match.group(2).lstrip("\\")
        pins = []
        continue
    if name is None:
        continue
    for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", line):
        for net in re.findall(r"\\?[^\s{},]+", nets):
            pins.append((pin, net.lstrip("\\")))
    if line.strip() == ");":
        cells[name] = (cell_type, pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
        name = None


def unit_of(instance):
    return instance.split(".")[0]


def array_of(instance):
    label = re.sub(r"\[\d+\]", "[]", instance)
    label = re.sub(r"\$_[A-Z0-9_]+_$", "", label)
    return label.split(".", 1)[1] if "." in label else label


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def is_gate(cell_type):
    return cell_type.startswith("ICG")


# Sinks: register data inputs, clock gate enables, and pins of other units
sinks = defaultdict(set)
for instance, (cell_type, pins) in cells.items():
    for pin, net in pins:
        if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
            continue
        if is_register(cell_type):
            sinks[net].add(("reg", unit_of(instance), array_of(instance)))
        elif is_gate(cell_type) and pin == "ENA":
            sinks[net].add(("gate", unit_of(instance), "clock gate enables"))

share = defaultdict(float)
arithmetic_share = defaultdict(float)
for instance, (cell_type, pins) in cells.items():
    unit = unit_of(instance)
    if unit not in units or is_register(cell_type) or is_gate(cell_type) or cell_type.startswith("fakeram"):
        continue
    reached = set()
    stack = [net for pin, net in pins if pin in OUTPUT_PINS]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink in sinks.get(net, ()):
            reached.add(sink[2] if sink[1] == unit else "to " + sink[1])
        for load, pin in loads.get(net, ()):
            load_type = cells[load][0]
            if is_register(load_type) or is_gate(load_type):
                continue
            if unit_of(load) != unit:
                reached.add("to " + unit_of(load))
                continue
            stack.extend(n for p, n in cells[load][1] if p in OUTPUT_PINS)
    if not reached:
        reached = {"no load"}
    for group in reached:
        share[(unit, group)] += 1.0 / len(reached)
        if ARITHMETIC.match(cell_type):
            arithmetic_share[(unit, group)] += 1.0 / len(reached)

registers = defaultdict(int)
gates = defaultdict(int)
for instance, (cell_type, pins) in cells.items():
    unit = unit_of(instance)
    if unit not in units:
        continue
    if is_register(cell_type):
        registers[(unit, array_of(instance))] += 1
    elif is_gate(cell_type):
        gates[unit] += 1

for unit in units:
    groups = sorted({g for u, g in list(share) + list(registers) if u == unit},
                    key=lambda g: -(share[(unit, g)] + registers[(unit, g)]))
    total = sum(share[(unit, g)] + registers[(unit, g)] for g in groups) + gates[unit]
    print(f"{unit}: {total:.0f} cells, {gates[unit]} clock gates")
    print(f"  {'array or sink':48s} {'registers':>9s} {'logic':>8s} {'arith':>7s}")
    for group in groups:
        print(f"  {group:48s} {registers[(unit, group)]:9d} {share[(unit, group)]:8.0f} "
              f"{arithmetic_share[(unit, group)]:7.0f}")
    print()

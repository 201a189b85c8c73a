#!/usr/bin/env python3
# =============================================================================
# fixability.py       What the metal fix of each planted fault needs
# =============================================================================
"""Usage: fixability.py FOLDER DEF FAULT [FAULT ...] --lef LEF [LEF ...]
                        --liberty LIB [LIB ...] [--source TREE] [--commit ID]

FOLDER holds good/ and one folder per fault, each with synth/irec.v,
synth/cells_by_unit.txt and synth/seconds.txt. DEF is the placed layout of
the good RTL. The report goes to standard output, the table to
FOLDER/fixability.csv and the lists of each fault to FOLDER/FAULT/compare.txt.
"""

import argparse
import csv
import gzip
import math
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

# Random patterns for the functional match. A net that holds one value over
# every pattern is never matched by value, because rare decodes look constant.
WIDTH = 8192
MASK = (1 << WIDTH) - 1

# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_liberty(paths):
    """Function of every combinational output pin, compiled for big integers."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and "IQ" not in match.group(1):
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions[(cell, pin)] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def function_of(cell_type):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
    match = re.match(r"(.+?)x(p?\d+)", base)
    return match.group(1) if match else base


CLASS_RULES = [
    (r"^(DFF|SDF)", "flop"),
    (r"^(DHL|DLL)", "latch"),
    (r"^ICG", "clock gate"),
    (r"^TIE", "tie"),
    (r"^fakeram", "SRAM"),
    (r"^INV", "inverter"),
    (r"^(BUF|HB)", "buffer"),
    (r"^(NAND|NOR|AND|OR)2$", "2-input gate"),
    (r"^(NAND|NOR|AND|OR)\d$", "3+ input gate"),
    (r"^(AOI|OAI)21$", "AOI21/OAI21"),
    (r"^(AOI|OAI)", "other AOI/OAI"),
    (r"^AO22$", "AO22"),
    (r"^(AO|OA)", "other AO/OA"),
    (r"^(XOR|XNOR)", "XOR/XNOR"),
    (r"^(FA|HA|MAJ)", "adder"),
]
CLASSES = [name for _, name in CLASS_RULES] + ["other"]


def class_of(cell_type):
    function = function_of(cell_type)
    for pattern, name in CLASS_RULES:
        if re.match(pattern, function):
            return name
    return "other"


# Spare mix: two-input gates, inverters, AO22, XOR/XNOR, AOI21/OAI21, delay
# cells, buffers and SDFHx1. A wider cell is counted as one two-input cell for
# each distinct input beyond the first, a full adder as five.
MIX = {"NAND2", "NOR2", "AND2", "OR2", "INV", "AO22", "XOR2", "XNOR2", "AOI21", "OAI21", "BUF"}


def mix_cells(cell_type, inputs):
    function = function_of(cell_type)
    if function in MIX or function.startswith(("DFF", "SDF", "HB")):
        return 1
    if function == "FA":
        return 5
    if function in ("HA", "MAJ"):
        return 3
    return max(inputs - 1, 1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def array_of(name):
    return re.sub(r"\[\d+\]", "[]", register_key(name))


def unit_of(name):
    first = name.split(".")[0] if "." in name else "top"
    return re.sub(r"\[\d+\]", "", first)


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        self.cells = {}
        self.inputs = set()
        self.output_ports = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.rank = None
        name = cell_type = None
        pins = []
        for line in open(path):
            if name is None:
                match = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    ports = [match.group(5)]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        ports = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if match.group(1) == "input" else self.output_ports).update(ports)
                    continue
                match = re.match(r"^\s+([A-Za-z0-9_]+)\s+(\\?\S+)\s*\($", line)
                if match:
                    cell_type, name = match.group(1), match.group(2).lstrip("\\")
                    pins = []
                continue
            for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", line):
                bits = [net.lstrip("\\") for net in re.findall(r"\\?[^\s{},]+", nets)]
                for index, net in enumerate(reversed(bits)):
                    pins.append((pin if len(bits) == 1 else f"{pin}[{index}]", net))
            if line.strip() == ");":
                self.cells[name] = (cell_type, pins)
                for pin, net in pins:
                    if self.is_output(cell_type, pin):
                        self.drivers[net] = (name, pin)
                    elif pin not in ("CLK", "clk"):
                        self.loads[net].append((name, pin))
                name = None
        if not self.cells:
            raise SystemExit(f"fixability: no cells in {path}")

    def is_output(self, cell_type, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(cell_type, ())

    def kind(self, name):
        return class_of(self.cells[name][0])

    def registers(self):
        return {register_key(name): name for name in self.cells if self.kind(name) in ("flop", "latch")}

    def input_pins(self, name):
        cell_type, pins = self.cells[name]
        return [(pin, net) for pin, net in pins if not self.is_output(cell_type, pin) and pin not in ("CLK", "clk")]

    def output_pins(self, name):
        cell_type, pins = self.cells[name]
        return [(pin, net) for pin, net in pins if self.is_output(cell_type, pin)]

    def combinational(self, name):
        return self.kind(name) not in ("flop", "latch", "clock gate", "SRAM", "tie")

    def order(self):
        """Combinational cells, each after the cells that drive it."""
        pending, ready = {}, []
        for name in self.cells:
            if not self.combinational(name):
                continue
            count = sum(1 for _, net in self.input_pins(name)
                        if net in self.drivers and self.combinational(self.drivers[net][0]))
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for _, net in self.output_pins(name):
                for load, _ in self.loads.get(net, ()):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            raise SystemExit(f"fixability: {len(pending) - len(order)} cells of {self.path} sit on a loop")
        self.rank = {name: index for index, name in enumerate(order)}
        return order

    def through_buffers(self, net):
        """The net behind any chain of buffers that drives this one."""
        while net in self.drivers:
            name = self.drivers[net][0]
            if self.kind(name) != "buffer":
                break
            net = self.input_pins(name)[0][1]
        return net


# -----------------------------------------------------------------------------
# Functional values
# -----------------------------------------------------------------------------

# Registers, ports and macro outputs are free inputs known by name, so a net
# of either netlist that computes the same function of them gets the same
# value. A register's value is its state, so QN carries the complement.


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(WIDTH)


def evaluate(netlist, functions, name, value, mask=MASK):
    cell_type = netlist.cells[name][0]
    scope = {pin: value(net) for pin, net in netlist.input_pins(name)}
    scope["ZERO"], scope["ONE"] = 0, mask
    results = {}
    for pin, net in netlist.output_pins(name):
        if (cell_type, pin) not in functions:
            raise SystemExit(f"fixability: no function for {cell_type} pin {pin}")
        results[net] = eval(functions[(cell_type, pin)], {}, scope) & mask
    return results


def simulate(netlist, functions):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            result = leaf_value(("port", net) if net in netlist.inputs else ("open", net))
        else:
            name, pin = driver
            cell_type = netlist.cells[name][0]
            kind = class_of(cell_type)
            if kind in ("flop", "latch"):
                state = leaf_value(("register", register_key(name)))
                result = state ^ MASK if pin.endswith("N") else state
            elif kind == "tie":
                result = MASK if "HI" in cell_type else 0
            else:
                result = leaf_value((kind, name, pin))
        values[net] = result
        return result

    for name in netlist.order():
        values.update(evaluate(netlist, functions, name, value))
    for net in list(netlist.loads) + list(netlist.output_ports) + list(netlist.inputs):
        value(net)
    return values


def resimulate(netlist, functions, values, substitutions, mask=MASK):
    """Values that change when the given nets take the given values."""
    changed = dict(substitutions)
    cells = set()
    pending = list(substitutions)
    while pending:
        net = pending.pop()
        for load, _ in netlist.loads.get(net, ()):
            if load not in cells and netlist.combinational(load):
                cells.add(load)
                pending.extend(out for _, out in netlist.output_pins(load))
    for name in sorted(cells, key=netlist.rank.__getitem__):
        results = evaluate(netlist, functions, name, lambda net: changed.get(net, values.get(net, 0)), mask)
        for net, result in results.items():
            if net not in substitutions and result != values.get(net):
                changed[net] = result
    return changed


def canonical(value):
    return min(value, value ^ MASK)


def informative(value):
    return value not in (0, MASK)


# -----------------------------------------------------------------------------
# Rewires
# -----------------------------------------------------------------------------


def rectify(good_values, faulted, fault_values, functions, sinks, added, limit=16):
    """Faulted nets that, driven from a constant or from a net of their own
    fan-in (for a register that the fault adds, its data input), put right
    the most sink pins and break none. One net is taken at a time, best
    first. Candidates are screened on the first 256 patterns and the best
    few are checked on all of them. The count of sink pins that each change
    puts right is taken once all changes are made."""
    narrow_mask = (1 << 256) - 1
    good_functions = {canonical(value) for value in good_values.values() if informative(value)}
    by_net = defaultdict(list)
    for index, (_, fault_net) in enumerate(sinks):
        by_net[fault_net].append(index)
    values = dict(fault_values)
    changes = []

    # Scored by pattern bits of the sink pins, so that a bus can be put
    # right one net at a time
    def score(changed, base, mask):
        fixed = broken = 0
        for changed_net, after in changed.items():
            for index in by_net.get(changed_net, ()):
                good_value = good_values[sinks[index][0]] & mask
                before_error = base[changed_net] ^ good_value
                after_error = after ^ good_value
                fixed += (before_error & ~after_error).bit_count()
                broken += (after_error & ~before_error).bit_count()
        return fixed, broken

    for _ in range(limit):
        wrong = [index for index, (good_net, fault_net) in enumerate(sinks)
                 if values[fault_net] != good_values[good_net]]
        if not wrong:
            break

        # Faulted cone behind the wrong sinks
        cone, pending = set(), [sinks[index][1] for index in wrong]
        while pending:
            net = pending.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = faulted.drivers.get(net)
            if driver and faulted.combinational(driver[0]):
                pending.extend(input_net for _, input_net in faulted.input_pins(driver[0]))

        def foreign(net):
            return informative(values[net]) and canonical(values[net]) not in good_functions

        def fan_in(net, depth):
            driver = faulted.drivers.get(net)
            if depth == 0 or not driver:
                return []
            name = driver[0]
            if faulted.kind(name) in ("flop", "latch") and register_key(name) in added:
                inputs = [input_net for pin, input_net in faulted.input_pins(name) if pin == "D"]
            elif faulted.combinational(name):
                inputs = [input_net for _, input_net in faulted.input_pins(name)]
            else:
                return []
            return inputs + [deeper for input_net in inputs for deeper in fan_in(input_net, depth - 1)]

        # Candidates: added registers, and nets of a function that the good
        # netlist lacks where at least one input has a good function
        candidates = []
        for net in sorted(cone):
            driver = faulted.drivers.get(net)
            if driver is None or faulted.through_buffers(net) != net:
                continue
            name = driver[0]
            if faulted.kind(name) in ("flop", "latch"):
                if register_key(name) not in added:
                    continue
            elif not faulted.combinational(name) or not foreign(net) or all(
                    foreign(input_net) for _, input_net in faulted.input_pins(name)):
                continue
            targets = {0: "logic 0", MASK: "logic 1"}
            for source in fan_in(net, 2):
                if not foreign(source):
                    targets.setdefault(values[source], f"net {source}")
                    targets.setdefault(values[source] ^ MASK, f"net {source} through an inverter")
            candidates += [(net, label, target) for target, label in targets.items()]

        narrow = {net: value & narrow_mask for net, value in values.items()}
        screened = []
        for net, label, target in candidates:
            changed = resimulate(faulted, functions, narrow, {net: target & narrow_mask}, narrow_mask)
            fixed, broken = score(changed, narrow, narrow_mask)
            if fixed > 0 and broken == 0:
                screened.append((fixed, net, label, target))
        best = None
        for _, net, label, target in sorted(screened, key=lambda item: -item[0])[:5]:
            changed = resimulate(faulted, functions, values, {net: target})
            fixed, broken = score(changed, values, MASK)
            if broken == 0 and fixed > 0 and (best is None or fixed > best[0]):
                best = (fixed, net, label, changed)
        if best is None:
            break
        _, net, label, changed = best
        values.update(changed)
        changes.append((net, label))

    # Sink pins right at the end that each change reaches
    results = []
    for net, label in changes:
        reached = set(resimulate(faulted, functions, values, {net: values[net] ^ MASK}))
        fixed = sum(1 for index, (good_net, fault_net) in enumerate(sinks)
                    if fault_net in reached and values[fault_net] == good_values[good_net]
                    and fault_values[fault_net] != good_values[good_net])
        results.append((net, label, fixed))
    return results, values


# -----------------------------------------------------------------------------
# New logic
# -----------------------------------------------------------------------------


def counterparts(good, faulted):
    """Pairs of cells that hold the same place in both netlists: the drivers of
    the same register, macro or clock gate pin or output port, then their
    drivers pin by pin, while the functions agree. Buffers are looked through."""
    good_registers, fault_registers = good.registers(), faulted.registers()
    pairs = {}
    pending = []

    def pair(good_net, fault_net):
        good_driver = good.drivers.get(good.through_buffers(good_net))
        fault_driver = faulted.drivers.get(faulted.through_buffers(fault_net))
        if not good_driver or not fault_driver or good_driver[1] != fault_driver[1]:
            return
        good_cell, fault_cell = good_driver[0], fault_driver[0]
        if good_cell in pairs or not good.combinational(good_cell) or not faulted.combinational(fault_cell):
            return
        if function_of(good.cells[good_cell][0]) == function_of(faulted.cells[fault_cell][0]):
            pairs[good_cell] = fault_cell
            pending.append(good_cell)

    def pair_inputs(good_cell, fault_cell):
        fault_inputs = dict(faulted.input_pins(fault_cell))
        for pin, net in good.input_pins(good_cell):
            if pin in fault_inputs:
                pair(net, fault_inputs[pin])

    for key in set(good_registers) & set(fault_registers):
        pair_inputs(good_registers[key], fault_registers[key])
    for name in good.cells:
        if good.kind(name) in ("clock gate", "SRAM") and name in faulted.cells:
            pair_inputs(name, name)
    for port in good.output_ports & faulted.output_ports:
        pair(port, port)
    while pending:
        good_cell = pending.pop()
        pair_inputs(good_cell, pairs[good_cell])
    return pairs


class Patch:
    """Logic that gives every wrong sink its good function again. A good net
    is taken from a faulted net that already carries its function (a spare
    inverter gives the complement), else from the faulted cell in the same
    place with its inputs settled in turn, else from a new cell."""

    def __init__(self, good, good_values, faulted, fault_values, pairs):
        self.good, self.faulted = good, faulted
        self.good_values, self.fault_values = good_values, fault_values
        self.pairs = pairs
        self.present = {value for value in fault_values.values() if informative(value)}
        self.sources = {}
        self.rebuilt, self.reused, self.inverters = [], [], set()
        self.redriven = set()

    def settle(self, good_net, fault_net=None):
        good_net = self.good.through_buffers(good_net)
        fault_root = self.faulted.through_buffers(fault_net) if fault_net is not None else None
        if fault_root is not None and self.fault_values.get(fault_root) == self.good_values[good_net]:
            return
        source = self.source(good_net)
        if fault_root is not None and source != ("net", fault_root):
            self.redriven.add((fault_root, source))

    def source(self, good_net):
        if good_net in self.sources:
            return self.sources[good_net]
        value = self.good_values[good_net]
        driver = self.good.drivers.get(good_net)
        if informative(value) and value in self.present:
            source = ("value", value)
        elif informative(value) and value ^ MASK in self.present:
            self.inverters.add(value)
            source = ("value", value)
        elif driver is None or not self.good.combinational(driver[0]):
            source = ("new", good_net)
        elif driver[0] in self.pairs:
            partner = self.pairs[driver[0]]
            source = ("net", dict(self.faulted.output_pins(partner))[driver[1]])
            self.sources[good_net] = source
            self.reused.append(driver[0])
            fault_inputs = dict(self.faulted.input_pins(partner))
            for pin, net in self.good.input_pins(driver[0]):
                self.settle(net, fault_inputs.get(pin))
        else:
            source = ("new", good_net)
            self.sources[good_net] = source
            self.rebuilt.append(driver[0])
            for _, net in self.good.input_pins(driver[0]):
                self.settle(net)
        self.sources[good_net] = source
        return source


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------


def read_placement(path, sizes):
    """Centre and cell of every placed instance in um, by register key, and
    the instances on each port's net."""
    places, masters, ports = {}, {}, {}
    section = None
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match:
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                key = register_key(match.group(1).replace("\\", ""))
                places[key] = (int(match.group(3)) / 1000.0 + width / 2, int(match.group(4)) / 1000.0 + height / 2)
                masters[key] = match.group(2)
        elif section == "NETS":
            match = re.match(r"^\s*-\s+\S+\s+\(\s*PIN\s+(\S+)\s*\)(.*)", line)
            if match:
                ports[match.group(1).replace("\\", "")] = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", match.group(2))
    if not places:
        raise SystemExit(f"fixability: no placed components in {path}")
    return places, masters, ports


def neighbour_registers(netlist, cells, depth=2, fanout=16):
    """Registers within a few gates of the given cells, either way, over nets
    of at most a given fanout, so that enables and resets do not count."""
    found, seen = set(), set(cells)
    frontier = set(cells)
    for _ in range(depth + 1):
        following = set()
        for name in frontier:
            for _, net in netlist.input_pins(name) + netlist.output_pins(name):
                if len(netlist.loads.get(net, ())) > fanout:
                    continue
                others = [load for load, _ in netlist.loads.get(net, ())]
                if net in netlist.drivers:
                    others.append(netlist.drivers[net][0])
                for other in others:
                    if other in seen:
                        continue
                    seen.add(other)
                    if netlist.kind(other) in ("flop", "latch"):
                        found.add(register_key(other))
                    elif netlist.combinational(other):
                        following.add(other)
        frontier = following
    return found


def group_places(keys, places):
    groups = defaultdict(list)
    for key in keys:
        if key in places:
            groups[array_of(key)].append(places[key])
    rows = []
    for array, points in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        rows.append((array, len(points), sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys)))
    return rows


# -----------------------------------------------------------------------------
# One fault
# -----------------------------------------------------------------------------


def read_units(path):
    units = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] != "unit" and words[2].isdigit() and not words[3].endswith("%"):
            units[words[0]] = (int(words[2]), float(words[3]))
        elif len(words) == 3 and words[0] == "total":
            units["total"] = (int(words[1]), float(words[2]))
    if "total" not in units:
        raise SystemExit(f"fixability: no total line in {path}")
    return units


def classes(netlist, names):
    counts = Counter(class_of(netlist.cells[name][0]) for name in names)
    return {kind: counts[kind] for kind in CLASSES if counts[kind]}


def compare(good, good_values, fault, folder, functions, placement, sizes):
    places, _, port_nets, placed_netlist = placement
    faulted = Netlist(f"{folder}/{fault}/synth/irec.v", good.outputs)
    fault_values = simulate(faulted, functions)
    good_registers, fault_registers = good.registers(), faulted.registers()
    removed = sorted(set(good_registers) - set(fault_registers))
    added = sorted(set(fault_registers) - set(good_registers))

    # Sink pins of both netlists
    sinks = []
    for key in sorted(set(good_registers) & set(fault_registers)):
        fault_inputs = dict(faulted.input_pins(fault_registers[key]))
        sinks += [(net, fault_inputs[pin]) for pin, net in good.input_pins(good_registers[key]) if pin in fault_inputs]
    for name in sorted(good.cells):
        if good.kind(name) in ("clock gate", "SRAM") and name in faulted.cells:
            fault_inputs = dict(faulted.input_pins(name))
            sinks += [(net, fault_inputs[pin]) for pin, net in good.input_pins(name) if pin in fault_inputs]
    sinks += [(port, port) for port in sorted(good.output_ports & faulted.output_ports)]
    wrong = [(good_net, fault_net) for good_net, fault_net in sinks
             if good_values[good_net] != fault_values[fault_net]]
    changed = sorted({key for key in set(good_registers) & set(fault_registers)
                      for pin, net in good.input_pins(good_registers[key])
                      if good_values[net] != fault_values[dict(faulted.input_pins(fault_registers[key]))[pin]]})

    # Rewires first, then new logic for what they leave wrong and for the
    # registers that the fault removed
    changes, fixed_values = rectify(good_values, faulted, fault_values, functions, sinks, set(added))
    remaining = [(good_net, fault_net) for good_net, fault_net in sinks
                 if good_values[good_net] != fixed_values[fault_net]]
    pairs = counterparts(good, faulted)
    patch = Patch(good, good_values, faulted, fixed_values, pairs)
    for good_net, fault_net in remaining:
        patch.settle(good_net, fault_net)
    for key in removed:
        for _, net in good.input_pins(good_registers[key]):
            patch.settle(net)
    rewires = []
    rewire_inverters = 0
    for net, label, fixed in changes:
        name = faulted.drivers[net][0]
        if faulted.kind(name) in ("flop", "latch"):
            what = f"{register_key(name)} ({dict((n, p) for p, n in faulted.output_pins(name))[net]})"
        else:
            what = f"{name} ({function_of(faulted.cells[name][0])})"
        if label.endswith("through an inverter"):
            rewire_inverters += 1
        rewires.append((what, label, fixed, net))
    rebuild = patch.rebuilt + [good_registers[key] for key in removed]

    # Input ports and the release's buffers on them
    def read_ports(netlist):
        return {port for port in netlist.inputs if netlist.loads.get(port)}
    unread = sorted(read_ports(good) - read_ports(faulted))
    port_buffers = [(port, instance, places.get(instance)) for port in unread for instance in port_nets.get(port, [])]

    # Units and classes
    good_units = read_units(f"{folder}/good/synth/cells_by_unit.txt")
    fault_units = read_units(f"{folder}/{fault}/synth/cells_by_unit.txt")
    unit_rows = []
    for unit in sorted(set(good_units) | set(fault_units), key=lambda name: (name == "total", name)):
        good_count, good_area = good_units.get(unit, (0, 0.0))
        fault_count, fault_area = fault_units.get(unit, (0, 0.0))
        if unit == "total" or good_count != fault_count or abs(good_area - fault_area) > 0.05:
            unit_rows.append((unit, good_count, fault_count, fault_count - good_count, fault_area - good_area))
    good_classes = Counter(class_of(cell_type) for cell_type, _ in good.cells.values())
    fault_classes = Counter(class_of(cell_type) for cell_type, _ in faulted.cells.values())
    class_change = {kind: good_classes[kind] - fault_classes[kind] for kind in CLASSES
                    if fault_classes[kind] != good_classes[kind]}

    # Where the fix works: its new cells and removed registers as the good
    # layout placed them, and for each rewire the good cells that compute
    # what the rewired net computes once it is made, or its loads where it
    # is made a constant
    anchors = set(rebuild)
    good_drivers = defaultdict(list)
    for net, (name, _) in good.drivers.items():
        if good.combinational(name) and good.kind(name) != "buffer" and informative(good_values[net]):
            good_drivers[canonical(good_values[net])].append(name)
    for _, _, _, net in rewires:
        looks = [net]
        if not informative(fixed_values[net]):
            looks = [out for load, _ in faulted.loads.get(net, ()) for _, out in faulted.output_pins(load)]
        for look in looks:
            if informative(fixed_values[look]):
                anchors.update(good_drivers.get(canonical(fixed_values[look]), ()))
    if not placed_netlist:
        anchors = {good_registers[key] for key in removed} | {
            good_registers[key] for key in neighbour_registers(good, anchors, depth=1)}
    points = [places[register_key(name)] for name in anchors if register_key(name) in places]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None
    affected_fault = set(fault_registers[key] for key in added) | {faulted.drivers[net][0] for *_, net in rewires}
    near = neighbour_registers(good, anchors) | neighbour_registers(faulted, affected_fault)
    near = [key for key in near & set(good_registers) & set(fault_registers) if key in places]
    if centre:
        near.sort(key=lambda key: abs(places[key][0] - centre[0]) + abs(places[key][1] - centre[1]))

    result = {
        "fault": fault,
        "removed": removed,
        "added": added,
        "changed": changed,
        "wrong": len(wrong),
        "rewires": rewires,
        "remaining": len(remaining),
        "unread": unread,
        "port_buffers": port_buffers,
        "unit_rows": unit_rows,
        "class_change": class_change,
        "rebuilt": patch.rebuilt,
        "reused": patch.reused,
        "inverters": len(patch.inverters) + rewire_inverters,
        "redriven": len(patch.redriven),
        "rebuild_classes": classes(good, rebuild),
        "rebuild_functions": Counter(function_of(good.cells[name][0]) for name in rebuild),
        "rebuild_area": sum(math.prod(sizes.get(good.cells[name][0], (0.0, 0.0))) for name in rebuild),
        "rebuild_mix": len(patch.inverters) + rewire_inverters + sum(
            mix_cells(good.cells[name][0], len({net for _, net in good.input_pins(name)})) for name in rebuild),
        "removed_places": group_places(removed, places),
        "centre": centre,
        "anchor_count": len(points),
        "placed_netlist": placed_netlist,
        "near": [(key, places[key]) for key in near],
        "seconds": open(f"{folder}/{fault}/synth/seconds.txt").read().strip(),
    }
    write_lists(result, good, faulted, folder, places, patch)
    return result


# -----------------------------------------------------------------------------
# Lists, report and table
# -----------------------------------------------------------------------------


def write_lists(result, good, faulted, folder, places, patch):
    good_registers, fault_registers = good.registers(), faulted.registers()
    with open(f"{folder}/{result['fault']}/compare.txt", "w") as out:
        def section(title, names, netlist):
            out.write(f"{title} ({len(names)})\n")
            for name in sorted(names):
                place = places.get(register_key(name))
                where = f"  ({place[0]:.2f}, {place[1]:.2f})" if place else ""
                out.write(f"  {name:72s} {netlist.cells[name][0]}{where}\n")
            out.write("\n")
        section("Registers of the good netlist only", [good_registers[key] for key in result["removed"]], good)
        section("Registers of the faulted netlist only", [fault_registers[key] for key in result["added"]], faulted)
        section("Registers whose next state differs", [good_registers[key] for key in result["changed"]], good)
        out.write(f"Rewires ({len(result['rewires'])})\n")
        for what, label, fixed, net in result["rewires"]:
            out.write(f"  net {net} of {what} from {label}, {fixed} sink pins\n")
        out.write("\n")
        section("Good logic to build from spare cells", patch.rebuilt, good)
        section("Good logic taken from the faulted cell in its place", patch.reused, good)
        out.write(f"Faulted nets to drive from another source ({len(patch.redriven)})\n")
        for net, source in sorted(patch.redriven, key=str):
            if source[0] == "new":
                text = f"the new cell of good net {source[1]}"
            elif source[0] == "net":
                text = f"faulted net {source[1]}"
            else:
                text = "a faulted net of the good function"
            out.write(f"  {net:50s} from {text}\n")
        out.write(f"\nInput ports read by the good netlist only ({len(result['unread'])})\n")
        for port, instance, place in result["port_buffers"]:
            out.write(f"  {port:20s} {instance}" + (f" ({place[0]:.2f}, {place[1]:.2f})" if place else "") + "\n")
        out.write(f"\nRegisters near the fix, nearest first ({len(result['near'])})\n")
        for key, (x, y) in result["near"]:
            out.write(f"  {key:72s} ({x:.2f}, {y:.2f})\n")


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def register_summary(keys):
    groups = Counter(array_of(key) for key in keys)
    return "; ".join(f"{array} x{count}" if count > 1 else array for array, count in groups.most_common()) or "none"


def text_classes(counts):
    return ", ".join(f"{kind} {count}" for kind, count in counts.items()) or "none"


def report(results, good_seconds, arguments, elapsed):
    source = "this tree" if arguments.source == "." else arguments.source
    print(f"Fixability of the planted faults against the RTL of {source} at {arguments.commit}")
    print(f"Placement: {arguments.placed}")
    print(f"Logic cells of the good netlist found in the placement with their function: "
          f"{100.0 * arguments.placed_share:.1f}%")
    if not arguments.placed_netlist:
        print("The placement is not of this good netlist, so the fix is placed by its registers alone")
    print(f"Good synthesis: {good_seconds} s")
    print()
    for result in results:
        print("=" * 79)
        print(result["fault"])
        print("=" * 79)
        print(f"Synthesis: {result['seconds']} s")
        print(f"Registers removed by the fault ({len(result['removed'])}): {register_summary(result['removed'])}")
        print(f"Registers added by the fault ({len(result['added'])}): {register_summary(result['added'])}")
        print(f"Registers whose next state differs ({len(result['changed'])}): {register_summary(result['changed'])}")
        print(f"Input ports no longer read: {', '.join(result['unread']) or 'none'}")
        for port, instance, place in result["port_buffers"]:
            print(f"  {port} is buffered by {instance}" + (f" at ({place[0]:.2f}, {place[1]:.2f})" if place else "")
                  + " in the placement")
        print()
        print(f"  {'unit':28s} {'good':>8s} {'faulted':>8s} {'cells':>7s} {'area um2':>9s}")
        for unit, good_count, fault_count, cells, area in result["unit_rows"]:
            print(f"  {unit:28s} {good_count:8d} {fault_count:8d} {cells:+7d} {area:+9.2f}")
        print()
        print("Cells removed by class, good less faulted: "
              + (", ".join(f"{kind} {count:+d}" for kind, count in result["class_change"].items()) or "none"))
        print(f"Sink pins whose function differs: {result['wrong']}")
        for what, label, fixed, _ in result["rewires"]:
            print(f"  rewire: {what} driven from {label} puts {fixed} right")
        print(f"Sink pins left for new logic: {result['remaining']}")
        print(f"The fix must supply {plural(len(result['removed']), 'flip-flop')}, "
              f"{plural(len(result['rebuilt']), 'gate')} and {plural(result['inverters'], 'inverter')} for polarity, "
              f"{result['rebuild_area']:.2f} um2 as synthesized, at most {result['rebuild_mix']} cells of the spare mix")
        print(f"  by class:    {text_classes(result['rebuild_classes'])}")
        print("  by function: " + (", ".join(f"{name} {count}" for name, count
                                             in result["rebuild_functions"].most_common()) or "none"))
        print(f"  and reuses {len(result['reused'])} faulted cells in place, "
              f"driving {result['redriven']} faulted nets from another source")
        print()
        if result["removed_places"]:
            print("Removed registers as placed (um, centre and extent):")
            for array, count, x, y, x_low, x_high, y_low, y_high in result["removed_places"]:
                print(f"  {array:44s} {count:3d}  ({x:6.2f}, {y:6.2f})  x {x_low:.2f} to {x_high:.2f}, "
                      f"y {y_low:.2f} to {y_high:.2f}")
        if result["centre"]:
            x, y = result["centre"]
            basis = "placed cell" if result["placed_netlist"] else "placed register"
            print(f"The fix sits about ({x:.2f}, {y:.2f}) um in the placement, the mean of "
                  f"{plural(result['anchor_count'], basis)} of its logic; the nearest registers:")
        else:
            print("No register of the fix's logic is placed")
        for key, (x, y) in result["near"][:8]:
            print(f"  {key:60s} {unit_of(key):18s} ({x:6.2f}, {y:6.2f})")
        print()
    print(f"Comparison: {elapsed:.0f} s")


def write_table(results, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["fault", "registers_removed", "registers_added", "registers_changed", "cells_good",
                         "cells_faulted", "area_change_um2", "rewires", "fix_flops", "fix_gates", "fix_inverters",
                         "fix_area_um2", "fix_mix_cells", "fix_by_class", "unread_inputs", "centre_x_um",
                         "centre_y_um", "nearest_registers", "synthesis_s"])
        for result in results:
            total = [row for row in result["unit_rows"] if row[0] == "total"][0]
            centre = result["centre"] or (float("nan"), float("nan"))
            writer.writerow([result["fault"], len(result["removed"]), len(result["added"]), len(result["changed"]),
                             total[1], total[2], f"{total[4]:.2f}",
                             "; ".join(f"{what} from {label}" for what, label, _, _ in result["rewires"]),
                             len(result["removed"]), len(result["rebuilt"]), result["inverters"],
                             f"{result['rebuild_area']:.2f}", result["rebuild_mix"],
                             "; ".join(f"{kind} {count}" for kind, count in result["rebuild_classes"].items()),
                             " ".join(result["unread"]), f"{centre[0]:.1f}", f"{centre[1]:.1f}",
                             " ".join(key for key, _ in result["near"][:3]), result["seconds"]])


def source_commit(source):
    try:
        commit = subprocess.run(["git", "-C", source, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "-C", source, "status", "--porcelain", "rtl", "design.json"],
                                capture_output=True, text=True, check=True).stdout.strip()
        return commit + (" with local changes" if status else "")
    except (subprocess.CalledProcessError, FileNotFoundError):
        return "an unknown commit"


def main():
    start = time.time()
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("placed")
    parser.add_argument("faults", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--source", default=".")
    parser.add_argument("--commit", default="")
    arguments = parser.parse_args()
    arguments.commit = arguments.commit or source_commit(arguments.source)
    for path in [arguments.placed] + [f"{arguments.folder}/{name}/synth/{file}" for name in ["good"] + arguments.faults
                                      for file in ("irec.v", "cells_by_unit.txt", "seconds.txt")]:
        if not os.path.exists(path):
            raise SystemExit(f"fixability: {path} is missing")

    sizes, outputs = read_lef(arguments.lef)
    functions = read_liberty(arguments.liberty)
    good = Netlist(f"{arguments.folder}/good/synth/irec.v", outputs)
    unknown = {cell_type for cell_type, _ in good.cells.values() if cell_type not in sizes}
    if unknown:
        raise SystemExit(f"fixability: no LEF view for {' '.join(sorted(unknown))}")
    good_values = simulate(good, functions)
    # Cells other than registers are known by name only when the placement
    # was made from this very netlist
    places, masters, port_nets = read_placement(arguments.placed, sizes)
    logic = [name for name in good.cells if good.combinational(name)]
    same = sum(1 for name in logic if name in masters and function_of(masters[name]) == function_of(good.cells[name][0]))
    placed_netlist = same >= 0.95 * len(logic)
    placement = (places, masters, port_nets, placed_netlist)
    good_seconds = open(f"{arguments.folder}/good/synth/seconds.txt").read().strip()

    results = [compare(good, good_values, fault, arguments.folder, functions, placement, sizes)
               for fault in arguments.faults]
    arguments.placed_netlist = placed_netlist
    arguments.placed_share = same / max(len(logic), 1)
    report(results, good_seconds, arguments, time.time() - start)
    write_table(results, f"{arguments.folder}/fixability.csv")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()

#!/usr/bin/env python3
# =============================================================================
# eco_map.py          Changed registers and spare-cell mapping of an ECO
# =============================================================================
"""Usage: eco_map.py --base BASE.v --new NEW.v --out DIR [--def BASE.def]

BASE.v is the routed design's netlist and NEW.v a synthesis of the changed
RTL built from the spare cells' kinds. Both are cut into combinational logic
at the ports, the registers (by name), the SRAM pins and the revision ties,
and simulated with the same random words on each cut point. Every register,
SRAM input and output whose next value differs is changed. The changes are
then patched on the base, one net at a time: a base net whose loads, moved to
an existing net or to spare gates, make the most changed points match. With
a DEF, the spare gates are taken from the nearest islands. DIR receives
edits.json for the layout and a report.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

# Random vectors of each signature, 64 to a word. A quarter of the words are
# even; the others lean to 0 or 1, so that wide ANDs and ORs are exercised.
WORDS = 32
BIASES = [0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 1 / 32, 31 / 32]
ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO

LIBRARY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# Spare kinds of the islands and their pins, in the order of the mapping
# netlist's cells.
SPARE_KINDS = ["INV", "NAND2", "NOR2", "AND2", "OR2", "XOR2", "XNOR2",
               "AO22", "AOI21", "OAI21", "HB1"]

# Patch search limits
CANDIDATES_PER_ROUND = 300
CONE_DEPTH = 24
FANOUT_GATE_LIMIT = 40000


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_map: {message}", flush=True)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def cell_stem(master):
    """Cell name without its threshold flavour (AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t)."""
    return re.sub(r"_(L|R|SL|SRAM)$", "", master)


def cell_kind(master):
    """Function of a cell without drive or flavour (AO21x1_ASAP7_75t_R to AO21)."""
    name = cell_stem(master).replace("_ASAP7_75t", "")
    return re.sub(r"x[0-9p]+f?$", "", name)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    group_re = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = group_re.match(line)
            if group:
                kind = group.group(1)
                names = [name.strip().strip('"') for name in group.group(2).split(",")]
                stack.append((kind, names))
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "icg": False}
                    cells[names[0]] = cell
                elif kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"][names[0]] = {"direction": None, "function": None, "bus": kind == "bus"}
                elif kind == "ff" and len(stack) == 3:
                    cell["ff"] = {"nodes": names}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            attribute = attribute_re.match(line)
            if attribute and len(stack) >= 2:
                key, value = attribute.groups()
                kind, names = stack[-1]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif len(stack) == 3 and kind in ("pin", "bus") and key in ("direction", "function"):
                    cell["pins"][names[0]][key] = value.strip()
                elif len(stack) == 3 and kind == "ff" and key in ("next_state", "clocked_on"):
                    cell["ff"][key] = value.strip()
            depth = line.count("{") - line.count("}")
            for _ in range(depth):
                stack.append(("", []))
            for _ in range(-depth):
                stack.pop()
    return cells


def library_cells(platform, cache=None):
    """Cells of the kit at one flavour and the SRAM, keyed by stem."""
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            return json.load(handle)
    files = []
    for family in LIBRARY_FAMILIES:
        files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_RVT_SS_nldm_*.lib*")
    files += glob.glob(f"{platform}/lib/NLDM/fakeram_256x128.lib")
    if len(files) != len(LIBRARY_FAMILIES) + 1:
        raise EcoError(f"libraries missing under {platform}/lib/NLDM")
    cells = {}
    for path in sorted(files):
        for name, cell in read_liberty(path).items():
            cells[cell_stem(name)] = cell
    if cache:
        os.makedirs(os.path.dirname(os.path.abspath(cache)), exist_ok=True)
        with open(cache, "w") as handle:
            json.dump(cells, handle)
    return cells


def function_inputs(function):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", function)))


def compile_function(function):
    """Liberty function as a Python function of its input pins, in sorted order."""
    if "^" in function or "'" in function:
        raise EcoError(f"function form not read: {function}")
    pins = function_inputs(function)
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    code = f"lambda {', '.join(pins)}: {text}" if pins else f"lambda: {text}"
    return eval(code, {"ONES": ONES, "ZERO": ZERO}), pins


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def split_connection(text):
    """Nets of one pin connection, most significant first for a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [plain_name(part) for part in re.findall(r"\\\S+|[^,\s]+", inner)]
    return [plain_name(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold any other character.
        statement = []
        for match in re.finditer(r"\\\S+\s|[^\\;]+|;", body):
            token = match.group(0)
            if token == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(token)
        if "".join(statement).strip():
            raise EcoError("netlist ends inside a statement")

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, _, high, low, name = match.groups()
            name = plain_name(name)
            if high is None:
                self.ports[name] = (direction, [name])
            else:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.ports[name] = (direction, bits)
            return
        if keyword in ("wire", "reg", "supply0", "supply1"):
            return
        if keyword == "assign":
            match = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                raise EcoError(f"assignment not read: {statement.strip()[:80]}")
            self.aliases[plain_name(match.group(1))] = plain_name(match.group(2))
            return
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise EcoError(f"statement not read: {statement.strip()[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
            connections[pin] = split_connection(net)
        self.instances[plain_name(name)] = (master, connections)


def read_def_places(path):
    """Placed location (um) and master of every component, and the location
    of every pin, of a DEF."""
    places = {}
    pins = {}
    units = 1000.0
    section = None
    component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin_re = re.compile(r"^\s*-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        pending = ""
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END "):
                section = None
                pending = ""
                if places and pins:
                    break
                continue
            pending += line
            if ";" not in line:
                continue
            statement = pending.replace("\n", " ")
            pending = ""
            if section == "components":
                match = component_re.match(statement)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            else:
                match = pin_re.match(statement)
                if match:
                    name, x, y = match.groups()
                    pins[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places, pins


# -----------------------------------------------------------------------------
# Logic model of a netlist
# -----------------------------------------------------------------------------

def register_key(instance):
    """Register bit as the RTL names it, without synthesis's cell suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


REVISION_TIE_RE = re.compile(r"^(u_registers\.g_metal\[(\d+)\]\.u_metal_tie)(\..*)?$")
CONSTANT_NETS = {"1'b0": "const0", "1'b1": "const1", "1'h0": "const0", "1'h1": "const1"}


class Model:
    """Combinational view of a netlist, cut at ports, registers, macros and the
    revision ties. Gates can be added and loads moved, as an ECO does."""

    def __init__(self, netlist, cells, held=None):
        self.cells = cells
        self.aliases = netlist.aliases
        self.gates = {}           # instance: [stem, {pin: net}, {pin: net}]
        self.driver = {}          # net: instance, or "port:NAME"
        self.loads = defaultdict(set)
        self.registers = {}       # key: instance
        self.flops = {}           # instance: dict
        self.macros = {}          # instance: (stem, inputs, outputs)
        self.ties = {}            # instance: (value, net)
        self.revision_ties = {}   # key: (instance, value, net, bit)
        self.constants = {"const0": 0, "const1": 1}
        self.spares = {}          # instance: master
        self.masters = {}         # instance: master
        self.inputs = []
        self.outputs = []
        self.unknown = []
        self.initial = {}         # (instance, input pin): net as read
        self.held = held if held is not None else {"scan_en": 0}
        self.read(netlist)
        self.sort()

    def net(self, name):
        name = CONSTANT_NETS.get(name, name)
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def set_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise EcoError(f"net {net} has two drivers: {self.driver[net]} and {source}")
        self.driver[net] = source

    def read(self, netlist):
        for port, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.inputs.append(bit)
                    self.set_driver(self.net(bit), "port:" + bit)
                else:
                    self.outputs.append(bit)
        for name, (master, connections) in netlist.instances.items():
            self.masters[name] = master
            stem = cell_stem(master)
            cell = self.cells.get(stem)
            if name.startswith("spare_"):
                self.spares[name] = master
            if cell is None:
                if connections:
                    self.unknown.append((name, master))
                continue
            inputs, outputs = {}, {}
            for pin, nets in connections.items():
                if pin not in cell["pins"]:
                    raise EcoError(f"{name}: {pin} is not a pin of {master}")
                direction = cell["pins"][pin]["direction"]
                if cell["pins"][pin]["bus"]:
                    named = {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}
                elif len(nets) > 1:
                    raise EcoError(f"{name}: pin {pin} has {len(nets)} nets")
                else:
                    named = {pin: nets[0]} if nets else {}
                for bit, net in named.items():
                    (inputs if direction == "input" else outputs)[bit] = self.net(net)
            self.add_instance(name, master, inputs, outputs)
            for pin, net in inputs.items():
                self.initial[(name, pin)] = net

    def add_instance(self, name, master, inputs, outputs):
        stem = cell_stem(master)
        cell = self.cells[stem]
        kind = cell_kind(master)
        self.masters[name] = master
        for net in outputs.values():
            self.set_driver(net, name)
        for pin, net in inputs.items():
            self.loads[net].add((name, pin))
        if cell["ff"]:
            self.add_flop(name, stem, cell, inputs, outputs)
        elif cell["icg"]:
            self.gates[name] = ["ICG", inputs, outputs]
        elif kind in ("TIEHI", "TIELO"):
            value = 1 if kind == "TIEHI" else 0
            match = REVISION_TIE_RE.match(name)
            for net in outputs.values():
                if match:
                    self.revision_ties[match.group(1)] = (name, value, net, int(match.group(2)))
                else:
                    self.constants[net] = value
                self.ties[name] = (value, net)
        elif any(pin["bus"] for pin in cell["pins"].values()):
            self.macros[name] = (stem, inputs, outputs)
        else:
            self.gates[name] = [stem, inputs, outputs]

    def add_flop(self, name, stem, cell, inputs, outputs):
        ff = cell["ff"]
        # Registers are compared by the value that they take from D, with the
        # scan input inactive; the first node of the cell may hold its inverse.
        function, pins = compile_function(ff["next_state"])
        probe = [ONES if pin == "D" else ZERO for pin in pins]
        inverted = not bool(function(*probe)[0] & np.uint64(1))
        self.flops[name] = {
            "stem": stem, "inputs": inputs, "outputs": outputs, "inverted": inverted,
            "next_state": ff["next_state"], "nodes": ff["nodes"],
            "functions": {pin: cell["pins"][pin]["function"] for pin in outputs},
        }
        if not name.startswith("spare_"):
            key = register_key(name)
            if key in self.registers:
                raise EcoError(f"two registers named {key}")
            self.registers[key] = name

    def connect(self, instance, pin, net):
        """Moves one input pin of an instance to another net."""
        if instance in self.gates:
            inputs = self.gates[instance][1]
        elif instance in self.flops:
            inputs = self.flops[instance]["inputs"]
        elif instance in self.macros:
            inputs = self.macros[instance][1]
        else:
            raise EcoError(f"no instance {instance} to connect")
        old = inputs.get(pin)
        if old is not None:
            self.loads[old].discard((instance, pin))
        inputs[pin] = net
        self.loads[net].add((instance, pin))

    def sort(self):
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, iter(list(self.gates[start][1].values())))]
            state[start] = 1
            while stack:
                name, pending = stack[-1]
                for net in pending:
                    source = self.driver.get(net)
                    if source not in self.gates:
                        continue
                    if state.get(source) == 1:
                        raise EcoError(f"combinational loop through {source}")
                    if source not in state:
                        state[source] = 1
                        stack.append((source, iter(list(self.gates[source][1].values()))))
                        break
                else:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        self.order = order
        self.position = {name: index for index, name in enumerate(order)}
        self.gated = defaultdict(list)
        for name in self.flops:
            for icg in self.clock_gates(name):
                self.gated[icg].append(name)

    def clock_gates(self, flop):
        """Clock gates between a register's clock pin and the clock port."""
        gates = []
        net = self.flops[flop]["inputs"].get("CLK")
        for _ in range(64):
            source = self.driver.get(net)
            if source not in self.gates:
                break
            stem, inputs, outputs = self.gates[source]
            if stem == "ICG":
                gates.append(source)
                net = inputs.get("CLK")
            elif len(inputs) == 1:
                net = next(iter(inputs.values()))
            else:
                break
        return gates

    def observation_pins(self, flop):
        """Nets that decide a register's next value."""
        nets = [net for pin, net in self.flops[flop]["inputs"].items() if pin != "CLK"]
        for icg in self.clock_gates(flop):
            inputs = self.gates[icg][1]
            nets += [inputs[pin] for pin in ("ENA", "SE") if pin in inputs]
        return nets

    def fanin(self, nets, depth):
        """Nets of the combinational fan-in of some nets, with their depth."""
        found = {}
        frontier = [(net, 0) for net in nets]
        while frontier:
            net, level = frontier.pop()
            if net in found and found[net] <= level:
                continue
            found[net] = level
            source = self.driver.get(net)
            if level < depth and source in self.gates and self.gates[source][0] != "ICG":
                for input_net in self.gates[source][1].values():
                    frontier.append((input_net, level + 1))
        return found

    def fanout(self, net, limit):
        """Gates and observed points that a net reaches before any register."""
        gates = set()
        points = set()
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, ()):
                if instance in self.gates:
                    stem, inputs, outputs = self.gates[instance]
                    if stem == "ICG":
                        if pin in ("ENA", "SE"):
                            for flop in self.gated[instance]:
                                points.add(("register", flop))
                        continue
                    if instance not in gates:
                        gates.add(instance)
                        if len(gates) > limit:
                            return None, None, None
                        frontier.extend(outputs.values())
                elif instance in self.flops:
                    if pin != "CLK":
                        points.add(("register", instance))
                elif instance in self.macros:
                    points.add(("macro", f"{instance}/{pin}"))
            if current in self.output_nets:
                for port in self.output_nets[current]:
                    points.add(("output", port))
        return gates, points, seen

    @property
    def output_nets(self):
        table = getattr(self, "_output_nets", None)
        if table is None:
            table = defaultdict(list)
            for port in self.outputs:
                table[self.net(port)].append(port)
            self._output_nets = table
        return table


# -----------------------------------------------------------------------------
# Simulation by random words
# -----------------------------------------------------------------------------

_variables = {}


def variable(name, salt=""):
    """Random words of one cut point, the same in every netlist. Another salt
    gives words of their own, for checks on words that a search never saw."""
    words = _variables.get((salt, name))
    if words is not None:
        return words
    seed = int.from_bytes(hashlib.sha256((salt + name).encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    draws = generator.random((WORDS, 64))
    bias = np.array([BIASES[index % len(BIASES)] if index >= WORDS // 4 else 0.5
                     for index in range(WORDS)])
    bits = draws < bias[:, None]
    words = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS).copy()
    _variables[(salt, name)] = words
    return words


class Simulation:
    def __init__(self, model, real_ties=False, salt=""):
        self.model = model
        self.salt = salt
        self.functions = {}
        self.values = {"const0": ZERO, "const1": ONES}
        self.state = {}
        for bit in model.inputs:
            held = model.held.get(bit)
            self.values[model.net(bit)] = variable("port:" + bit, self.salt) if held is None else (ONES if held else ZERO)
        for net, value in model.constants.items():
            self.values[net] = ONES if value else ZERO
        # Revision ties are cut points while registers are matched, since a
        # flipped bit is mended by its alternative tie and not by logic.
        for key, (name, value, net, bit) in model.revision_ties.items():
            if real_ties:
                self.values[net] = ONES if value else ZERO
            else:
                self.values[net] = variable("tie:" + key, self.salt)
        for name, (stem, inputs, outputs) in model.macros.items():
            for pin, net in outputs.items():
                self.values[net] = variable(f"macro:{name}/{pin}", self.salt)
        for name in model.flops:
            self.set_flop(name, variable("register:" + register_key(name), self.salt))
        self.run()

    def function(self, stem, pin):
        key = (stem, pin)
        entry = self.functions.get(key)
        if entry is None:
            if stem == "ICG":
                entry = (None, [])
            else:
                entry = compile_function(self.model.cells[stem]["pins"][pin]["function"])
            self.functions[key] = entry
        return entry

    def value(self, net, overlay=None):
        if overlay is not None and net in overlay:
            return overlay[net]
        value = self.values.get(net)
        if value is None:
            # An undriven net is a free variable of its own, so it matches nothing.
            value = variable("undriven:" + net, self.salt)
            self.values[net] = value
        return value

    def set_flop(self, name, state):
        info = self.model.flops[name]
        self.state[name] = state
        first, second = info["nodes"]
        node = ~state if info["inverted"] else state
        for pin, net in info["outputs"].items():
            function, pins = compile_function(info["functions"][pin])
            scope = {first: node, second: ~node}
            self.values[net] = function(*[scope[name] for name in pins])

    def gate_outputs(self, name, overlay=None):
        stem, inputs, outputs = self.model.gates[name]
        result = {}
        for pin, net in outputs.items():
            if stem == "ICG":
                # A gated clock is no data: clock_gates follows it.
                result[net] = variable("clock:" + name, self.salt)
                continue
            function, pins = self.function(stem, pin)
            arguments = []
            for input_pin in pins:
                input_net = inputs.get(input_pin)
                arguments.append(self.value(input_net, overlay) if input_net is not None
                                 else variable(f"open:{name}/{input_pin}", self.salt))
            result[net] = function(*arguments)
        return result

    def run(self):
        for name in self.model.order:
            self.values.update(self.gate_outputs(name))

    def propagate(self, changes, gates):
        """Values of a fan-out cone after some nets change, as an overlay."""
        overlay = dict(changes)
        position = self.model.position
        for name in sorted(gates, key=position.__getitem__):
            overlay.update(self.gate_outputs(name, overlay))
        return overlay

    def next_state(self, flop, overlay=None):
        """Next value of a register from D, its clock gates and its own value."""
        model = self.model
        info = model.flops[flop]
        function, pins = compile_function(info["next_state"])
        arguments = []
        for pin in pins:
            net = info["inputs"].get(pin)
            arguments.append(self.value(net, overlay) if net is not None else ZERO)
        node = function(*arguments)
        data = ~node if info["inverted"] else node
        enable = ONES
        for icg in model.clock_gates(flop):
            inputs = model.gates[icg][1]
            gate = self.value(inputs["ENA"], overlay)
            if "SE" in inputs:
                gate = gate | self.value(inputs["SE"], overlay)
            enable = enable & gate
        state = self.state[flop]
        return (enable & data) | (~enable & state)

    def observe(self, point, overlay=None):
        kind, name = point
        if kind == "register":
            return self.next_state(name, overlay)
        if kind == "macro":
            instance, pin = name.split("/", 1)
            return self.value(self.model.macros[instance][1].get(pin, "const0"), overlay)
        return self.value(self.model.net(name), overlay)


# -----------------------------------------------------------------------------
# Patch plan
# -----------------------------------------------------------------------------

# Spare masters by kind. The islands' own masters replace these once the base
# netlist is read, so that a mapping netlist of either drive is accepted.
SPARE_MASTERS = {
    "INV": "INVx1_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R",
    "AND2": "AND2x2_ASAP7_75t_R", "OR2": "OR2x2_ASAP7_75t_R", "XOR2": "XOR2xp5_ASAP7_75t_R",
    "XNOR2": "XNOR2xp5_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R", "AOI21": "AOI21x1_ASAP7_75t_R",
    "OAI21": "OAI21x1_ASAP7_75t_R", "HB1": "HB1xp67_ASAP7_75t_R", "SDFH": "SDFHx1_ASAP7_75t_R",
}
# Kinds that only pass a value on: the mapper looks through them.
PASS_KINDS = {"BUF", "HB1"}


def use_spare_masters(model):
    """Takes the masters of the base's spare cells, kind by kind."""
    for name, master in model.spares.items():
        kind = cell_kind(master)
        if kind not in ("TIELO", "TIEHI"):
            SPARE_MASTERS[kind] = master


OUTPUT_PIN = {"SDFH": "QN"}


class Plan:
    """Spare gates that build some new nets on the base, before they are added."""

    def __init__(self, exclude):
        self.exclude = exclude
        self.gates = []           # (name, kind, inputs, output net)
        self.memo = {}            # signature bytes: base or planned net
        self.findings = []

    def add(self, eco, kind, inputs, value):
        name = f"eco_{kind.lower()}_{eco.serial}"
        net = f"eco_net_{eco.serial}"
        eco.serial += 1
        self.gates.append((name, kind, inputs, net))
        self.memo[value.tobytes()] = net
        return net


class Eco:
    def __init__(self, base, new):
        self.base = base
        self.new = new
        started = time.time()
        self.bsim = Simulation(base)
        self.nsim = Simulation(new)
        # A second pair on other words validates each patch before it is
        # taken: a net that matches only where few vectors are sensitive can
        # pass the search's words and fail elsewhere.
        self.bsim_v = Simulation(base, salt="validate:")
        self.nsim_v = Simulation(new, salt="validate:")
        log(f"simulated both netlists in {time.time() - started:.1f} s")
        self.serial = 0
        self.pending = set()
        self.patches = []
        self.edits = {"flips": [], "flops": [], "gates": [], "moves": []}
        self.findings = []
        self.points = {}
        for key, flop in base.registers.items():
            if key in new.registers:
                self.points[("register", flop)] = ("register", new.registers[key])
        self.removed = sorted(key for key in base.registers if key not in new.registers)
        self.added = sorted(key for key in new.registers if key not in base.registers)
        for name, (stem, inputs, outputs) in base.macros.items():
            if name not in new.macros:
                raise EcoError(f"SRAM {name} is missing from the new netlist")
            for pin in new.macros[name][1]:
                self.points[("macro", f"{name}/{pin}")] = ("macro", f"{name}/{pin}")
        for port in base.outputs:
            if port in new.outputs:
                self.points[("output", port)] = ("output", port)
        self.target = {point: self.nsim.observe(other) for point, other in self.points.items()}
        self.target_v = {point: self.nsim_v.observe(other) for point, other in self.points.items()}
        self.new_table()
        self.excluded = self.held_nets()

    # -------------------------------------------------------------------------
    # Signature tables
    # -------------------------------------------------------------------------

    def held_nets(self):
        """Base nets that must not be reused: clocks, scan enables, spare ties."""
        base = self.base
        excluded = set()
        for port, value in base.held.items():
            if port in base.inputs:
                excluded |= base.fanout(base.net(port), 10 ** 9)[2]
        self.scan_nets = set()
        for net, loads in base.loads.items():
            if any(pin == "CLK" for _, pin in loads):
                excluded.add(net)
            elif any(pin == "SI" for _, pin in loads):
                excluded.add(net)
                self.scan_nets.add(net)
        for name, (stem, inputs, outputs) in base.gates.items():
            if stem == "ICG":
                excluded.update(outputs.values())
        for name, (value, net) in base.ties.items():
            if name.startswith("spare_") or name.startswith("revision_metal_"):
                excluded.add(net)
        for key, (name, value, net, bit) in base.revision_ties.items():
            excluded.add(net)
        return excluded

    def base_table(self):
        table = {}
        for net, value in self.bsim.values.items():
            if net in self.excluded or net.startswith("const"):
                continue
            source = self.base.driver.get(net)
            if source is None and net not in self.base.constants:
                continue
            table.setdefault(value.tobytes(), []).append(net)
        self.table = table
        names = list(self.bsim.values)
        names = [net for net in names if net in self.base.driver and net not in self.excluded]
        self.base_names = names
        self.base_matrix = np.stack([self.bsim.values[net] for net in names])

    def new_table(self):
        names = [net for net in self.nsim.values if net in self.new.driver]
        self.new_names = names
        self.new_matrix = np.stack([self.nsim.values[net] for net in names])

    def lookup(self, value, exclude):
        for net in self.table.get(value.tobytes(), ()):
            if net not in exclude:
                return net
        return None

    # -------------------------------------------------------------------------
    # Building a new net from base nets and spare gates
    # -------------------------------------------------------------------------

    def build(self, net, plan, depth=0):
        """Base or planned net with the function of a net of the new netlist."""
        value = self.nsim.value(net)
        key = value.tobytes()
        if key in plan.memo:
            return plan.memo[key]
        if not value.any():
            plan.memo[key] = "tie0"
            return "tie0"
        found = self.lookup(value, plan.exclude)
        if found is not None:
            plan.memo[key] = found
            return found
        inverse = ~value
        if inverse.tobytes() in plan.memo or self.lookup(inverse, plan.exclude) is not None \
                or not inverse.any():
            source = plan.memo.get(inverse.tobytes())
            if source is None:
                source = "tie0" if not inverse.any() else self.lookup(inverse, plan.exclude)
            return plan.add(self, "INV", {"A": source}, value)
        source = self.new.driver.get(net)
        if source not in self.new.gates:
            # A register output that also feeds the scan chain is left out of
            # the tables, but it still carries the register's value.
            found = self.scan_lookup(value, plan.exclude)
            if found is not None:
                plan.memo[key] = found
                return found
            found = self.scan_lookup(inverse, plan.exclude)
            if found is not None:
                return plan.add(self, "INV", {"A": found}, value)
        if depth > 200 or source not in self.new.gates:
            plan.findings.append(f"no base net or spare gate gives {net} (driven by {source})")
            plan.memo[key] = "unmapped"
            return "unmapped"
        stem, inputs, outputs = self.new.gates[source]
        kind = cell_kind(stem)
        if kind in PASS_KINDS:
            return self.build(next(iter(inputs.values())), plan, depth + 1)
        if kind not in SPARE_MASTERS or kind in ("SDFH", "HB1"):
            plan.findings.append(f"{source} ({stem}) has no spare kind")
            plan.memo[key] = "unmapped"
            return "unmapped"
        mapped = {pin: self.build(input_net, plan, depth + 1) for pin, input_net in inputs.items()}
        if "unmapped" in mapped.values():
            plan.memo[key] = "unmapped"
            return "unmapped"
        return plan.add(self, kind, mapped, value)

    def scan_lookup(self, value, exclude):
        if not hasattr(self, "scan_table"):
            self.scan_table = {}
            for net in sorted(self.scan_nets):
                if self.base.driver.get(net) in self.base.flops:
                    self.scan_table.setdefault(self.bsim.values[net].tobytes(), net)
        net = self.scan_table.get(value.tobytes())
        if net is None or net in exclude - self.excluded:
            return None
        return net

    def commit(self, plan, load_moves):
        """Adds a plan's gates to the base, moves loads, and simulates again."""
        base = self.base
        for name, kind, inputs, net in plan.gates:
            master = SPARE_MASTERS[kind]
            real_inputs = {pin: ("const0" if source == "tie0" else source) for pin, source in inputs.items()}
            base.add_instance(name, master, real_inputs, {OUTPUT_PIN.get(kind, "Y"): net})
            self.edits["gates"].append({"instance": name, "kind": kind, "inputs": inputs,
                                        "pin": OUTPUT_PIN.get(kind, "Y"), "net": net})
        for source_net, target_net, loads in load_moves:
            for instance, pin in loads:
                base.connect(instance, pin, "const0" if target_net == "tie0" else target_net)
            self.edits["moves"].append({"from": source_net, "to": target_net,
                                        "loads": sorted([list(load) for load in loads])})
        self.findings += plan.findings
        base.sort()
        self.bsim.run()
        self.bsim_v.run()
        self.base_table()

    # -------------------------------------------------------------------------
    # Changes
    # -------------------------------------------------------------------------

    def changed(self):
        return [point for point, target in self.target.items()
                if point not in self.pending and not np.array_equal(self.bsim.observe(point), target)]

    def flip_revision(self):
        for key, (name, value, net, bit) in sorted(self.base.revision_ties.items()):
            if key not in self.new.revision_ties:
                raise EcoError(f"revision tie {key} is missing from the new netlist")
            new_value = self.new.revision_ties[key][1]
            if new_value == value:
                continue
            alternative = f"revision_metal_{bit}_alt"
            if alternative not in self.base.ties or self.base.ties[alternative][0] != new_value:
                raise EcoError(f"no tie {alternative} of value {new_value} beside {name}")
            loads = sorted(self.base.loads.get(net, ()))
            self.edits["flips"].append({"bit": bit, "tie": name, "alternative": alternative,
                                        "from": net, "to": self.base.ties[alternative][1],
                                        "loads": [list(load) for load in loads]})
            log(f"METAL bit {bit}: {len(loads)} loads move from {name} to {alternative}")

    def add_registers(self):
        """Spare flops for registers that only the new netlist has, D still tied."""
        base, new = self.base, self.new
        for key in self.added:
            flop = new.registers[key]
            name = f"eco_sdfh_{self.serial}"
            qn = f"eco_net_{self.serial}"
            self.serial += 1
            base.add_instance(name, SPARE_MASTERS["SDFH"], {"D": "const0", "SE": "const0", "SI": "const0"},
                              {"QN": qn})
            self.bsim.set_flop(name, variable("register:" + key))
            self.bsim_v.set_flop(name, variable("register:" + key, "validate:"))
            self.edits["flops"].append({"instance": name, "register": key, "net": qn})
            self.points[("register", name)] = ("register", flop)
            self.target[("register", name)] = self.nsim.observe(("register", flop))
            self.target_v[("register", name)] = self.nsim_v.observe(("register", flop))
            self.pending.add(("register", name))
        base.sort()
        self.bsim.run()
        self.bsim_v.run()
        self.base_table()

    def connect_registers(self):
        """The next value of each added register, enables included, on its D."""
        for entry in self.edits["flops"]:
            flop = self.new.registers[entry["register"]]
            plan = Plan(set(self.excluded))
            source = self.build(self.next_state_net(flop), plan)
            self.commit(plan, [])
            self.base.connect(entry["instance"], "D", "const0" if source == "tie0" else source)
            entry["D"] = source
            self.patches.append({"from": f"{entry['instance']}/D", "to": source,
                                 "gates": [gate[1] for gate in plan.gates], "fixed": [entry["register"]]})
            self.pending.discard(("register", entry["instance"]))
        self.base.sort()
        self.bsim.run()
        self.bsim_v.run()
        self.base_table()

    def next_state_net(self, flop):
        """A net of the new netlist, added if needed, with a register's next value."""
        new = self.new
        data = new.flops[flop]["inputs"]["D"]
        enables = [new.gates[icg][1]["ENA"] for icg in new.clock_gates(flop)]
        if not enables:
            return data
        # Gated registers hold their value when the gate is closed; a spare flop
        # on the free clock gets the same from a multiplexer on D.
        serial = len(new.gates)
        enable = enables[0]
        for other in enables[1:]:
            enable = self.new_gate("AND2", {"A": enable, "B": other})
        enable_inverse = self.new_gate("INV", {"A": enable})
        state = self.new_gate("INV", {"A": new.flops[flop]["outputs"]["QN"]})
        return self.new_gate("AO22", {"A1": enable, "A2": data, "B1": enable_inverse, "B2": state})

    def new_gate(self, kind, inputs):
        name = f"eco_new_{len(self.new.gates)}"
        net = f"{name}_y"
        self.new.add_instance(name, SPARE_MASTERS[kind], inputs, {"Y": net})
        self.new.position[name] = len(self.new.order)
        self.new.order.append(name)
        self.nsim.values.update(self.nsim.gate_outputs(name))
        self.nsim_v.values.update(self.nsim_v.gate_outputs(name))
        return net

    # -------------------------------------------------------------------------
    # Patches
    # -------------------------------------------------------------------------

    def observed_nets(self, point):
        kind, name = point
        if kind == "register":
            return self.base.observation_pins(name)
        if kind == "macro":
            instance, pin = name.split("/", 1)
            return [self.base.macros[instance][1].get(pin, "const0")]
        return [self.base.net(name)]

    def candidates(self, changed):
        counts = Counter()
        depth = {}
        direct = []
        for point in changed:
            nets = self.observed_nets(point)
            direct += nets
            for net, level in self.base.fanin(nets, CONE_DEPTH).items():
                counts[net] += 1
                depth[net] = min(level, depth.get(net, level))
        ranked = sorted(counts, key=lambda net: (-counts[net], depth[net]))
        chosen = []
        seen = set()
        for net in ranked[:CANDIDATES_PER_ROUND] + direct:
            if net in seen or net in self.excluded or net.startswith("const") or net == "tie0":
                continue
            if net in self.base.output_nets or net in self.base.constants:
                continue
            seen.add(net)
            chosen.append((net, None))
        # A register's own D pin alone, where its net is constant or shared
        for kind, name in changed:
            if kind == "register":
                chosen.append((self.base.flops[name]["inputs"].get("D", "const0"), (name, "D")))
        return chosen

    def required(self, net, pin, changed_set):
        """Values that a net, or one pin, must take for the points it reaches to match."""
        if pin is None:
            gates, points, reached = self.base.fanout(net, FANOUT_GATE_LIMIT)
            if gates is None:
                return None
            low = self.bsim.propagate({net: ZERO}, gates)
            high = self.bsim.propagate({net: ONES}, gates)
        else:
            # The pin goes to a probe net of its own while its values are tried.
            self.base.connect(*pin, "eco_probe")
            low = {"eco_probe": ZERO}
            high = {"eco_probe": ONES}
            points = [("register", pin[0])]
            reached = set()
        care = ZERO.copy()
        value = ZERO.copy()
        fixed = []
        for point in points:
            target = self.target.get(point)
            if target is None:
                continue
            with_low = ~(self.bsim.observe(point, low) ^ target)
            with_high = ~(self.bsim.observe(point, high) ^ target)
            if not np.array_equal(with_low | with_high, ONES):
                continue
            need_high = with_high & ~with_low
            need_low = with_low & ~with_high
            if (need_high & care & ~value).any() or (need_low & care & value).any():
                if pin is not None:
                    self.base.connect(*pin, net)
                return None
            care |= need_high | need_low
            value |= need_high
            if point in changed_set:
                fixed.append(point)
        if pin is not None:
            self.base.connect(*pin, net)
            self.base.loads.pop("eco_probe", None)
        if not fixed:
            return None
        return care, value, fixed, reached

    def best_source(self, net, care, value, reached):
        """Cheapest net, base or new, that takes the required values."""
        exclude = self.excluded | reached
        best = None
        for inverted in (False, True):
            wanted = ~value if inverted else value
            rows = np.nonzero(~(((self.base_matrix ^ wanted) & care).any(axis=1)))[0]
            for row in rows[:50]:
                candidate = self.base_names[row]
                if candidate in exclude or candidate == net:
                    continue
                cost = 1 if inverted else 0
                if best is None or cost < best[0]:
                    best = (cost, "base", candidate, inverted)
                break
        if best is not None and best[0] == 0:
            return best
        rows = np.nonzero(~(((self.new_matrix ^ value) & care).any(axis=1)))[0]
        tried = 0
        for row in rows:
            candidate = self.new_names[row]
            plan = Plan(exclude)
            source = self.build(candidate, plan)
            if source == "unmapped":
                continue
            cost = len(plan.gates)
            if best is None or cost < best[0]:
                best = (cost, "new", candidate, plan)
            tried += 1
            if tried >= 20 or cost <= 1:
                break
        return best

    def options(self, changed, changed_set, hurry):
        """Patches that fix some changed points on the search's words, as
        (score, -cost, net, pin, source, fixed). In a hurry the search ends at
        the first cheap patch that fixes every point."""
        options = []
        for net, pin in self.candidates(changed):
            need = self.required(net, pin, changed_set)
            if need is None:
                continue
            care, value, fixed, reached = need
            source = self.best_source(net, care, value, reached)
            if source is None:
                continue
            score = len(fixed) / (source[0] + 1)
            options.append((score, -source[0], net, pin, source, fixed))
            if hurry and len(fixed) == len(changed) and source[0] <= 1:
                break
        return options

    def validates(self, net, pin, source, fixed):
        """True if a patch fixes its points on the validation words and breaks
        no point that matched there."""
        cost, origin, candidate = source[:3]
        if origin == "base":
            value = self.bsim_v.values[candidate]
            if source[3]:
                value = ~value
        else:
            value = self.nsim_v.value(candidate)
        base = self.base
        if pin is None:
            gates, points, reached = base.fanout(net, FANOUT_GATE_LIMIT)
            if gates is None:
                return False
            overlay = self.bsim_v.propagate({net: value}, gates)
        else:
            base.connect(*pin, "eco_probe")
            overlay = {"eco_probe": value}
            points = [("register", pin[0])]
        try:
            for point in points:
                target = self.target_v.get(point)
                if target is None or point in self.pending:
                    continue
                if np.array_equal(self.bsim_v.observe(point, overlay), target):
                    continue
                if point in fixed or np.array_equal(self.bsim_v.observe(point), target):
                    return False
            return True
        finally:
            if pin is not None:
                base.connect(*pin, net)
                base.loads.pop("eco_probe", None)

    def patch(self):
        round_number = 0
        while True:
            changed = self.changed()
            if not changed:
                return
            round_number += 1
            started = time.time()
            changed_set = set(changed)
            chosen = None
            for hurry in (True, False):
                options = self.options(changed, changed_set, hurry)
                options.sort(key=lambda option: option[:2], reverse=True)
                rejected = 0
                for option in options:
                    if self.validates(option[2], option[3], option[4], option[5]):
                        chosen = option
                        break
                    rejected += 1
                if chosen is not None or len(options) == 0:
                    break
            if chosen is None:
                for point in changed:
                    self.findings.append(f"{point[0]} {point[1]}: no patch found")
                log(f"round {round_number}: {len(changed)} changed points, no patch found "
                    f"({rejected} failed validation)")
                return
            score, _, net, pin, source, fixed = chosen
            cost, origin, candidate = source[:3]
            if pin is None:
                loads = {load for load in self.base.loads[net] if load[1] != "SI"}
            else:
                loads = {pin}
            if origin == "base":
                plan = Plan(self.excluded)
                target = candidate
                if source[3]:
                    target = plan.add(self, "INV", {"A": candidate}, ~self.bsim.values[candidate])
            else:
                reached = self.base.fanout(net, 10 ** 9)[2] if pin is None else set()
                plan = Plan(self.excluded | reached)
                target = self.build(candidate, plan)
            self.commit(plan, [(net, target, loads)])
            self.patches.append({"from": net, "to": target, "gates": [gate[1] for gate in plan.gates],
                                 "fixed": sorted(point[1] for point in fixed)})
            log(f"round {round_number}: {len(changed)} changed, {len(options)} options, {rejected} rejected, "
                f"loads of {net} to {target} ({origin}, {len(plan.gates)} gates) "
                f"fix {len(fixed)}, {time.time() - started:.1f} s")

    def run(self):
        self.flip_revision()
        self.base_table()
        self.add_registers()
        before = self.changed()
        self.changed_before = before
        log(f"{len(before)} changed points, {len(self.added)} added and "
            f"{len(self.removed)} removed registers")
        self.patch()
        self.connect_registers()
        self.patch()
        self.unmatched = self.changed()
        self.check()

    def check(self):
        """Compares the patched base with the new netlist on fresh random words."""
        base_check = Simulation(self.base, salt="check:")
        for entry in self.edits["flops"]:
            base_check.set_flop(entry["instance"], variable("register:" + entry["register"], "check:"))
        base_check.run()
        new_check = Simulation(self.new, salt="check:")
        self.check_failures = [point for point, other in self.points.items()
                               if not np.array_equal(base_check.observe(point), new_check.observe(other))]
        log(f"check on fresh words: {len(self.check_failures)} of {len(self.points)} points differ")


# -----------------------------------------------------------------------------
# Spare assignment
# -----------------------------------------------------------------------------

SPARE_NAME_RE = re.compile(r"^(spare_\d+_\d+)_([a-z]+[a-z0-9]*?)(\d+)$")

# A gate whose own kind is free no nearer than this is built from other kinds
# where those are nearer, in um.
SUBSTITUTE_REACH = 30.0

# Other spare kinds that give a kind's function. Sources are the gate's own
# input pins, or @N for the output of step N; the last step drives the net.
SUBSTITUTES = {
    "INV":   [[("NAND2", {"A": "A", "B": "A"})], [("NOR2", {"A": "A", "B": "A"})]],
    "AND2":  [[("NAND2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "OR2":   [[("NOR2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "NAND2": [[("AND2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "NOR2":  [[("OR2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "XOR2":  [[("XNOR2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "XNOR2": [[("XOR2", {"A": "A", "B": "B"}), ("INV", {"A": "@0"})]],
    "AOI21": [[("AND2", {"A": "A1", "B": "A2"}), ("NOR2", {"A": "@0", "B": "B"})]],
    "OAI21": [[("OR2", {"A": "A1", "B": "A2"}), ("NAND2", {"A": "@0", "B": "B"})],
              [("NAND2", {"A": "A1", "B": "A1"}), ("NAND2", {"A": "A2", "B": "A2"}),
               ("NAND2", {"A": "@0", "B": "@1"}), ("NAND2", {"A": "@2", "B": "B"})]],
    "AO22":  [[("NAND2", {"A": "A1", "B": "A2"}), ("NAND2", {"A": "B1", "B": "B2"}),
               ("NAND2", {"A": "@0", "B": "@1"})]],
}


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


class SparePool:
    """Free spare cells of the base by kind, with their places and islands."""

    def __init__(self, model, places):
        self.model = model
        self.free = defaultdict(dict)   # kind: {instance: (x, y)}
        self.island = {}
        self.place = {}
        self.ties = []                  # (x, y, net)
        self.busy = []
        for name, master in sorted(model.spares.items()):
            match = SPARE_NAME_RE.match(name)
            if not match or name not in places:
                raise EcoError(f"spare {name} has no island name or no place in the DEF")
            kind = cell_kind(master)
            x, y = places[name][1], places[name][2]
            self.island[name] = match.group(1)
            self.place[name] = (x, y)
            if kind == "TIELO":
                self.ties.append((x, y, model.ties[name][1]))
            elif self.is_free(name):
                self.free[kind][name] = (x, y)
            else:
                self.busy.append(name)

    def is_free(self, name):
        model = self.model
        if name in model.flops:
            return model.flops[name]["inputs"].get("D") in model.constants
        if name not in model.gates:
            return False
        stem, inputs, outputs = model.gates[name]
        return all(net in model.constants for net in inputs.values()) \
            and not any(model.loads.get(net) for net in outputs.values())

    def nearest(self, kind, point, taken=()):
        best = None
        for name, place in self.free.get(kind, {}).items():
            if name in taken:
                continue
            gap = distance(place, point)
            if best is None or gap < best[0]:
                best = (gap, name)
        return best

    def take(self, kind, name):
        del self.free[kind][name]

    def give_back(self, kind, name):
        self.free[kind][name] = self.place[name]

    def zero_net(self, point):
        return min(self.ties, key=lambda tie: distance(tie, point))[2]

    def count(self, kind):
        return len(self.free.get(kind, {}))


class Assignment:
    """Real spare cells for the gates and flops that the patch added, each at
    the island nearest the pins that it connects."""

    def __init__(self, eco, netlist, places, pins):
        self.eco = eco
        self.base = eco.base
        self.netlist = netlist
        self.places = places
        self.pins = pins
        self.pool = SparePool(eco.base, places)
        self.nodes = sorted(name for name in self.base.masters if name.startswith("eco_")
                            and (name in self.base.gates or name in self.base.flops))
        self.kind = {name: cell_kind(self.base.masters[name]) for name in self.nodes}
        self.chosen = {}          # node: [(spare, kind, inputs, output)], inputs by source
        self.position = {}
        self.findings = []
        self.shortfalls = []

    # -------------------------------------------------------------------------
    # Wanted places
    # -------------------------------------------------------------------------

    def where(self, source):
        """Place of a base instance or port."""
        if source is None:
            return None
        if source.startswith("port:"):
            return self.pins.get(source[5:])
        entry = self.places.get(source)
        return (entry[1], entry[2]) if entry else None

    def neighbours(self, node):
        """Fixed places and other nodes that a node is wired to."""
        base = self.base
        if node in base.gates:
            inputs, outputs = base.gates[node][1], base.gates[node][2]
        else:
            inputs = {"D": base.flops[node]["inputs"]["D"]}
            outputs = base.flops[node]["outputs"]
        fixed, linked = [], []
        for net in inputs.values():
            if net in base.constants:
                continue
            source = base.driver.get(net)
            if source in self.kind:
                linked.append(source)
            else:
                place = self.where(source)
                if place:
                    fixed.append(place)
        for net in outputs.values():
            for instance, pin in base.loads.get(net, ()):
                if instance in self.kind:
                    linked.append(instance)
                else:
                    place = self.where(instance)
                    if place:
                        fixed.append(place)
            for port in base.output_nets.get(net, ()):
                if port in self.pins:
                    fixed.append(self.pins[port])
        return fixed, linked

    def wanted_places(self, assigned=None):
        """Centroid of each node's pins, nodes taken where they are assigned."""
        links = {node: self.neighbours(node) for node in self.nodes}
        place = {}
        for node, (fixed, linked) in links.items():
            if assigned and node in assigned:
                place[node] = assigned[node]
            elif fixed:
                place[node] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
        for _ in range(60):
            for node, (fixed, linked) in links.items():
                if assigned and node in assigned:
                    continue
                points = fixed + [place[other] for other in linked if other in place]
                if points:
                    place[node] = (sum(p[0] for p in points) / len(points),
                                   sum(p[1] for p in points) / len(points))
        everything = [entry[1:] for entry in self.places.values()]
        middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
        return {node: place.get(node, middle) for node in self.nodes}, links

    # -------------------------------------------------------------------------
    # Choice
    # -------------------------------------------------------------------------

    def pick(self, node, point):
        kind = self.kind[node]
        own = self.pool.nearest(kind, point)
        if own is not None and own[0] <= SUBSTITUTE_REACH:
            return [(own[1], kind, None)], own[0]
        for recipe in SUBSTITUTES.get(kind, []):
            taken = []
            gaps = []
            for step_kind, _ in recipe:
                found = self.pool.nearest(step_kind, point, taken)
                if found is None or found[0] > SUBSTITUTE_REACH:
                    break
                taken.append(found[1])
                gaps.append(found[0])
            else:
                return [(spare, step_kind, recipe[index][1]) for index, (spare, step_kind)
                        in enumerate(zip(taken, [step[0] for step in recipe]))], max(gaps)
        if own is None:
            return None, None
        return [(own[1], kind, None)], own[0]

    def run(self):
        wanted, links = self.wanted_places()
        order = sorted(self.nodes, key=lambda node: (self.kind[node] != "SDFH", -len(links[node][0])))
        for node in order:
            cells, gap = self.pick(node, wanted[node])
            if cells is None:
                self.shortfalls.append((self.kind[node], wanted[node], None))
                self.findings.append(f"no free spare {self.kind[node]} for {node} near "
                                     f"({wanted[node][0]:.1f}, {wanted[node][1]:.1f})")
                continue
            if len(cells) > 1:
                self.shortfalls.append((self.kind[node], wanted[node], "substituted"))
            elif gap > SUBSTITUTE_REACH:
                self.shortfalls.append((self.kind[node], wanted[node], f"{gap:.1f} um away"))
            for spare, kind, recipe in cells:
                self.pool.take(kind, spare)
            self.chosen[node] = cells

        # Two passes that move each plain choice to the free spare nearest
        # the centroid of its neighbours as they are now placed.
        for _ in range(2):
            placed = {node: self.pool.place[cells[-1][0]] for node, cells in self.chosen.items()}
            for node in order:
                cells = self.chosen.get(node)
                if not cells or len(cells) > 1 or cells[0][2] is not None:
                    continue
                others = {key: value for key, value in placed.items() if key != node}
                fixed, linked = links[node]
                points = fixed + [others[other] for other in linked if other in others]
                if not points:
                    continue
                point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                spare, kind, _ = cells[0]
                self.pool.give_back(kind, spare)
                gap, better = self.pool.nearest(kind, point)
                self.pool.take(kind, better)
                self.chosen[node] = [(better, kind, None)]
                placed[node] = self.pool.place[better]
        self.position = {node: self.pool.place[cells[-1][0]] for node, cells in self.chosen.items()}
        self.wanted = wanted

    # -------------------------------------------------------------------------
    # Edits on real cells and nets
    # -------------------------------------------------------------------------

    def edits(self):
        base = self.base
        rename = {}
        created = []
        connections = []
        spares = []

        for node, cells in self.chosen.items():
            if self.kind[node] == "SDFH":
                spare = cells[0][0]
                output = base.flops[spare]["outputs"].get("QN")
                if output is None:
                    output = f"{node}_qn"
                    created.append(output)
                    connections.append((spare, "QN", output))
                rename[base.flops[node]["outputs"]["QN"]] = output

        def real(net, instance):
            net = rename.get(net, net)
            if net == "const0":
                return self.pool.zero_net(self.where(instance) or self.position.get(instance, (0.0, 0.0)))
            return net

        for node, cells in sorted(self.chosen.items()):
            register = None
            if self.kind[node] == "SDFH":
                spare = cells[0][0]
                source = rename.get(base.flops[node]["inputs"]["D"], base.flops[node]["inputs"]["D"])
                if source != "const0":
                    connections.append((spare, "D", source))
                register = next(entry["register"] for entry in self.eco.edits["flops"]
                                if entry["instance"] == node)
            else:
                stem, inputs, outputs = base.gates[node]
                output = next(iter(outputs.values()))
                created.append(output)
                for index, (spare, kind, recipe) in enumerate(cells):
                    last = index == len(cells) - 1
                    step_output = output if last else f"{output}_{index}"
                    if not last:
                        created.append(step_output)
                    pins = {pin: pin for pin in inputs} if recipe is None else recipe
                    for pin, source in pins.items():
                        net = f"{output}_{source[1:]}" if source.startswith("@") else inputs[source]
                        net = rename.get(net, net)
                        if net != "const0":
                            connections.append((spare, pin, net))
                    connections.append((spare, "Y", step_output))
            for spare, kind, recipe in cells:
                place = self.pool.place[spare]
                spares.append({"instance": spare, "kind": kind, "island": self.pool.island[spare],
                               "for": register or node, "x": round(place[0], 3), "y": round(place[1], 3),
                               "from_wanted_um": round(distance(place, self.wanted[node]), 1)})

        # Base pins whose net the patch changed
        for (instance, pin), before in sorted(base.initial.items()):
            if instance.startswith("eco_"):
                continue
            if instance in base.gates:
                now = base.gates[instance][1].get(pin)
            elif instance in base.flops:
                now = base.flops[instance]["inputs"].get(pin)
            elif instance in base.macros:
                now = base.macros[instance][1].get(pin)
            else:
                continue
            if now != before:
                connections.append((instance, pin, real(now, instance)))

        for flip in self.eco.edits["flips"]:
            for instance, pin in flip["loads"]:
                connections.append((instance, pin, flip["to"]))

        # An input that the base left unread has lost its port buffer. The
        # loads that the patch gives it are moved behind a spare delay cell
        # at the pin, so that the port still drives one buffer.
        read = Counter(base.initial.values())
        for port in base.inputs:
            net = base.net(port)
            if read[net] or port in base.held or not any(edit[2] == net for edit in connections):
                continue
            point = self.pins.get(port, (0.0, 0.0))
            found = self.pool.nearest("HB1", point)
            if found is None:
                self.findings.append(f"no free spare delay cell to buffer port {port}")
                continue
            spare = found[1]
            self.pool.take("HB1", spare)
            buffered = "eco_" + re.sub(r"\W", "_", port).strip("_") + "_buffer"
            created.append(buffered)
            connections = [(instance, pin, buffered if target == net else target)
                           for instance, pin, target in connections]
            connections += [(spare, "A", net), (spare, "Y", buffered)]
            place = self.pool.place[spare]
            spares.append({"instance": spare, "kind": "HB1", "island": self.pool.island[spare],
                           "for": f"port {port}", "x": round(place[0], 3), "y": round(place[1], 3),
                           "from_wanted_um": round(distance(place, point), 1)})

        return {
            "nets": sorted(set(created)),
            "connect": [{"instance": instance, "pin": pin, "net": net} for instance, pin, net in connections],
            "spares": spares,
            "registers": [entry for entry in spares if entry["kind"] == "SDFH"],
            "flips": self.eco.edits["flips"],
        }


def verify_edits(netlist, cells, edits, new):
    """Applies the edits to the base netlist and compares every register,
    SRAM input and output with the new netlist, revision ties at their values,
    on words that the patch search never saw."""
    instances = dict(netlist.instances)
    for edit in edits["connect"]:
        name, pin, net = edit["instance"], edit["pin"], edit["net"]
        if name not in instances:
            raise EcoError(f"edit names {name}, which the base netlist lacks")
        master, connections = instances[name]
        connections = dict(connections)
        bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if pin not in connections and bus and bus.group(1) in connections:
            nets = list(connections[bus.group(1)])
            nets[len(nets) - 1 - int(bus.group(2))] = net
            connections[bus.group(1)] = nets
        else:
            connections[pin] = [net]
        instances[name] = (master, connections)
    patched = Netlist.__new__(Netlist)
    patched.path = netlist.path
    patched.ports = netlist.ports
    patched.aliases = netlist.aliases
    patched.instances = instances

    model = Model(patched, cells)
    simulation = Simulation(model, real_ties=True, salt="edits:")
    for entry in edits["registers"]:
        simulation.set_flop(entry["instance"], variable("register:" + entry["for"], "edits:"))
    simulation.run()
    reference = Simulation(new, real_ties=True, salt="edits:")

    pairs = [(("register", flop), ("register", new.registers[key]))
             for key, flop in model.registers.items() if key in new.registers]
    pairs += [(("register", entry["instance"]), ("register", new.registers[entry["for"]]))
              for entry in edits["registers"]]
    for name, (stem, inputs, outputs) in model.macros.items():
        for pin in new.macros.get(name, (None, {}))[1]:
            pairs.append((("macro", f"{name}/{pin}"), ("macro", f"{name}/{pin}")))
    pairs += [(("output", port), ("output", port)) for port in model.outputs if port in new.outputs]
    failures = [point for point, other in pairs
                if not np.array_equal(simulation.observe(point), reference.observe(other))]
    return failures, len(pairs)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def write_report(eco, path, arguments, assignment=None, edits=None, verified=None):
    gates = Counter(gate["kind"] for gate in eco.edits["gates"])
    lines = [
        f"base     {arguments.base}",
        f"new      {arguments.new}",
        "",
        f"registers added       {len(eco.added)}",
        f"registers removed     {len(eco.removed)}",
        f"points changed        {len(eco.changed_before)}",
        f"points still changed  {len(eco.unmatched)}",
        f"points that differ on fresh words {len(eco.check_failures)}",
        f"revision bits flipped {len(eco.edits['flips'])}",
        f"load moves            {len(eco.edits['moves'])}",
    ]
    if edits is not None:
        failures, points = verified
        lines += [
            f"pin connections       {len(edits['connect'])}",
            f"nets created          {len(edits['nets'])}",
            f"points that differ after the edits, ties at their values: {len(failures)} of {points}",
        ]
    lines += ["", "Mapped gates by kind"]
    if eco.edits["flops"]:
        lines.append(f"  SDFH   {len(eco.edits['flops'])}")
    for kind in SPARE_KINDS:
        if gates[kind]:
            lines.append(f"  {kind:<6} {gates[kind]}")
    lines.append(f"  total  {len(eco.edits['flops']) + sum(gates.values())}")

    if edits is not None:
        used = Counter(entry["kind"] for entry in edits["spares"])
        free = assignment.pool
        lines += ["", "Spare cells used, and left free, by kind"]
        for kind in ["SDFH"] + SPARE_KINDS:
            if used[kind] or free.count(kind):
                lines.append(f"  {kind:<6} {used[kind]:4d} {free.count(kind):6d}")
        lines += ["", "Spare cells used by island"]
        by_island = defaultdict(Counter)
        for entry in edits["spares"]:
            by_island[entry["island"]][entry["kind"]] += 1
        for island in sorted(by_island):
            kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(by_island[island].items()))
            lines.append(f"  {island}  {kinds}")
        gaps = [entry["from_wanted_um"] for entry in edits["spares"]]
        if gaps:
            lines.append(f"  distance from the pins' centroid: mean {sum(gaps) / len(gaps):.1f} um, "
                         f"most {max(gaps):.1f} um")
        lines += ["", "Shortfalls by kind and region (a gate whose kind was not free within "
                  f"{SUBSTITUTE_REACH:.0f} um)"]
        for kind, point, what in assignment.shortfalls:
            lines.append(f"  {kind:<6} near ({point[0]:.1f}, {point[1]:.1f}): {what or 'none free'}")
        if not assignment.shortfalls:
            lines.append("  none")
        lines += ["", "Registers and their spare flops"]
        lines += [f"  {entry['for']}  {entry['instance']}" for entry in edits["registers"]]

    lines += ["", "Registers added"] + [f"  {key}" for key in eco.added]
    lines += ["", "Registers removed"] + [f"  {key}" for key in eco.removed]
    lines += ["", "Revision bits flipped"]
    for flip in eco.edits["flips"]:
        lines.append(f"  METAL[{flip['bit']}]: {len(flip['loads'])} loads from {flip['from']} to {flip['to']}")
    lines += ["", "Patches (net or pin, new source, spare gates, points fixed)"]
    for patch in eco.patches:
        kinds = Counter(patch["gates"])
        gates = " ".join(f"{kind}x{count}" for kind, count in sorted(kinds.items())) or "none"
        fixed = patch["fixed"]
        shown = ", ".join(register_key(name) for name in fixed[:3]) + (f" and {len(fixed) - 3} more" if len(fixed) > 3 else "")
        lines.append(f"  {patch['from']} -> {patch['to']}: {gates}; fixes {shown}")
    findings = eco.findings + [f"{point[0]} {point[1]} still differs" for point in eco.unmatched]
    if assignment is not None:
        findings += assignment.findings
    if verified is not None:
        findings += [f"{point[0]} {point[1]} differs after the edits" for point in verified[0]]
    lines += ["", "Findings"] + [f"  {finding}" for finding in findings]
    if not findings:
        lines.append("  none")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return findings


def write_layout_edits(edits, path):
    """The edits as the layout stage reads them, one to a line."""
    lines = [f"net {net}" for net in edits["nets"]]
    lines += [f"connect {edit['instance']} {edit['pin']} {edit['net']}" for edit in edits["connect"]]
    lines += [f"register {entry['instance']} {entry['for']}" for entry in edits["registers"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_only(netlist, cells, new, arguments):
    """An ECO's final netlist against the mapping netlist: every register, the
    spare flops by the registers that they took, SRAM input and output."""
    with open(arguments.check) as handle:
        edits = json.load(handle)
    failures, points = verify_edits(netlist, cells, {"connect": [], "registers": edits["registers"]}, new)
    lines = [f"netlist  {arguments.base}", f"new      {arguments.new}", f"edits    {arguments.check}", "",
             f"points that differ, ties at their values: {len(failures)} of {points}"]
    lines += [f"  {kind} {name}" for kind, name in failures]
    with open(os.path.join(arguments.out, "check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"check: {len(failures)} of {points} points differ")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--check", metavar="EDITS",
                        help="compare BASE, a netlist with these edits made, with NEW, and patch nothing")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cells = library_cells(arguments.platform, os.path.join(arguments.out, "cells.json"))
    base_netlist = Netlist(arguments.base)
    base = Model(base_netlist, cells)
    new = Model(Netlist(arguments.new), cells)
    for model, path in ((base, arguments.base), (new, arguments.new)):
        if model.unknown:
            raise EcoError(f"{path}: cells without a Liberty function, such as {model.unknown[:3]}")
    if arguments.check:
        return check_only(base_netlist, cells, new, arguments)
    use_spare_masters(base)
    eco = Eco(base, new)
    eco.run()

    assignment = edits = verified = None
    if arguments.def_file:
        places, pins = read_def_places(arguments.def_file)
        assignment = Assignment(eco, base_netlist, places, pins)
        assignment.run()
        edits = assignment.edits()
        verified = verify_edits(base_netlist, cells, edits, new)
        log(f"{len(edits['spares'])} spare cells, {len(edits['connect'])} pin connections; "
            f"after the edits {len(verified[0])} of {verified[1]} points differ")
    with open(os.path.join(arguments.out, "edits.json"), "w") as handle:
        json.dump(edits if edits is not None else eco.edits, handle, indent=1)
    if edits is not None:
        write_layout_edits(edits, os.path.join(arguments.out, "edits.txt"))
    findings = write_report(eco, os.path.join(arguments.out, "report.txt"), arguments, assignment, edits, verified)
    log(f"report in {arguments.out}/report.txt")
    return 1 if findings or eco.check_failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_map: error: {error}", file=sys.stderr)
        sys.exit(2)

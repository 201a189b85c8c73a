#!/usr/bin/env python3
# =============================================================================
# read_views.py       Hand-off views read as the SoC reads them
# =============================================================================

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

EDGES = [
    ("desc_*", "west"), ("res_*", "west"), ("rec_*", "east"),
    ("reg_*", "south"), ("scan_*", "south"), ("clk", "south"), ("rst_n", "south"),
]
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYER = "M7"
CLOCK_TRANSITION_PS = 20.0
INPUT_TRANSITION_PS = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the outline and keep-out")
parser.add_argument("--slow", help="Liberty at SS")
parser.add_argument("--fast", help="Liberty at FF")
parser.add_argument("--sdc", help="functional SDC, for the port budgets")
parser.add_argument("--skew", help="port register latency report")
parser.add_argument("--config", help="sign-off configuration, for the inputs that the design leaves unread")
args = parser.parse_args()
timing_args = [args.slow, args.fast, args.sdc, args.skew, args.config]
if any(timing_args) and not all(timing_args):
    sys.exit("read_views: --slow, --fast, --sdc, --skew and --config go together")

failures = []


def check(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def edge_of(pattern_table, name):
    for pattern, edge in pattern_table:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def base(name):
    return name.split("[")[0]


# -----------------------------------------------------------------------------
# Outline and keep-out from the layout
# -----------------------------------------------------------------------------

units = die = None
keepout = {}
with open(args.def_file) as stream:
    in_blockages = False
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) / units for value in match.groups())
        if line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages:
            match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keepout[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
if die is None or any(layer not in keepout for layer in KEEPOUT_LAYERS):
    sys.exit(f"read_views: no outline or no keep-out on M1 to M4 in {args.def_file}")

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

size = None
pins = {}
obstructions = []
with open(args.lef) as stream:
    pin = layer = None
    in_obs = False
    for line in stream:
        text = line.strip()
        match = re.match(r"SIZE (\S+) BY (\S+) ;", text)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"PIN (\S+)", text)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "use": None, "shapes": []})
            continue
        if pin is not None:
            match = re.match(r"DIRECTION (\S+) ;", text)
            if match:
                pin["direction"] = match.group(1)
            match = re.match(r"USE (\S+) ;", text)
            if match:
                pin["use"] = match.group(1)
        if text == "OBS":
            in_obs, pin = True, None
        elif text == "END" and in_obs:
            in_obs = False
        elif re.match(r"END \S+", text) and pin is not None and text != "END":
            if text.split()[1] in pins:
                pin = None
        match = re.match(r"LAYER (\S+) ;", text)
        if match:
            layer = match.group(1)
        match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
        if match:
            rect = tuple(float(value) for value in match.groups())
            if in_obs:
                obstructions.append((layer, rect))
            elif pin is not None:
                pin["shapes"].append((layer, rect))

print(f"LEF {args.lef}")
check(size is not None and abs(size[0] - (die[2] - die[0])) < 1e-3 and abs(size[1] - (die[3] - die[1])) < 1e-3,
      f"size {size[0] if size else '?'} x {size[1] if size else '?'} um equals the layout's outline")

# Pins by interface and edge
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
groups = {}
for name, pin in sorted(signals.items()):
    edges = set()
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        if x0 <= die[0] + 1e-3:
            edges.add("west")
        if x1 >= die[2] - 1e-3:
            edges.add("east")
        if y0 <= die[1] + 1e-3:
            edges.add("south")
        if y1 >= die[3] - 1e-3:
            edges.add("north")
    layers = {layer for layer, _ in pin["shapes"]}
    group = groups.setdefault(base(name), {"count": 0, "edges": set(), "layers": set(), "direction": pin["direction"]})
    group["count"] += 1
    group["edges"] |= edges
    group["layers"] |= layers
for name, group in sorted(groups.items()):
    expected = edge_of(EDGES, name)
    check(group["edges"] == {expected},
          f"pin {name:<12} {group['count']:>4} x {group['direction']:<6} on {'/'.join(sorted(group['edges'])) or 'no edge'}"
          f" ({'/'.join(sorted(group['layers']))}), expected {expected}")

# Keep-out open on M1 to M4
for layer in KEEPOUT_LAYERS:
    kx0, ky0, kx1, ky1 = keepout[layer]
    blocked = [rect for shape_layer, rect in obstructions
               if shape_layer == layer and rect[0] < kx1 and rect[2] > kx0 and rect[1] < ky1 and rect[3] > ky0]
    blocked += [rect for pin in pins.values() for shape_layer, rect in pin["shapes"]
                if shape_layer == layer and rect[0] < kx1 and rect[2] > kx0 and rect[1] < ky1 and rect[3] > ky0]
    check(not blocked, f"keep-out ({kx0:.3f}, {ky0:.3f}) to ({kx1:.3f}, {ky1:.3f}) open on {layer}"
          + (f", {len(blocked)} shapes over it" if blocked else ""))

# Supply pins
for name in ("VDD", "VSS"):
    pin = pins.get(name)
    if pin is None:
        check(False, f"supply pin {name} present")
        continue
    layers = sorted({layer for layer, _ in pin["shapes"]})
    straps = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
    width = min((rect[2] - rect[0] for rect in straps), default=0)
    check(layers == [SUPPLY_LAYER] and straps,
          f"supply pin {name} on {'/'.join(layers)}: {len(straps)} straps of {width:.3f} um")

# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

def read_liberty(path):
    templates = {}
    cell_pins = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        indexes = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = list(zip(variables, indexes))
    cell = text[text.index('cell ("irec")'):]
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}(?=\n)', cell, re.S):
        name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body).group(1)
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}(?=\n|$)", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)";', block)
            kind = re.search(r"timing_type : (\w+);", block).group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", block, re.S):
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table.group(3))]
                tables[table.group(1)] = (table.group(2), rows)
            arcs.append({"related": related.group(1) if related else None, "kind": kind,
                         "early": "sdf_cond" in block, "tables": tables})
        cell_pins[name] = {"direction": direction, "arcs": arcs}
    return templates, cell_pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(templates, table, values):
    template, rows = table
    if template == "scalar":
        return rows[0][0]
    axes = templates[template]
    point = [values[variable] for variable, _ in axes]
    if len(axes) == 1:
        i0, i1, t = interpolate(axes[0][1], point[0])
        row = rows[0]
        return row[i0] + t * (row[i1] - row[i0])
    i0, i1, t = interpolate(axes[0][1], point[0])
    j0, j1, u = interpolate(axes[1][1], point[1])
    low = rows[i0][j0] + u * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + u * (rows[i1][j1] - rows[i1][j0])
    return low + t * (high - low)


def arc_value(templates, arcs, kinds, early, names, values, pick):
    found = [lookup(templates, arc["tables"][name], values)
             for arc in arcs if arc["kind"] in kinds and arc["early"] == early
             for name in names if name in arc["tables"]]
    return pick(found) if found else None


if args.slow:
    # Budgets from the functional SDC
    sdc_vars = {}
    budgets = {}
    clock_of = {}
    period = {}
    uncertainty = {}
    for line in open(args.sdc):
        line = line.split("#")[0].strip()
        match = re.match(r"create_clock -name (\S+)\s+-period (\S+)", line)
        if match:
            period[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold)\s+(\S+)", line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
        match = re.match(r"set (\w+)\s+\[at_mean_arrival (\w+)\]", line)
        if match:
            clock_of[match.group(1)] = match.group(2)
        match = re.match(r"set (\w+)\s+\[get_ports \{?([^}\]]*)\}?\]", line)
        if match:
            sdc_vars[match.group(1)] = match.group(2).split()
        match = re.match(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-max\s+(\S+)\s+(.*)$", line)
        if match and match.group(2) in clock_of:
            target = match.group(4)
            ports = sdc_vars.get(target[1:], []) if target.startswith("$") else \
                re.match(r"\[get_ports \{?([^}\]]*)\}?\]", target).group(1).split()
            for port in ports:
                if "%" not in port:
                    budgets[port] = (clock_of[match.group(2)], float(match.group(3)))

    # Port register latency, which the SoC balances its clock to
    latency = {}
    for line in open(args.skew):
        match = re.match(r"(clk|reg_clk)\s+(slow|fast)\s+\d+\s+\S+\s+(\S+)\s+\S+\s+\d+", line)
        if match:
            latency[(match.group(1), match.group(2))] = float(match.group(3))
    if len(latency) != 4:
        sys.exit(f"read_views: port register latencies missing from {args.skew}")

    with open(args.config, "rb") as stream:
        unread = {name for allow in tomllib.load(stream).get("allow", [])
                  if allow.get("what") == "unread_input" for name in allow.get("names", [])}

    slow_templates, slow_pins = read_liberty(args.slow)
    fast_templates, fast_pins = read_liberty(args.fast)
    print(f"\nLiberty {args.slow} and {args.fast}")
    liberty_names = set(slow_pins)
    lef_names = set(signals)
    check(liberty_names == lef_names and set(fast_pins) == lef_names,
          f"{len(lef_names)} signal pins in the LEF, {len(slow_pins)} and {len(fast_pins)} in the models")

    for clock in ("clk", "reg_clk"):
        for corner, templates, cell_pins in (("slow", slow_templates, slow_pins), ("fast", fast_templates, fast_pins)):
            arcs = cell_pins.get(clock, {"arcs": []})["arcs"]
            values = {"input_net_transition": CLOCK_TRANSITION_PS, "related_pin_transition": CLOCK_TRANSITION_PS}
            low = arc_value(templates, arcs, {"min_clock_tree_path"}, False, ["cell_rise"], values, min)
            high = arc_value(templates, arcs, {"max_clock_tree_path"}, False, ["cell_rise"], values, max)
            check(low is not None and high is not None,
                  f"clock {clock:<7} {corner}: insertion {low if low is None else round(low, 1)} to "
                  f"{high if high is None else round(high, 1)} ps, port registers at "
                  f"{latency[(clock, corner)]:.1f} ps")

    # Margins against the budgets: setup at SS, hold at FF. Each model gives
    # late times in plain arcs and early times in arcs with a condition.
    rows = {}
    for name in sorted(lef_names):
        if name in ("clk", "reg_clk") or name.startswith("scan_"):
            continue
        port = base(name)
        budget = budgets.get(name) or budgets.get(port) or next(
            (value for pattern, value in budgets.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if budget is None:
            check(False, f"port {name} has a budget in {args.sdc}")
            continue
        clock, external = budget
        slow_arcs = slow_pins[name]["arcs"]
        fast_arcs = fast_pins[name]["arcs"]
        direction = slow_pins[name]["direction"]
        values = {"related_pin_transition": CLOCK_TRANSITION_PS, "constrained_pin_transition": INPUT_TRANSITION_PS,
                  "input_net_transition": CLOCK_TRANSITION_PS, "total_output_net_capacitance": 10.0}
        related = {arc["related"] for arc in slow_arcs + fast_arcs if arc["related"]}
        if direction == "input":
            setup = arc_value(slow_templates, slow_arcs, {"setup_rising"}, False,
                              ["rise_constraint", "fall_constraint"], values, max)
            hold = arc_value(fast_templates, fast_arcs, {"hold_rising"}, False,
                             ["rise_constraint", "fall_constraint"], values, max)
            if setup is None or hold is None:
                setup_margin = hold_margin = None
            else:
                setup_margin = period[clock] - uncertainty["setup"] - setup - latency[(clock, "slow")] - external
                hold_margin = latency[(clock, "fast")] - hold - uncertainty["hold"]
        else:
            late = arc_value(slow_templates, slow_arcs, {"rising_edge"}, False, ["cell_rise", "cell_fall"], values, max)
            early = arc_value(fast_templates, fast_arcs, {"rising_edge"}, True, ["cell_rise", "cell_fall"], values, min)
            if late is None or early is None:
                setup_margin = hold_margin = None
            else:
                setup_margin = period[clock] - uncertainty["setup"] + latency[(clock, "slow")] - late - external
                hold_margin = early - latency[(clock, "fast")] - uncertainty["hold"]
        row = rows.setdefault((port, direction), {"count": 0, "clocks": set(), "setup": [], "hold": [],
                                                  "budget": external, "missing": 0, "unread": 0})
        row["count"] += 1
        row["clocks"] |= related
        if setup_margin is None and name in unread and not slow_arcs and not fast_arcs:
            row["unread"] += 1
        elif setup_margin is None:
            row["missing"] += 1
        else:
            row["setup"].append(setup_margin)
            row["hold"].append(hold_margin)

    print(f"\nmargins at {CLOCK_TRANSITION_PS:.0f} ps clock and input transitions and 10 fF loads, ps")
    for (port, direction), row in sorted(rows.items()):
        ok = row["missing"] == 0 and row["clocks"] and min(row["setup"]) >= 0 and min(row["hold"]) >= 0
        setup = f"{min(row['setup']):7.1f}" if row["setup"] else "      -"
        hold = f"{min(row['hold']):7.1f}" if row["hold"] else "      -"
        check(ok, f"port {port:<12} {row['count']:>4} x {direction:<6} clock {'/'.join(sorted(row['clocks'])) or 'none':<8}"
              f" budget {row['budget']:6.0f}  setup margin {setup}  hold margin {hold}"
              + (f"  {row['missing']} without arcs" if row["missing"] else "")
              + (f"  {row['unread']} unread by the design" if row["unread"] else ""))

print()
if failures:
    print(f"read_views: {len(failures)} failures")
    sys.exit(1)
print("read_views: every item passes")

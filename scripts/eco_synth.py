#!/usr/bin/env python3
# =============================================================================
# eco_synth.py        Synthesized netlist of a metal-only ECO
# =============================================================================
"""Usage: eco_synth.py --base BASE_SYNTH.v --new MAP.v --out OUT.v [--report FILE]
       eco_synth.py --check NETLIST.v --new MAP.v [--report FILE]

BASE_SYNTH.v is the base layout's synthesized netlist and MAP.v the changed
RTL synthesized onto the spare kinds. OUT.v is the base netlist with the same
logical change made to it, for the equivalence check of the ECO's layout.
"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_map
from eco_map import Eco, EcoError, Model, Netlist, cell_kind, cell_stem

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
BUS_PIN = re.compile(r"^(\w+)\[(\d+)\]$")
PIN_RE = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
TOKEN_RE = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+\s|[^\\;/]+|/|;", re.S)

# Constant nets of the new cells, one tie cell each
CONSTANT_TIES = {"const0": ("TIELO", "eco_tie_low", "eco_net_low"),
                 "const1": ("TIEHI", "eco_tie_high", "eco_net_high")}


def log(message):
    print(f"eco_synth: {message}", flush=True)


# -----------------------------------------------------------------------------
# Verilog names
# -----------------------------------------------------------------------------

def verilog_name(name, ports):
    """A net or instance as written: plain, a port bit, or escaped."""
    if SIMPLE_NAME.match(name):
        return name
    bit = PORT_BIT.match(name)
    if bit and bit.group(1) in ports:
        return name
    return "\\" + name + " "


def tie_master(master, kind):
    """Tie cell of another value with the same drive and flavour."""
    other = master.replace(cell_kind(master), kind, 1)
    if other == master:
        raise EcoError(f"no {kind} beside {master}")
    return other


def output_pin(cells, master):
    pins = cells[cell_stem(master)]["pins"]
    return next(pin for pin, entry in pins.items() if entry["direction"] == "output")


# -----------------------------------------------------------------------------
# Patch on the synthesized base
# -----------------------------------------------------------------------------

def add_alternative_ties(base, cells):
    """Gives each revision tie the alternative tie of the other value that
    the layout places beside it, where the netlist has none."""
    added = {}
    for key, (name, value, net, bit) in sorted(base.revision_ties.items()):
        alternative = f"revision_metal_{bit}_alt"
        if alternative in base.ties:
            continue
        master = tie_master(base.masters[name], "TIELO" if value else "TIEHI")
        other = f"revision_metal_{bit}_other"
        base.add_instance(alternative, master, {}, {output_pin(cells, master): other})
        added[alternative] = other
    return added


def clock_root(model, net):
    """Clock port behind a register's clock pin, through clock gates and buffers."""
    for _ in range(64):
        source = model.driver.get(net)
        if source is None:
            break
        if source.startswith("port:"):
            return source[5:]
        stem, inputs, outputs = model.gates.get(source, (None, {}, {}))
        if stem == "ICG":
            net = inputs["CLK"]
        elif stem and cell_kind(stem) in eco_map.PASS_KINDS:
            net = next(iter(inputs.values()))
        else:
            break
    raise EcoError(f"clock net {net} is not traced to a port")


def patch_plan(base, new, eco, alternatives, cells):
    """Pin changes on base instances and the cells to add, from the patched
    model. Each instance is written with the pins that it has now, so that
    loads moved after a gate was added are kept."""
    changes = {}
    for flip in eco.edits["flips"]:
        for instance, pin in flip["loads"]:
            changes[(instance, pin)] = flip["to"]
    for (instance, pin), before in base.initial.items():
        if instance in base.gates:
            now = base.gates[instance][1].get(pin)
        elif instance in base.flops:
            now = base.flops[instance]["inputs"].get(pin)
        elif instance in base.macros:
            now = base.macros[instance][1].get(pin)
        else:
            continue
        if now != before:
            changes[(instance, pin)] = now

    added = []
    for gate in eco.edits["gates"]:
        name = gate["instance"]
        stem, inputs, outputs = base.gates[name]
        added.append((name, base.masters[name], dict(inputs), dict(outputs)))

    # New registers keep their RTL names and run on the free clock; the
    # mapper has put their clock gates into D.
    renamed = {}
    for entry in eco.edits["flops"]:
        name, key = entry["instance"], entry["register"]
        if key in base.masters:
            raise EcoError(f"register {key} is already an instance of the base")
        flop = base.flops[name]
        inputs = dict(flop["inputs"])
        inputs["CLK"] = base.net(clock_root(new, new.flops[new.registers[key]]["inputs"]["CLK"]))
        added.append((key, base.masters[name], inputs, dict(flop["outputs"])))
        renamed[name] = key

    used = {flip["to"] for flip in eco.edits["flips"]}
    for alternative, net in alternatives.items():
        if net in used:
            master = base.masters[alternative]
            added.append((alternative, master, {}, {output_pin(cells, master): net}))

    # Constant inputs of moved pins and new cells
    ties = [base.masters[entry[0]] for entry in base.revision_ties.values()]
    reference = ties[0] if ties else "TIELOx1_ASAP7_75t_R"
    constants = {net for net in changes.values() if net in CONSTANT_TIES}
    for _, _, inputs, _ in added:
        constants |= {net for net in inputs.values() if net in CONSTANT_TIES}
    renames = {net: CONSTANT_TIES[net][2] for net in constants}
    changes = {pin: renames.get(net, net) for pin, net in changes.items()}
    added = [(name, master, {pin: renames.get(net, net) for pin, net in inputs.items()}, outputs)
             for name, master, inputs, outputs in added]
    for net in sorted(constants):
        kind, instance, output = CONSTANT_TIES[net]
        master = reference if cell_kind(reference) == kind else tie_master(reference, kind)
        added.append((instance, master, {}, {output_pin(cells, master): output}))
    return changes, added, renamed


# -----------------------------------------------------------------------------
# Netlist text
# -----------------------------------------------------------------------------

def statements(text):
    """Start, end and text of each statement, comments skipped."""
    begin = None
    parts = []
    for match in TOKEN_RE.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield begin, match.end(), "".join(parts)
            begin = None
            parts = []
            continue
        if begin is None:
            if not token.strip():
                continue
            begin = match.start() + len(token) - len(token.lstrip())
        parts.append(token)


def rewrite_pins(statement, pins, ports):
    """One instance statement with some pins, or bits of bus pins, on other nets."""
    wanted = {}
    for pin, net in pins.items():
        bus = BUS_PIN.match(pin)
        if bus:
            wanted.setdefault(bus.group(1), {})[int(bus.group(2))] = net
        else:
            wanted[pin] = net
    done = set()

    def replace(match):
        pin = match.group(1)
        if pin not in wanted:
            return match.group(0)
        done.add(pin)
        change = wanted[pin]
        if not isinstance(change, dict):
            return f".{pin}({verilog_name(change, ports)})"
        text = match.group(2).strip()
        if text.startswith("{"):
            parts = re.findall(r"\\\S+\s|[^,\s{}]+", text[1:text.rindex("}")])
        else:
            parts = [text]
        for index, net in change.items():
            parts[len(parts) - 1 - index] = verilog_name(net, ports)
        return ".%s({ %s })" % (pin, " , ".join(part.strip() for part in parts))

    rewritten = PIN_RE.sub(replace, statement)
    missing = [pin for pin in wanted if pin not in done]
    if any(isinstance(wanted[pin], dict) for pin in missing):
        raise EcoError(f"bus pins {missing} are not connected in the base")
    if missing:
        closing = rewritten.rindex(")")
        extra = "".join(f",\n    .{pin}({verilog_name(wanted[pin], ports)})" for pin in missing)
        rewritten = rewritten[:closing].rstrip() + extra + "\n  " + rewritten[closing:]
    return rewritten


def instance_text(name, master, inputs, outputs, ports):
    pins = sorted(outputs.items()) + sorted(inputs.items())
    lines = [f"  {master} {verilog_name(name, ports)} ("]
    lines.append(",\n".join(f"    .{pin}({verilog_name(net, ports)})" for pin, net in pins))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def write_netlist(base_path, new_path, out_path, netlist, changes, added):
    with open(base_path) as handle:
        text = handle.read()
    ports = set(netlist.ports)

    by_instance = {}
    for (instance, pin), net in changes.items():
        by_instance.setdefault(instance, {})[pin] = net

    clashes = sorted(name for name, _, _, _ in added if name in netlist.instances)
    if clashes:
        raise EcoError(f"new cells named like base cells: {clashes[:5]}")

    edits = []
    last_declaration = None
    found = set()
    for begin, end, statement in statements(text):
        words = statement.split(None, 2)
        if not words or words[0] in ("module", "assign", "endmodule") or len(words) < 2:
            continue
        if words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            last_declaration = end
            continue
        name = eco_map.plain_name(re.match(r"\s*\S+\s+(\\\S+\s|[^\s(]+)", statement).group(1))
        if name in by_instance:
            edits.append((begin, end, rewrite_pins(text[begin:end], by_instance[name], ports)))
            found.add(name)
    if last_declaration is None:
        raise EcoError(f"{base_path} declares no ports or wires")
    missing = set(by_instance) - found
    if missing:
        raise EcoError(f"instances not found in {base_path}: {sorted(missing)[:5]}")

    nets = sorted({net for _, _, _, outputs in added for net in outputs.values()})
    declarations = "".join(f"\n  wire {verilog_name(net, ports)};" for net in nets)
    cells = "".join(instance_text(*entry, ports) for entry in added)
    closing = text.rindex("endmodule")

    pieces = [f"// Generated by scripts/eco_synth.py from {base_path} and {new_path}\n"]
    position = 0
    for begin, end, replacement in sorted(edits + [(last_declaration, last_declaration, declarations),
                                                 (closing, closing, cells)]):
        pieces.append(text[position:begin])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))


# -----------------------------------------------------------------------------
# Comparison with the mapping netlist
# -----------------------------------------------------------------------------

def compare(path, new_path, cells, base_netlist=None, added=()):
    """Every register, SRAM input and output of a netlist against the mapping
    netlist, revision ties at their values, on words that the search never saw.
    With the base netlist, also every base cell kept with its own master."""
    netlist = Netlist(path)
    model = Model(netlist, cells)
    if model.unknown:
        raise EcoError(f"{path}: cells without a Liberty function, such as {model.unknown[:3]}")
    new = Model(Netlist(new_path), cells)
    failures, points = eco_map.verify_edits(netlist, cells, {"connect": [], "registers": []}, new)
    lines = [f"points that differ, ties at their values: {len(failures)} of {points}"]
    lines += [f"  {kind} {name}" for kind, name in failures]
    if base_netlist is not None:
        changed = [name for name, (master, _) in base_netlist.instances.items()
                   if netlist.instances.get(name, (None,))[0] != master]
        extra = sorted(set(netlist.instances) - set(base_netlist.instances))
        lines.append(f"base cells missing or changed: {len(changed)}")
        lines += [f"  {name}" for name in changed[:20]]
        lines.append(f"cells added: {len(extra)}")
        unexpected = sorted(set(extra) - set(added))
        lines += [f"  unexpected {name}" for name in unexpected]
        failures = failures + changed + unexpected
    return failures, lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", help="synthesized netlist of the base layout")
    parser.add_argument("--new", required=True, help="changed RTL synthesized onto the spare kinds")
    parser.add_argument("--out", help="synthesized netlist of the ECO to write")
    parser.add_argument("--check", metavar="NETLIST", help="compare NETLIST with NEW, and write nothing else")
    parser.add_argument("--report", help="report file (default: beside the netlist, .txt)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    if bool(arguments.check) == bool(arguments.base and arguments.out):
        parser.error("give either --base and --out, or --check")
    target = arguments.check or arguments.out
    report = arguments.report or os.path.splitext(target)[0] + ".txt"
    folder = os.path.dirname(os.path.abspath(report))
    os.makedirs(folder, exist_ok=True)
    cells = eco_map.library_cells(arguments.platform, os.path.join(folder, "cells.json"))
    started = time.time()

    if arguments.check:
        failures, lines = compare(arguments.check, arguments.new, cells)
        lines = [f"netlist  {arguments.check}", f"new      {arguments.new}", ""] + lines
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log(lines[3])
        log(f"report in {report}, {time.time() - started:.0f} s")
        return 1 if failures else 0

    # Patch search
    base_netlist = Netlist(arguments.base)
    base = Model(base_netlist, cells)
    new = Model(Netlist(arguments.new), cells)
    for model, path in ((base, arguments.base), (new, arguments.new)):
        if model.unknown:
            raise EcoError(f"{path}: cells without a Liberty function, such as {model.unknown[:3]}")
    alternatives = add_alternative_ties(base, cells)
    eco = Eco(base, new)
    eco.run()
    problems = list(eco.findings)
    problems += [f"{point[0]} {point[1]} still differs" for point in eco.unmatched]
    problems += [f"{point[0]} {point[1]} differs on fresh words" for point in eco.check_failures]
    if problems:
        for problem in problems[:20]:
            log(problem)
        raise EcoError(f"the patch search left {len(problems)} findings, and no netlist is written")

    # Netlist
    changes, added, renamed = patch_plan(base, new, eco, alternatives, cells)
    write_netlist(arguments.base, arguments.new, arguments.out, base_netlist, changes, added)
    log(f"{arguments.out}: {len(changes)} pins moved, {len(added)} cells added")

    # Read back and compare
    failures, lines = compare(arguments.out, arguments.new, cells, base_netlist, [entry[0] for entry in added])
    flips = [f"  METAL[{flip['bit']}]: {len(flip['loads'])} loads from {flip['from']} to {flip['to']} "
             f"({flip['alternative']})" for flip in eco.edits["flips"]]
    summary = [
        f"base     {arguments.base}",
        f"new      {arguments.new}",
        f"netlist  {arguments.out}",
        "",
        f"registers added       {len(eco.added)}",
        f"registers removed     {len(eco.removed)}",
        f"points changed        {len(eco.changed_before)}",
        f"revision bits flipped {len(eco.edits['flips'])}",
        f"pins moved            {len(changes)}",
        f"cells added           {len(added)}",
        "",
        "Revision bits flipped",
    ] + (flips or ["  none"])
    summary += ["", "Patches (net or pin, new source, gates, points fixed)"]
    for patch in eco.patches:
        fixed = patch["fixed"]
        shown = ", ".join(fixed[:3]) + (f" and {len(fixed) - 3} more" if len(fixed) > 3 else "")
        summary.append(f"  {patch['from']} -> {patch['to']}: {' '.join(patch['gates']) or 'none'}; fixes {shown}")
    summary += ["", "Pins moved"] + [f"  {instance}/{pin} -> {net}" for (instance, pin), net in sorted(changes.items())]
    summary += ["", "Cells added"] + [f"  {name} {master}" for name, master, _, _ in added]
    summary += ["", "Registers added, by their spare flops in the mapper"]
    summary += [f"  {key} ({name})" for key, name in sorted((key, name) for name, key in renamed.items())] \
        or ["  none"]
    summary += ["", "Read back"] + lines
    with open(report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    log(lines[0])
    log(f"report in {report}, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_synth: error: {error}", file=sys.stderr)
        sys.exit(2)

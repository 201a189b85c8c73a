#!/usr/bin/env python3
# =============================================================================
# spare_report.py     Spare cells of a placed design by island
# =============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402

ISLAND = re.compile(r"^(spare_\d+_\d+)_([a-z]+?)(\d+)$")
TIE_NET = re.compile(r"^spare_\d+_\d+_zero\d+$")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-um", type=float, default=25.0,
                        help="largest distance allowed from a register to an island centre")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]

    pin_net = {}
    for net, connections in nets.items():
        if net.endswith("\0layers"):
            continue
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # Islands and their cells
    islands = defaultdict(list)
    for name, entry in components.items():
        match = ISLAND.match(name)
        if match:
            islands[match.group(1)].append((name, match.group(2), entry))
    if not islands:
        print("FAIL  spare cells: no spare island in %s" % args.def_file)
        return 1

    by_master = Counter()
    by_kind = Counter()
    used = []
    area = 0.0
    centres = {}
    for island, cells in sorted(islands.items()):
        xs, ys = [], []
        for name, kind, entry in cells:
            master = entry["master"]
            width, height = masters[master]["size"]
            by_master[master] += 1
            by_kind[kind] += 1
            area += width * height
            x, y = entry["placed"]
            xs += [x, x + width]
            ys += [y, y + height]
            if kind == "tielo":
                continue
            inputs = [pin for pin, direction in masters[master]["pins"].items()
                      if direction == "INPUT" and pin not in ("CLK", "SE", "SI", "VDD", "VSS")]
            if any(not TIE_NET.match(pin_net.get((name, pin), "")) for pin in inputs):
                used.append((island, name, master))
        centres[island] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    # Registers of the design and their nearest island
    distances = []
    for name, entry in components.items():
        if name.startswith("spare_") or entry["placed"] is None:
            continue
        if "SI" not in masters.get(entry["master"], {}).get("pins", {}):
            continue
        x, y = entry["placed"]
        distances.append((min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()), name))
    distances.sort()

    cell_area = 0.0
    macro_area = 0.0
    for name, entry in components.items():
        master = masters.get(entry["master"])
        if master is None or master["class"].startswith("CORE WELLTAP") or "FILLER" in entry["master"]:
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    total = sum(by_master.values())
    print("spare cells: %d in %d islands, %.1f um2" % (total, len(islands), area))
    print("  %-24s %6s" % ("cell", "count"))
    for master, count in sorted(by_master.items()):
        print("  %-24s %6d" % (master, count))
    print("utilization: cells %.1f um2 (spares %.1f), SRAMs %.1f um2, die %.1f um2: %.2f%%, %.2f%% without spares"
          % (cell_area, area, macro_area, die_area, 100.0 * (cell_area + macro_area) / die_area,
             100.0 * (cell_area - area + macro_area) / die_area))
    if distances:
        middle = distances[len(distances) // 2][0]
        print("register to island centre: %d registers, median %.1f um, largest %.1f um (%s)"
              % (len(distances), middle, distances[-1][0], distances[-1][1]))
    print("spares in use: %d" % len(used))
    for island, name, master in used:
        print("  %s %s" % (name, master))
    for island, (x, y) in sorted(centres.items()):
        counts = Counter(kind for _, kind, _ in islands[island])
        print("  %s at (%.1f, %.1f): %d cells, %d flops" % (island, x, y, len(islands[island]), counts["flop"]))

    if distances and distances[-1][0] > args.limit_um:
        print("FAIL  spare reach: a register lies %.1f um from the nearest island, over %.1f um"
              % (distances[-1][0], args.limit_um))
        return 1
    print("PASS  spare reach: every register within %.1f um of an island" % args.limit_um)
    return 0


if __name__ == "__main__":
    sys.exit(main())

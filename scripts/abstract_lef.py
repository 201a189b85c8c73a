#!/usr/bin/env python3
# =============================================================================
# abstract_lef.py     Hand-off abstract from the written LEF
# =============================================================================

import argparse
import re
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYER = "M7"

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Keep-out from the layout's routing blockages
# -----------------------------------------------------------------------------

units = None
die = None
keepout = {}
in_blockages = False
with open(args.def_file) as stream:
    for line in stream:
        if units is None:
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
            if match and match.group(1) in KEEPOUT_LAYERS:
                box = tuple(int(value) / units for value in match.groups()[1:])
                keepout.setdefault(match.group(1), []).append(box)
missing = [layer for layer in KEEPOUT_LAYERS if layer not in keepout]
if units is None or die is None or missing:
    sys.exit(f"abstract_lef: no outline or no keep-out blockage on {' '.join(missing) or 'any layer'} in {args.def_file}")

# A keep-out side on the outline is carried past it, because the written
# obstructions overhang the outline by a fraction of a track.
for layer, holes in keepout.items():
    keepout[layer] = [(x0 - 1 if x0 <= die[0] else x0, y0 - 1 if y0 <= die[1] else y0,
                       x1 + 1 if x1 >= die[2] else x1, y1 + 1 if y1 >= die[3] else y1)
                      for x0, y0, x1, y1 in holes]


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if hx0 > x0:
        pieces.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
    if hx1 < x1:
        pieces.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return pieces


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------

# Supply pins keep their M7 straps only, because the rails and the lower
# stripes lie under the obstructions and the SoC connects on M7 alone.
# Obstructions on M1 to M4 leave the keep-out open for the SoC's monitor.
output = []
section = None
layer = None
cut = 0
with open(args.lef) as stream:
    for line in stream:
        stripped = line.strip()
        match = re.match(r"PIN (\S+)", stripped)
        if match:
            section = "supply" if match.group(1) in ("VDD", "VSS") else "pin"
        elif stripped == "OBS":
            section = "obs"
        elif re.match(r"END\b", stripped) and section == "obs" and stripped == "END":
            section = None
        match = re.match(r"LAYER (\S+) ;", stripped)
        if match:
            layer = match.group(1)
            if section == "supply" and layer != SUPPLY_LAYER:
                continue
        match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", stripped)
        if match and section == "supply" and layer != SUPPLY_LAYER:
            continue
        if match and section == "obs" and layer in KEEPOUT_LAYERS:
            pieces = [tuple(float(value) for value in match.groups())]
            for hole in keepout[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(f"{indent}RECT  {' '.join(fmt(value) for value in piece)} ;\n")
            cut += 1
            continue
        output.append(line)

if cut < len(KEEPOUT_LAYERS):
    sys.exit(f"abstract_lef: found {cut} obstructions on M1 to M4 in {args.lef}, expected at least {len(KEEPOUT_LAYERS)}")
with open(args.output, "w") as stream:
    stream.writelines(output)
print(f"abstract_lef: keep-out cut from {cut} obstructions on {' '.join(KEEPOUT_LAYERS)}, supply pins on {SUPPLY_LAYER} only")

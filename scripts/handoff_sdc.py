#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py      Hand-off SDC of one mode and corner
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="committed SDC of the mode")
parser.add_argument("--signed", required=True, help="constraints as the sign-off run read them at the corner")
parser.add_argument("--corner", required=True, help="corner name for the banner, SS or FF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reference pins as signed off
#
# Sign-off resolves the helper once for each mode and corner, on its own
# extraction, and writes the constraints as it read them. Every port delay of
# one clock there names the same reference pin.
DELAY = re.compile(r"^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(.+?)\}\]")

signed = Path(args.signed)
if not signed.is_file():
    sys.exit(f"handoff_sdc: {signed} is missing; run the sign-off command first")
pins = {}
for line in signed.read_text().splitlines():
    match = DELAY.match(line)
    if not match:
        continue
    reference = REFERENCE.search(line)
    pins.setdefault(match.group(2), set()).add(reference.group(1) if reference else None)
for clock, found in sorted(pins.items()):
    if len(found) != 1:
        sys.exit(f"handoff_sdc: {signed} gives {clock} {len(found)} reference pins")
pins = {clock: found.pop() for clock, found in pins.items()}
if not pins:
    sys.exit(f"handoff_sdc: {signed} holds no port delay")

# Hand-off copy
#
# The copy keeps the committed text, with the helper's source line dropped
# and each call written out as the clock and reference pin that sign-off
# used at this corner.
CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")


def resolved(match):
    clock = match.group(1)
    if clock not in pins:
        sys.exit(f"handoff_sdc: {signed} times no port on {clock}")
    if pins[clock] is None:
        return f"[list -clock {clock}]"
    return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"


lines = []
for line in Path(args.sdc).read_text().splitlines():
    banner = re.match(r"^#\s+(\S+\.sdc)\s+(.*)$", line)
    if banner:
        line = f"# {Path(args.out).name:<19} {banner.group(2)} at {args.corner}, as signed off"
    elif re.match(r"^\s*source\s", line):
        line = f"# Each reference pin is the one that sign-off took at {args.corner}."
    else:
        line = CALL.sub(resolved, line)
    if not line.lstrip().startswith("#") and re.search(r"at_mean_arrival|mean_clock_arrival|^\s*source\s", line):
        sys.exit(f"handoff_sdc: '{line.strip()}' is left in the copy of {args.sdc}")
    lines.append(line)

Path(args.out).write_text("\n".join(lines) + "\n")
print(f"handoff_sdc: {Path(args.out).name} " + ", ".join(f"{clock} from {pin}" for clock, pin in sorted(pins.items())))

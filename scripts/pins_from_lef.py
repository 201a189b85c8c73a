#!/usr/bin/env python3
# =============================================================================
# pins_from_lef.py    Pin placement script from a block's LEF abstract
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write place_pin commands for every signal pin of a LEF")
    parser.add_argument("lef")
    parser.add_argument("--source", required=True, help="what the LEF is, for the header")
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    lines = []
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit("pins_from_lef: pin %s has %d shapes, one expected" % (name, len(shapes)))
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}"
                     % (name, layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))

    print("# " + "=" * 77)
    print("# pins_1_1.tcl        Signal pins of release 1.1, generated")
    print("# " + "=" * 77)
    print()
    print("# Written by scripts/pins_from_lef.py from %s. Do not edit." % args.source)
    print()
    print("\n".join(lines))
    print()
    print("puts \"floorplan: %d pins placed as in release 1.1\"" % len(lines))


if __name__ == "__main__":
    main()

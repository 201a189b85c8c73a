#!/usr/bin/env python3
# =============================================================================
# floorplan_picture.py  Placed cells coloured by unit, from a DEF
# =============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name, in legend order
UNITS = [
    ("sequencer",       0x1f77b4, ("u_sequencer", "u_descriptor_buffer")),
    ("residual",        0x8c564b, ("u_residual", "u_residual_buffer", "u_res_bank")),
    ("line buffer",     0x9467bd, ("u_line_buffer", "u_line_bank")),
    ("reference",       0xd62728, ("u_reference", "u_left_column")),
    ("edge statistics", 0xff7f0e, ("u_edge_stats",)),
    ("window",          0x2ca02c, ("u_window",)),
    ("lanes",           0x17becf, ("g_lane",)),
    ("reconstruction",  0xe377c2, ("u_reconstruct", "u_sample_buffer")),
    ("registers",       0xbcbd22, ("u_registers", "u_register_port")),
    ("spare cells",     0x000000, ("spare_", "revision_metal_")),
    ("top level",       0xa0a0a0, ()),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    found = re.search(r"^%s\s.*?^END %s" % (name, name), text, re.M | re.S)
    return found.group(0) if found else ""


def unit_of(name):
    first = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(first.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=840)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
        return layers[name]

    # Die, macros and cells
    top.shapes(layer("die")).insert(db.Box(*die))
    counts = [0] * len(UNITS)
    components = section(text, "COMPONENTS")
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        if master not in sizes or master.startswith(PHYSICAL):
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if master.startswith("fakeram"):
            top.shapes(layer("macro")).insert(box)
            continue
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(layer(UNITS[unit][0])).insert(box)

    # Keep-out and placement regions
    for match in re.finditer(r"-\s+PLACEMENT\s*(?:\+\s*\S+\s*)*RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        top.shapes(layer("keep-out")).insert(db.Box(*[int(value) for value in match.groups()]))
    for name, body in re.findall(r"^\s*-\s+(\S+)((?:\s+\(\s*\d+\s+\d+\s*\)\s+\(\s*\d+\s+\d+\s*\))+)",
                                 section(text, "REGIONS"), re.M):
        for box in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", body):
            x1, y1, x2, y2 = (int(value) for value in box)
            top.shapes(layer("region")).insert(db.Box(x1, y1, x2, y2))
            top.shapes(layer("region text")).insert(db.Text(name.replace("_", " "), db.Trans(x1 + 1000, y2 - 4000)))

    # Pins, drawn as small squares at the edge
    pin_size = round(1.2 * dbu)
    for x, y in re.findall(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "PINS")):
        x, y = int(x), int(y)
        top.shapes(layer("pin")).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    # Legend east of the die
    row = round(9.0 * dbu)
    left = die[2] + round(8.0 * dbu)
    legend = [(unit[0], unit[0]) for unit in UNITS] + [("macro", "SRAM macro"), ("keep-out", "keep-out"),
                                                        ("pin", "pin")]
    for index, (name, label) in enumerate(legend):
        y = die[3] - (index + 1) * row
        top.shapes(layer(name)).insert(db.Box(left, y, left + round(6.0 * dbu), y + round(6.0 * dbu)))
        top.shapes(layer("legend text")).insert(db.Text(label, db.Trans(left + round(8.0 * dbu), y + round(1.0 * dbu))))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {unit[0]: unit[1] for unit in UNITS}
    colours.update({"die": 0x000000, "macro": 0x606060, "keep-out": 0x000000, "pin": 0x000000,
                    "region": 0x000000, "region text": 0x000000, "legend text": 0x000000})
    for name, layer_index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer_index + 1, index + 1)
        properties.source_layer_index = layer_index
        properties.frame_color = colours[name]
        properties.fill_color = colours[name]
        properties.dither_pattern = 1 if name in ("die", "region") else (5 if name == "keep-out" else 0)
        properties.width = 2 if name == "region" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0] + 125.0 * dbu))
    view.save_image(args.png, args.width, height)

    for (label, _, _), count in zip(UNITS, counts):
        print("floorplan_picture: %-16s %6d cells" % (label, count))


if __name__ == "__main__":
    main()

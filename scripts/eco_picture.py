#!/usr/bin/env python3
"""ECO picture"""

import argparse
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

LAYER_COLOURS = {"M1": 0x4060ff, "M2": 0xff4040, "M3": 0x30c030, "M4": 0xe0a000, "M5": 0xc040c0, "M6": 0x40c0c0, "M7": 0x808080}


def lef_sizes(paths):
    """Cell sizes in um from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, nets):
    """Units, placed cells and the routing of the named nets."""
    units = None
    cells = []
    wires = {name: [] for name in nets}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells.append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in wires else None
                if current:
                    match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                    if match:
                        layer, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3))
                        x2 = x1 if match.group(4) == "*" else int(match.group(4))
                        y2 = y1 if match.group(5) == "*" else int(match.group(5))
                        wires[current].append((layer, x1, y1, x2, y2))
                    if line.rstrip().endswith(";"):
                        current = None
    if units is None:
        sys.exit(f"eco_picture: no UNITS in {path}")
    return units, cells, wires


def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO's cells and nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--cell", required=True, help="the ECO's cell, drawn filled")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    sizes = lef_sizes(args.lef)
    units, cells, wires = read_def(args.def_file, args.nets)
    print(f"eco_picture: {len(cells)} cells, wires of {', '.join(f'{n} ({len(w)})' for n, w in wires.items())}")
    for name, segments in wires.items():
        if not segments:
            sys.exit(f"eco_picture: net {name} has no routing in {args.def_file}")

    # Draw cell outlines, the ECO's cell and the nets' wires
    layout = kdb.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    changed = layout.layer(2, 0)
    metal = {name: layout.layer(10 + int(name[1:]), 0) for name in LAYER_COLOURS}
    x1, y1, x2, y2 = (round(value * units) for value in args.area)
    window = kdb.Box(x1, y1, x2, y2)
    found = False
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        box = kdb.Box(x, y, x + round(width * units), y + round(height * units))
        if box.overlaps(window):
            top.shapes(changed if name == args.cell else outline).insert(box)
            found = found or name == args.cell
    if not found:
        sys.exit(f"eco_picture: cell {args.cell} is not in the area")
    half = round(0.036 * units)
    for segments in wires.values():
        for layer, wx1, wy1, wx2, wy2 in segments:
            box = kdb.Box(min(wx1, wx2) - half, min(wy1, wy2) - half, max(wx1, wx2) + half, max(wy1, wy2) + half)
            top.shapes(metal[layer]).insert(box)

    # Save the picture
    with tempfile.NamedTemporaryFile(suffix=".gds") as gds:
        layout.write(gds.name)
        view = klay.LayoutView()
        view.load_layout(gds.name, True)
        view.set_config("background-color", "#ffffff")
        for layer_info, colour, fill in [((1, 0), 0xb0b0b0, False), ((2, 0), 0x202020, True)] + \
                [((10 + int(name[1:]), 0), colour, True) for name, colour in LAYER_COLOURS.items()]:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{layer_info[0]}/{layer_info[1]}@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(kdb.DBox(*args.area))
        view.max_hier()
        view.save_image(args.out, 1600, round(1600 * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0])))
    print(f"eco_picture: wrote {args.out}")


if __name__ == "__main__":
    main()

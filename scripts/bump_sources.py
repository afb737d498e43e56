#!/usr/bin/env python3
# Bump feed points of the top's grid
import argparse
import os
import re
import sys
import tomllib

PAD_UM = 20.0
FEED_INSET_UM = 2.0
NETS = ("VDD", "VSS")


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_straps(path):
    # Take the M9 strap rules and their offset from the bump centre out of the grid script
    text = open(path).read()
    rule = re.search(r"-layer M9 -width ([\d.]+) -spacing ([\d.]+) -pitch ([\d.]+)", text)
    offset = re.search(r"\$bump_x - ([\d.]+)", text)
    if not rule or not offset:
        sys.exit(f"FAIL  {path} has no M9 strap rule with an offset from the bump centre")
    width, spacing, pitch = (float(value) for value in rule.groups())
    return width, spacing, pitch, float(offset.group(1))


def feed_points(config, pdn):
    settings = read_config(config)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    bump_pitch = float(settings["BUMP_PITCH"])
    width, spacing, strap_pitch, offset = read_straps(pdn)

    # Centre the bump grid on the die, as the grid script does
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    first_x = die[0] + (die_width % bump_pitch) / 2
    first_y = die[1] + (die_height % bump_pitch) / 2
    columns = int((die_width - 2 * (first_x - die[0])) // bump_pitch) + 1
    rows = int((die_height - 2 * (first_y - die[1])) // bump_pitch) + 1

    # Phase of each net's straps: VDD first, VSS one width and spacing east
    phase = {"VDD": first_x - offset, "VSS": first_x - offset + width + spacing}
    reach = PAD_UM / 2 - width / 2
    span = PAD_UM / 2 - FEED_INSET_UM

    points = {net: [] for net in NETS}
    for row in range(rows):
        y = first_y + row * bump_pitch
        for column in range(columns):
            x = first_x + column * bump_pitch
            net = NETS[(row + column) % 2]
            low = phase[net] + strap_pitch * ((x - reach - phase[net]) // strap_pitch)
            straps = []
            strap = low
            while strap <= x + reach + 1e-6:
                if strap >= x - reach - 1e-6 and core[0] + width / 2 <= strap <= core[2] - width / 2:
                    straps.append(round(strap, 3))
                strap += strap_pitch
            if len(straps) < 2:
                sys.exit(f"FAIL  the {net} bump at {x:g} {y:g} um has {len(straps)} straps of its net under its pad")
            points[net].append([(strap, round(y + step, 3)) for strap in straps for step in (-span, 0.0, span)])
    return points, (columns, rows, first_x, first_y)


def format_sources(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for bump in points[net]:
            lines.append("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in bump) + ",")
        lines.append("]")
    return "\n".join(lines)


def read_def_straps(path):
    # M9 wires of each supply net, as rectangles in um
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text.split("\nSPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", block):
            half = float(match.group(1)) / 2
            x1, y1 = float(match.group(2)), float(match.group(3))
            x2 = x1 if match.group(4) == "*" else float(match.group(4))
            y2 = y1 if match.group(5) == "*" else float(match.group(5))
            straps[net].append(tuple(v / scale for v in (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return straps


def check_sources(toml_path, def_path, expected):
    failures = 0
    with open(toml_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    straps = read_def_straps(def_path)
    for net in NETS:
        listed = sources.get(net, [])
        wanted = [["M9", x, y] for bump in expected[net] for x, y in bump]
        same = sorted(map(tuple, listed)) == sorted(map(tuple, wanted))
        print(("pass  " if same else "FAIL  ") + f"{toml_path} lists the {len(wanted)} {net} points of the bump grid ({len(listed)} listed)")
        failures += not same
        print(f"Checking {len(listed)} {net} points against {len(straps[net])} M9 wires of {net} in {def_path}")
        off = [point for point in listed if point[0] != "M9" or not any(
            box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in straps[net])]
        print(("pass  " if not off else "FAIL  ") + f"every {net} point lies on an M9 strap of {net} {off[:3] if off else ''}")
        failures += bool(off)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Print or check the [power] sources of the top's sign-off file")
    parser.add_argument("--config", default="flow/atomic_cache/config.mk")
    parser.add_argument("--pdn", default="flow/atomic_cache/pdn.tcl")
    parser.add_argument("--check", metavar="TOML", help="compare this file's sources with the grid instead of printing them")
    parser.add_argument("--def", dest="def_file", help="the placed DEF whose M9 straps the points must lie on")
    args = parser.parse_args()

    points, (columns, rows, first_x, first_y) = feed_points(args.config, args.pdn)
    if not args.check:
        print(format_sources(points))
        return 0

    if not args.def_file or not os.path.isfile(args.def_file):
        print(f"FAIL  the DEF {args.def_file} is missing")
        return 1
    print(f"Bump grid of {columns} x {rows} bumps from {first_x:g} {first_y:g} um")
    failures = check_sources(args.check, args.def_file, points)
    print(f"{failures} failed" if failures else "bump sources check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

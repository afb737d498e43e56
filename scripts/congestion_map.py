#!/usr/bin/env python3
# Global-route congestion map of the top
import argparse
import re
import struct
import sys
import zlib

SCALE_UM = 1.0
COLOURS = {"background": (16, 16, 16), "die": (90, 90, 90), "bank": (40, 70, 110), "strip": (60, 60, 60)}


def read_die_and_banks(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    banks = []
    for match in re.finditer(r"- (\S+) cache_bank \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
        banks.append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    return die, banks


def read_overflow(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r"violation type: (\w+) congestion\n.*?\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                             r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        direction, capacity, usage, over = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        x1, y1, x2, y2 = (float(value) for value in match.groups()[4:])
        cells.append((direction, capacity, usage, over, x1, y1, x2, y2))
    if not cells and "violation type" in text:
        sys.exit(f"FAIL  no congestion entry of {path} could be read")
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed or placed DEF of the top")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--bank-lef", required=True, help="the bank's abstract, for its size")
    parser.add_argument("--strip", type=float, required=True, help="strip height in um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, banks = read_die_and_banks(args.def_file)
    size = re.search(r"MACRO cache_bank.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.bank_lef).read(), re.S)
    if not size or len(banks) != 8:
        sys.exit(f"FAIL  found {len(banks)} banks and {'a' if size else 'no'} bank size")
    bank_width, bank_height = float(size.group(1)), float(size.group(2))
    cells = read_overflow(args.report)

    # Sum the overflow inside and outside the strip
    strip = sum(cell[3] for cell in cells if cell[5] < args.strip)
    rest = sum(cell[3] for cell in cells) - strip
    print(f"Overflow of {len(cells)} gcell edges: {strip} tracks in the {args.strip:g} um strip, {rest} elsewhere")
    worst = max(cells, key=lambda cell: cell[3] / max(cell[1], 1), default=None)
    if worst:
        print(f"Worst gcell: {worst[0].lower()} usage {worst[2]} of {worst[1]} at {worst[4]:.1f} {worst[5]:.1f} um")

    # Draw the die, the strip and the banks, then each overflowing gcell from yellow to red
    width, height = int(die[2] / SCALE_UM), int(die[3] / SCALE_UM)
    pixels = [[COLOURS["die"]] * width for _ in range(height)]
    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 / SCALE_UM)), min(height, int(y2 / SCALE_UM) + 1)):
            for column in range(max(0, int(x1 / SCALE_UM)), min(width, int(x2 / SCALE_UM) + 1)):
                pixels[height - 1 - row][column] = colour
    fill(0, 0, die[2], args.strip, COLOURS["strip"])
    for x, y in banks:
        fill(x, y, x + bank_width, y + bank_height, COLOURS["bank"])
    for direction, capacity, usage, over, x1, y1, x2, y2 in cells:
        heat = min(1.0, over / max(capacity * 0.25, 1))
        fill(x1, y1, x2, y2, (255, int(230 * (1 - heat)), 0))
    write_png(args.png, width, height, pixels)
    print(f"Wrote {args.png}, {width} x {height} pixels at {SCALE_UM:g} um a pixel")


if __name__ == "__main__":
    main()

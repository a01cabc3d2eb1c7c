#!/usr/bin/env python3
"""Routing demand of a global route's guides over the signal tracks, as a PNG map and a table of the worst bins."""
import argparse
import re
import struct
import sys
import zlib

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
MACRO_LAYERS = ("M2", "M3", "M4")   # blocked over a macro
BIN_UM = 2.7


def read_guides(path):
    boxes = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in PITCH:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        sys.exit(f"{path}: no guides")
    return boxes


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    macros = []
    for match in re.finditer(r"^\s*- \S+ (fake\w+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        macros.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return dbu, die, macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def colour(ratio):
    # Blue at no demand, through green and yellow, to red at full tracks and white above.
    if ratio >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 140, 60)), (0.7, (230, 210, 40)), (0.9, (220, 40, 30)), (1.0, (220, 40, 30))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--macro-sizes", default="fakeram_256x128:16.72:84.0,fakeram7_256x256:33.25:84.0,fakeram7_64x28:14.63:6.0,"
                        "fakeregfile_128x64:8.36:33.6")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    options = parser.parse_args()

    dbu, die, macros = read_def(options.def_file)
    sizes = {name: (float(w), float(h)) for name, w, h in (item.split(":") for item in options.macro_sizes.split(","))}
    step = int(BIN_UM * dbu)
    columns, rows = die[2] // step + 1, die[3] // step + 1
    demand = {d: [[0.0] * columns for _ in range(rows)] for d in ("H", "V")}
    capacity = {d: [[0.0] * columns for _ in range(rows)] for d in ("H", "V")}

    blocked = [[False] * columns for _ in range(rows)]
    for master, x, y in macros:
        width, height = sizes[master]
        for row in range(y // step, min(rows, int((y + height * dbu) // step) + 1)):
            for column in range(x // step, min(columns, int((x + width * dbu) // step) + 1)):
                if (column + 0.5) * step > x and (column + 0.5) * step < x + width * dbu and \
                   (row + 0.5) * step > y and (row + 0.5) * step < y + height * dbu:
                    blocked[row][column] = True
    for row in range(rows):
        for column in range(columns):
            for layer, pitch in PITCH.items():
                if blocked[row][column] and layer in MACRO_LAYERS:
                    continue
                direction = "H" if layer in HORIZONTAL else "V"
                capacity[direction][row][column] += BIN_UM / pitch

    # A guide box that runs along its layer's direction holds one track over its length. Boxes of one gcell are
    # the vias and pin access of a net, and take no track across a bin.
    for x0, y0, x1, y1, layer in read_guides(options.guides):
        direction = "H" if layer in HORIZONTAL else "V"
        along, across = (x1 - x0, y1 - y0) if direction == "H" else (y1 - y0, x1 - x0)
        if along <= across:
            continue
        for row in range(max(0, y0 // step), min(rows, (y1 - 1) // step + 1)):
            for column in range(max(0, x0 // step), min(columns, (x1 - 1) // step + 1)):
                if direction == "H":
                    length = min(x1, (column + 1) * step) - max(x0, column * step)
                else:
                    length = min(y1, (row + 1) * step) - max(y0, row * step)
                demand[direction][row][column] += length / step

    ratios = [[max(demand[d][r][c] / capacity[d][r][c] if capacity[d][r][c] else 0.0 for d in ("H", "V"))
               for c in range(columns)] for r in range(rows)]
    flat = sorted(((ratios[r][c], r, c) for r in range(rows) for c in range(columns)), reverse=True)
    total = rows * columns
    for level in (0.9, 0.8, 0.7):
        print(f"bins over {int(level * 100)}% of their tracks: {sum(1 for v, _, _ in flat if v > level)} of {total}")
    print("worst bins (um, lower left):")
    for value, row, column in flat[:5]:
        print(f"  ({column * BIN_UM:6.1f}, {row * BIN_UM:6.1f})  {100 * value:5.1f}%")

    if options.png:
        scale = options.scale * BIN_UM
        width, height = int(columns * scale), int(rows * scale)
        pixels = []
        for y in range(height):
            row = rows - 1 - int(y / scale)
            line = []
            for x in range(width):
                column = int(x / scale)
                value = colour(ratios[row][column])
                if blocked[row][column]:
                    value = tuple(int(0.5 * v + 60) for v in value)
                line.append(value)
            pixels.append(line)
        write_png(options.png, pixels, width, height)
        print(f"map: {options.png}, {width} x {height} pixels, {BIN_UM} um bins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Peak and mean bin density of the floorplan's regions in a placed DEF."""
import argparse
import glob
import os
import re
import sys

BIN_UM = 5.4
LEAVE_OUT = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / dbu for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        cells.append((match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/kit"))
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    options = parser.parse_args()

    sizes = read_sizes(options.platform)
    die, cells = read_def(options.def_file)
    core = (die[0] + options.margin, die[1] + options.margin, die[2] - options.margin, die[3] - options.margin)

    # MACROS
    macros = {"bank": [], "tag": [], "table": []}
    boxes = []
    for name, master, x, y, orient in cells:
        kind = {"fakeram_256x128": "bank", "fakeram7_256x256": "bank", "fakeram7_64x28": "tag",
                "fakeregfile_128x64": "table"}.get(master)
        if kind:
            width, height = sizes[master]
            macros[kind].append((x, y, x + width, y + height))
            boxes.append((x, y, x + width, y + height))
    banks = sorted(macros["bank"])
    tag_x0 = min(b[0] for b in macros["tag"] + macros["table"])
    tag_x1 = max(b[2] for b in macros["tag"] + macros["table"])
    bank_top = max(b[3] for b in banks)

    # REGIONS
    # The frozen plan: west to east below the bank top, and the north strip above the banks and channels. The stack
    # plan of revision D: west logic, tag column, bank channel, east strip, and the thin strip over the stack.
    if len(macros["bank"]) == 4 and len(macros["tag"]) == 16 and len(macros["table"]) == 1:
        stack_x0, stack_x1 = min(b[0] for b in banks), max(b[2] for b in banks)
        regions = {
            "west logic": (core[0], core[1], tag_x0, core[3]),
            "tag column": (tag_x0, core[1], tag_x1, core[3]),
            "bank channel": (tag_x1, core[1], stack_x0, core[3]),
            "east strip": (stack_x1, core[1], core[2], core[3]),
            "over stack": (stack_x0, bank_top, stack_x1, core[3]),
        }
    elif len(macros["bank"]) == 4 and len(macros["tag"]) == 8 and len(macros["table"]) == 1:
        regions = {
            "west logic": (core[0], core[1], tag_x0, core[3]),
            "tag column": (tag_x0, core[1], tag_x1, core[3]),
            "tag channel": (tag_x1, core[1], banks[0][0], bank_top),
            "bank channel": (banks[1][2], core[1], banks[2][0], bank_top),
            "east strip": (banks[3][2], core[1], core[2], bank_top),
            "north strip": (tag_x1, bank_top, core[2], core[3]),
        }
    else:
        sys.exit(f"FAIL region-density: macros found {[(k, len(v)) for k, v in macros.items()]}")

    # BINS
    columns = int((core[2] - core[0]) / BIN_UM) + 1
    rows = int((core[3] - core[1]) / BIN_UM) + 1
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(box, grid):
        x0, y0, x1, y1 = box
        for row in range(max(0, int((y0 - core[1]) / BIN_UM)), min(rows, int((y1 - core[1]) / BIN_UM) + 1)):
            for column in range(max(0, int((x0 - core[0]) / BIN_UM)), min(columns, int((x1 - core[0]) / BIN_UM) + 1)):
                bx0, by0 = core[0] + column * BIN_UM, core[1] + row * BIN_UM
                overlap_x = min(x1, bx0 + BIN_UM, core[2]) - max(x0, bx0)
                overlap_y = min(y1, by0 + BIN_UM, core[3]) - max(y0, by0)
                if overlap_x > 0 and overlap_y > 0:
                    grid[row][column] += overlap_x * overlap_y

    for box in boxes:
        spread(box, blocked)
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(LEAVE_OUT) or master in ("fakeram_256x128", "fakeram7_256x256",
                                                                                 "fakeram7_64x28", "fakeregfile_128x64"):
            continue
        width, height = sizes[master]
        spread((x, y, x + width, y + height), used)

    print(f"{'region':14s} {'width':>6s} {'height':>6s} {'bins':>5s} {'mean %':>7s} {'peak %':>7s}  peak bin at")
    for region, (x0, y0, x1, y1) in regions.items():
        area_used = area_free = 0.0
        peak, where, count = 0.0, None, 0
        for row in range(rows):
            for column in range(columns):
                bx0, by0 = core[0] + column * BIN_UM, core[1] + row * BIN_UM
                cx, cy = bx0 + BIN_UM / 2, by0 + BIN_UM / 2
                if not (x0 <= cx < x1 and y0 <= cy < y1):
                    continue
                area = (min(bx0 + BIN_UM, core[2]) - bx0) * (min(by0 + BIN_UM, core[3]) - by0)
                free = area - blocked[row][column]
                area_used += used[row][column]
                area_free += max(free, 0.0)
                if free > 0.5 * area:
                    count += 1
                    density = used[row][column] / free
                    if density > peak:
                        peak, where = density, (cx, cy)
        mean = area_used / area_free if area_free else 0.0
        at = f"({where[0]:.0f}, {where[1]:.0f})" if where else "-"
        print(f"{region:14s} {x1 - x0:6.1f} {y1 - y0:6.1f} {count:5d} {100 * mean:7.1f} {100 * peak:7.1f}  {at}")


if __name__ == "__main__":
    main()

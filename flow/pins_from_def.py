#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.MULTILINE | re.DOTALL)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        sys.exit(f"{options.def_file}: no UNITS or PINS section")
    scale = float(units.group(1))

    count = 0
    for name, body in PIN.findall(section.group(1)):
        if "+ SPECIAL" in body:
            continue
        shapes = LAYER.findall(body)
        place = PLACE.search(body)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            sys.exit(f"{name}: expected one shape, placed with orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        x = int(place.group(2)) + (x0 + x1) / 2
        y = int(place.group(3)) + (y0 + y1) / 2
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / scale:.4f} {y / scale:.4f}}} "
              f"-pin_size {{{(x1 - x0) / scale:.4f} {(y1 - y0) / scale:.4f}}}")
        count += 1
    if count == 0:
        sys.exit(f"{options.def_file}: no signal pins")
    print(f"puts \"pins: {count} placed as in {options.def_file}\"")


if __name__ == "__main__":
    main()

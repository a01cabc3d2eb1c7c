#!/usr/bin/env python3
import argparse
import re
import sys


def macro_places(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    places = {}
    for component in re.finditer(r"-\s+(\S+)\s+(fake\S+)(.*?);", text[start:end], re.DOTALL):
        place = re.search(r"(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", component.group(3))
        if place is None:
            raise ValueError(f"{path}: macro {component.group(1)} is not placed")
        places[component.group(1)] = (component.group(2), *place.group(2, 3, 4))
    if not places:
        raise ValueError(f"{path}: no macros")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF whose macro places are kept")
    parser.add_argument("layout", help="DEF to compare")
    options = parser.parse_args()

    try:
        reference = macro_places(options.reference)
        layout = macro_places(options.layout)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL macro-places: {error}")

    moved = sorted(name for name in reference.keys() | layout.keys() if reference.get(name) != layout.get(name))
    if moved:
        for name in moved[:5]:
            print(f"{name}: {reference.get(name)} in {options.reference}, {layout.get(name)} in {options.layout}")
        sys.exit(f"FAIL macro-places: {len(moved)} of {len(reference)} macros differ from {options.reference}")
    print(f"PASS macro-places: {len(layout)} macros with the master, place and orientation of {options.reference}")


if __name__ == "__main__":
    main()

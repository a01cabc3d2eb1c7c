#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.MULTILINE | re.DOTALL)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_map(path, name):
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", open(path).read(), re.MULTILINE)
    if not match:
        sys.exit(f"{path}: no {name}")
    values = [float(word) for word in match.group(1).split()]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) < 2 or any(b[0] <= a[0] or b[1] <= a[1] for a, b in zip(points, points[1:])):
        sys.exit(f"{path}: {name} must rise in both columns")
    return points


def mapped(points, value):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= value <= x1:
            return y0 + (value - x0) * (y1 - y0) / (x1 - x0)
    sys.exit(f"{value} lies outside the pin map {points}")


def read_die(path):
    match = re.search(r"^set\s+die_outline\s+\{([^}]*)\}", open(path).read(), re.MULTILINE)
    if not match:
        sys.exit(f"{path}: no die_outline")
    return tuple(float(word) for word in match.group(1).split())


def read_spans(path):
    match = re.search(r"^set\s+pin_spans\s+\{([^}]*)\}", open(path).read(), re.MULTILINE)
    if not match:
        sys.exit(f"{path}: no pin_spans")
    words = match.group(1).split()
    return [(words[i], words[i + 1], float(words[i + 2]), float(words[i + 3])) for i in range(0, len(words), 4)]


# Each group of an edge takes the span that the value set gives it. Groups whose pins interleave along the old
# edge share one interval, which maps onto the union of their spans, so the order along the edge stays.
def map_edge(edge, members, spans):
    groups = {}
    for pin in members:
        span = next((s for s in spans if fnmatch.fnmatch(pin["name"], s[0])), None)
        if span is None or span[1] != edge:
            sys.exit(f"{pin['name']} has no span on the {edge} edge")
        pin["span"] = (span[2], span[3])
        group = groups.setdefault(span[0], [pin["along"], pin["along"], span[2], span[3]])
        group[0], group[1] = min(group[0], pin["along"]), max(group[1], pin["along"])
    intervals = sorted(groups.values())
    merged = []
    for interval in intervals:
        if merged and interval[0] <= merged[-1][1] + 1e-9:
            last = merged[-1]
            last[1] = max(last[1], interval[1])
            last[2], last[3] = min(last[2], interval[2]), max(last[3], interval[3])
        else:
            merged.append(list(interval))
    for before, after in zip(merged, merged[1:]):
        if after[2] < before[3]:
            sys.exit(f"{edge} edge: spans overlap but their pins do not interleave, near {after[2]} um")
    for pin in members:
        old_low, old_high, low, high = next(m for m in merged if m[0] <= pin["along"] <= m[1])
        fraction = (pin["along"] - old_low) / (old_high - old_low) if old_high > old_low else 0.0
        pin["along"] = low + fraction * (high - low)


# Along each edge the pins keep their order, land on the tracks of their layer and stand at least two tracks apart.
def spread(pins, track_offset, track_pitch, step):
    last = None
    for pin in sorted(pins, key=lambda p: p["along"]):
        along = track_offset + round((pin["along"] - track_offset) / track_pitch) * track_pitch
        if last is not None and along < last + step - 1e-6:
            along = track_offset + round((last + step - track_offset) / track_pitch) * track_pitch
        pin["along"] = last = along


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--values", help="value set with pin_map_x, pin_map_y and pin_tracks, for another outline")
    parser.add_argument("--spans", action="store_true",
                        help="map each edge through the value set's pin_spans instead of pin_map_x and pin_map_y")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if not units or not section or not die:
        sys.exit(f"{options.def_file}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_x1, die_y1 = int(die.group(3)) / scale, int(die.group(4)) / scale

    pins = []
    for name, body in PIN.findall(section.group(1)):
        if "+ SPECIAL" in body:
            continue
        shapes = LAYER.findall(body)
        place = PLACE.search(body)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            sys.exit(f"{name}: expected one shape, placed with orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        x = (int(place.group(2)) + (x0 + x1) / 2) / scale
        y = (int(place.group(3)) + (y0 + y1) / 2) / scale
        pins.append({"name": name, "layer": layer, "x": x, "y": y, "size": ((x1 - x0) / scale, (y1 - y0) / scale)})
    if not pins:
        sys.exit(f"{options.def_file}: no signal pins")

    # ANOTHER OUTLINE
    # Each coordinate along an edge maps piecewise linearly, the other one follows the die edge.
    if options.values:
        words = re.search(r"^set\s+pin_tracks\s+\{([^}]*)\}", open(options.values).read(), re.MULTILINE)
        track_offset, track_pitch, step = (float(word) for word in words.group(1).split())
        if options.spans:
            new_x1, new_y1 = read_die(options.values)
        else:
            map_x = read_map(options.values, "pin_map_x")
            map_y = read_map(options.values, "pin_map_y")
            new_x1, new_y1 = map_x[-1][1], map_y[-1][1]
        edges = {}
        for pin in pins:
            width, height = pin["size"]
            if abs(pin["y"] - height / 2) < 1e-3 or abs(pin["y"] + height / 2 - die_y1) < 1e-3:
                edge = "south" if pin["y"] < die_y1 / 2 else "north"
                pin["along"] = pin["x"] if options.spans else mapped(map_x, pin["x"])
            elif abs(pin["x"] - width / 2) < 1e-3 or abs(pin["x"] + width / 2 - die_x1) < 1e-3:
                edge = "west" if pin["x"] < die_x1 / 2 else "east"
                pin["along"] = pin["y"] if options.spans else mapped(map_y, pin["y"])
            else:
                sys.exit(f"{pin['name']} is not on a die edge")
            edges.setdefault(edge, []).append(pin)
        if options.spans:
            spans = read_spans(options.values)
            for edge, members in edges.items():
                map_edge(edge, members, spans)
        for edge, members in edges.items():
            spread(members, track_offset, track_pitch, step)
            if options.spans:
                for pin in members:
                    low, high = pin["span"]
                    if not low - 1e-6 <= pin["along"] <= high + track_pitch + 1e-6:
                        sys.exit(f"{pin['name']} lands at {pin['along']:.3f} um, outside its span {low} to {high}")
            for pin in members:
                width, height = pin["size"]
                if edge in ("south", "north"):
                    pin["x"], pin["y"] = pin["along"], height / 2 if edge == "south" else new_y1 - height / 2
                else:
                    pin["x"], pin["y"] = width / 2 if edge == "west" else new_x1 - width / 2, pin["along"]
            low, high = min(p["along"] for p in members), max(p["along"] for p in members)
            print(f"puts \"pins: {edge} edge {len(members)} from {low:.3f} to {high:.3f} um\"")

    for pin in pins:
        print(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']:.4f} {pin['y']:.4f}}} "
              f"-pin_size {{{pin['size'][0]:.4f} {pin['size'][1]:.4f}}}")
    print(f"puts \"pins: {len(pins)} placed as in {options.def_file}\"")


if __name__ == "__main__":
    main()

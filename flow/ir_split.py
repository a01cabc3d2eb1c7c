#!/usr/bin/env python3
import argparse
import collections
import heapq
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import pandas as pd

LEVELS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
LUMPED_ARRAY_UM = 4.0     # via arrays longer than this are shared out over their connections


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file: {path}")
    return path


def read_csv(path, columns):
    frame = pd.read_csv(need(path))
    if list(frame.columns) != columns:
        raise InputError(f"{path}: header {list(frame.columns)}, expected {columns}")
    for column in columns:
        if "location" in column or column in ("Current", "Voltage"):
            frame[column] = pd.to_numeric(frame[column], errors="coerce")
        if frame[column].isna().any():
            row = int(frame[column].isna().to_numpy().nonzero()[0][0]) + 2
            raise InputError(f"{path}:{row}: empty or unparsed {column}")
    return frame


# SIGN-OFF SCRIPT SETTINGS

def read_run_script(path):
    text = need(path).read_text()

    def tcl_list(name):
        match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
        if not match:
            raise InputError(f"{path}: no ::so::{name}")
        return match.group(1)

    volts = float(re.fullmatch(r'"([^"]+)"', tcl_list("volts")).group(1))
    ohms_items = re.findall(r'"([^"]+)"', tcl_list("ohms"))
    ohms = {ohms_items[k]: float(ohms_items[k + 1]) for k in range(0, len(ohms_items), 2)}
    sources = []
    for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]+)\]\]', tcl_list("sources")):
        coords = [float(value) / 1000 for value in re.findall(r'"([^"]+)"', box)]
        if len(coords) != 4:
            raise InputError(f"{path}: source box {box}")
        sources.append((layer, *coords))
    if not sources:
        raise InputError(f"{path}: no sources")
    watts_items = re.findall(r'"((?:[^"\\]|\\.)*)"', tcl_list("watts"))
    watts = {watts_items[k].replace("\\", ""): float(watts_items[k + 1]) for k in range(0, len(watts_items), 2)}
    return volts, ohms, sources, watts


# LEF

def read_lef_macros(lef_dir, masters):
    macros = {}
    for master in masters:
        text = need(Path(lef_dir) / f"{master}.lef").read_text()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not size:
            raise InputError(f"{master}.lef: no SIZE")
        widths = []
        for net in ("VDD", "VSS"):
            pin = re.search(r"PIN %s\b(.*?)END %s\b" % (net, net), text, re.S)
            if not pin:
                raise InputError(f"{master}.lef: no pin {net}")
            layer = None
            for line in pin.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M4":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    widths.append(min(x1 - x0, y1 - y0))
        if not widths:
            raise InputError(f"{master}.lef: no M4 supply pin")
        macros[master] = (float(size.group(1)), float(size.group(2)), min(widths))
    return macros


# DEF

def read_def(path, net):
    vias, wires, arrays, components, rows = {}, [], [], {}, []
    units = None
    section = None
    current_net = None
    statement = ""
    for number, line in enumerate(need(path).open(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            left, count, step = float(words[3]) / units, int(words[7]), float(words[11]) / units
            rows.append((left, left + count * step))
        elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") :
            section = words[0]
            continue
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        if section == "VIAS":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, via = parse_via(statement, units, path)
                vias[name] = via
                statement = ""
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (
                    match.group(2), float(match.group(3)) / units, float(match.group(4)) / units, match.group(5))
            elif line.strip().startswith("-"):
                raise InputError(f"{path}:{number}: unparsed component")
        elif section == "SPECIALNETS":
            if words[0] == "-":
                current_net = words[1]
                continue
            if current_net != net or words[0] not in ("+", "NEW"):
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) .*?\+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+ \) ?)+)(\w*)", line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed special wire")
            layer, width = match.group(1), float(match.group(2)) / units
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", match.group(3))
            via_name = match.group(4)
            x0, y0 = float(points[0][0]) / units, float(points[0][1]) / units
            if via_name:
                if via_name not in vias:
                    raise InputError(f"{path}:{number}: unknown via {via_name}")
                arrays.append((via_name, x0, y0))
            else:
                x1 = x0 if points[1][0] == "*" else float(points[1][0]) / units
                y1 = y0 if points[1][1] == "*" else float(points[1][1]) / units
                wires.append((layer, width, x0, y0, x1, y1))
    if units is None or not vias or not wires or not components:
        raise InputError(f"{path}: no units, vias, wires of {net} or components")
    return vias, wires, arrays, components, rows


def parse_via(statement, units, path):
    name = statement.split()[1]
    cut_layer = None
    if "VIARULE" in statement:
        fields = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS) ([^+;]+)", statement))
        fields.setdefault("ROWCOL", "1 1")
        if "ORIGIN" in statement or "OFFSET" in statement or len(fields) != 5:
            raise InputError(f"{path}: via {name} has a form this script does not read")
        cut_x, cut_y = (float(v) / units for v in fields["CUTSIZE"].split())
        space_x, space_y = (float(v) / units for v in fields["CUTSPACING"].split())
        enclosure = [float(v) / units for v in fields["ENCLOSURE"].split()]
        rows, columns = (int(v) for v in fields["ROWCOL"].split())
        cut_layer = fields["LAYERS"].split()[1]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        return name, (cut_layer, rows * columns, -half_x, -half_y, half_x, half_y)
    rects = re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    cuts = [r for r in rects if r[0].startswith("V")]
    if not cuts:
        raise InputError(f"{path}: via {name} has no cuts")
    cut_layer = cuts[0][0]
    xs = [float(r[k]) / units for r in rects for k in (1, 3)]
    ys = [float(r[k]) / units for r in rects for k in (2, 4)]
    return name, (cut_layer, len(cuts), min(xs), min(ys), max(xs), max(ys))


def footprint(component, macros):
    master, x, y, orient = component
    width, height = macros[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# NETWORK

def build_network(currents, ohms, wires, vias, arrays, macros):
    layer0 = currents["Node0 Layer"].to_numpy()
    layer1 = currents["Node1 Layer"].to_numpy()
    x0 = currents["Node0 X location"].to_numpy()
    y0 = currents["Node0 Y location"].to_numpy()
    x1 = currents["Node1 X location"].to_numpy()
    y1 = currents["Node1 Y location"].to_numpy()
    amps = currents["Current"].to_numpy()

    keys = pd.Index(pd.unique(np.concatenate([
        pd.Series(layer0) + "," + pd.Series(x0).map("{:.4f}".format) + "," + pd.Series(y0).map("{:.4f}".format),
        pd.Series(layer1) + "," + pd.Series(x1).map("{:.4f}".format) + "," + pd.Series(y1).map("{:.4f}".format)])))
    node0 = keys.get_indexer(pd.Series(layer0) + "," + pd.Series(x0).map("{:.4f}".format) + "," + pd.Series(y0).map("{:.4f}".format))
    node1 = keys.get_indexer(pd.Series(layer1) + "," + pd.Series(x1).map("{:.4f}".format) + "," + pd.Series(y1).map("{:.4f}".format))

    resistance = np.zeros(len(amps))
    level = np.empty(len(amps), dtype=object)
    group = np.full(len(amps), -1)
    same = layer0 == layer1
    level[same] = layer0[same]

    # metal by length over width
    width_of = {}
    for layer in set(layer0[same]):
        widths = sorted({w[1] for w in wires if w[0] == layer and w[1] > 0})
        if layer == "M4" and not widths:
            widths = sorted({m[2] for m in macros.values()})
        if not widths:
            raise InputError(f"no width for layer {layer}")
        width_of[layer] = widths[0]
    length = np.hypot(x1 - x0, y1 - y0)
    for layer, width in width_of.items():
        pick = same & (layer0 == layer)
        resistance[pick] = ohms[layer] * length[pick] / width

    # via arrays
    via_rows = np.nonzero(~same)[0]
    bottom = np.where(layer0 < layer1, layer0, layer1)
    bucket = collections.defaultdict(list)
    boxes = []
    for index, (name, x, y) in enumerate(arrays):
        cut_layer, cuts, left, lower, right, upper = vias[name]
        box = (cut_layer, cuts, x + left - 0.02, y + lower - 0.02, x + right + 0.02, y + upper + 0.02)
        boxes.append(box)
        for gx in range(math.floor(box[2]), math.floor(box[4]) + 1):
            for gy in range(math.floor(box[3]), math.floor(box[5]) + 1):
                bucket[cut_layer, gx, gy].append(index)
    unmapped = 0
    for row in via_rows:
        lower_layer = bottom[row]
        cut_layer = "V" + lower_layer[1:]
        level[row] = cut_layer
        px, py = (x0[row], y0[row]) if layer0[row] == lower_layer else (x1[row], y1[row])
        best = None
        for index in bucket.get((cut_layer, math.floor(px), math.floor(py)), ()):
            box = boxes[index]
            if box[2] <= px <= box[4] and box[3] <= py <= box[5]:
                area = (box[4] - box[2]) * (box[5] - box[3])
                if best is None or area < best[0]:
                    best = (area, index)
        if best is None:
            unmapped += 1
            resistance[row] = ohms[cut_layer]
        else:
            group[row] = best[1]

    connections = collections.Counter(group[group >= 0])
    array_amps = collections.defaultdict(float)
    for row in np.nonzero(group >= 0)[0]:
        array_amps[group[row]] += amps[row]
    drop = amps * resistance
    cuts_each = np.zeros(len(amps))
    through = amps.copy()
    for row in np.nonzero(group >= 0)[0]:
        cut_layer, cuts, left, lower, right, upper = boxes[group[row]]
        share = connections[group[row]]
        if max(right - left, upper - lower) > LUMPED_ARRAY_UM:
            resistance[row] = ohms[cut_layer] * share / cuts
            drop[row] = amps[row] * resistance[row]
            cuts_each[row] = cuts / share
        else:
            resistance[row] = ohms[cut_layer] / cuts
            drop[row] = array_amps[group[row]] * resistance[row]
            through[row] = array_amps[group[row]]
            cuts_each[row] = cuts

    return dict(keys=keys, node0=node0, node1=node1, amps=amps, drop=drop, level=level, group=group,
                cuts=cuts_each, through=through, length=length, width_of=width_of,
                unmapped=unmapped, via_count=len(via_rows))


def solve_drops(network, sources):
    keys = network["keys"]
    count = len(keys)
    parts = pd.Series(keys).str.split(",", expand=True)
    layer = parts[0].to_numpy()
    x = parts[1].astype(float).to_numpy()
    y = parts[2].astype(float).to_numpy()
    source = np.zeros(count, dtype=bool)
    for source_layer, left, lower, right, upper in sources:
        source |= (layer == source_layer) & (x >= left) & (x <= right) & (y >= lower) & (y <= upper)
    if not source.any():
        raise InputError("no node lies on a source")

    node0, node1, drop = network["node0"], network["node1"], network["drop"]
    ends = np.concatenate([node0, node1])
    others = np.concatenate([node1, node0])
    weights = np.concatenate([drop, drop])
    edges = np.concatenate([np.arange(len(drop)), np.arange(len(drop))])
    order = np.argsort(ends, kind="stable")
    starts = np.searchsorted(ends[order], np.arange(count + 1))
    others, weights, edges = others[order].tolist(), weights[order].tolist(), edges[order].tolist()
    starts = starts.tolist()

    # Sinks only draw current, so the voltage falls along every current path and the least sum of
    # |I|*R from a source is exactly the drop of a node when the resistances are right.
    distance = [math.inf] * count
    parent = [-1] * count
    heap = []
    for node in np.nonzero(source)[0].tolist():
        distance[node] = 0.0
        heap.append((0.0, node))
    heapq.heapify(heap)
    done = [False] * count
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for k in range(starts[node], starts[node + 1]):
            other = others[k]
            candidate = value + weights[k]
            if candidate < distance[other]:
                distance[other] = candidate
                parent[other] = edges[k]
                heapq.heappush(heap, (candidate, other))
    return np.array(distance), np.array(parent), layer, x, y


# REPORTS

def split_path(network, parent, sink, macro_box):
    node0, node1 = network["node0"], network["node1"]
    rows = {}
    node = sink
    while parent[node] >= 0:
        edge = parent[node]
        name = network["level"][edge]
        if name == "M4" and macro_box is not None:
            name = "M4 pin"
        row = rows.setdefault(name, dict(drop=0.0, amps=0.0, cuts=0.0, length=0.0))
        row["drop"] += network["drop"][edge]
        row["amps"] = max(row["amps"], network["through"][edge])
        row["cuts"] = max(row["cuts"], network["cuts"][edge])
        if not name.startswith("V"):
            row["length"] += network["length"][edge]
        node = node0[edge] if node1[edge] == node else node1[edge]
    return rows


def print_split(title, rows, total, csv_mv, amps_total):
    print(f"\n{title}")
    print(f"  drop on path {total * 1e3:.1f} mV (sign-off pin figure {csv_mv:.1f} mV), sink current {amps_total * 1e3:.2f} mA")
    print(f"  {'level':<8}{'drop mV':>9}{'share %':>9}{'current mA':>12}{'cuts':>8}{'path um':>9}")
    for name in LEVELS[:10] + ["M4 pin"] + LEVELS[10:]:
        if name not in rows:
            continue
        row = rows[name]
        cuts = f"{row['cuts']:.0f}" if name.startswith("V") else ""
        length = "" if name.startswith("V") else f"{row['length']:.2f}"
        share = 100 * row["drop"] / total if total else 0.0
        print(f"  {name:<8}{row['drop'] * 1e3:>9.2f}{share:>9.1f}{row['amps'] * 1e3:>12.3f}{cuts:>8}{length:>9}")

    # The path runs along the rail pair through its V1 cuts, so M1, V1 and M2 only mean something together.
    rails = sum(rows[name]["drop"] for name in ("M1", "V1", "M2") if name in rows)
    if rails:
        print(f"  {'rails':<8}{rails * 1e3:>9.2f}{100 * rails / total:>9.1f}  (M1, V1 and M2 together)")


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of one supply net by layer and via level.")
    parser.add_argument("ir_dir", help="sign-off ir folder (NET.voltage.csv, NET.current.csv, NET.tcl)")
    parser.add_argument("net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--bin", type=float, default=10.0, help="region size in um")
    args = parser.parse_args()

    ir_dir = Path(args.ir_dir)
    volts, ohms, sources, watts = read_run_script(ir_dir / f"{args.net}.tcl")
    pins = read_csv(ir_dir / f"{args.net}.voltage.csv",
                    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
    currents = read_csv(ir_dir / f"{args.net}.current.csv",
                        ["Node0 Layer", "Node0 X location", "Node0 Y location",
                         "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
    power = pd.read_csv(need(args.instances), sep="\t")
    if list(power.columns) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"] \
            or power["total_w"].isna().any():
        raise InputError(f"{args.instances}: unexpected header or empty power")
    macro_mw = tomllib.loads(need(args.limits).read_text()).get("power", {}).get("macro_mw")
    if not macro_mw:
        raise InputError(f"{args.limits}: no [power.macro_mw]")

    ground = pins["Voltage"].median() < volts / 2
    rail = 0.0 if ground else volts
    pins["drop"] = (pins["Voltage"] - rail).abs()
    pins["name"] = pins["Instance"].str.replace("\\", "", regex=False)

    macros = read_lef_macros(args.lef_dir, list(macro_mw))
    vias, wires, arrays, components, rows = read_def(args.def_file, args.net)
    network = build_network(currents, ohms, wires, vias, arrays, macros)
    drop, parent, layer, x, y = solve_drops(network, sources)

    # MODEL
    print(f"net {args.net}, {'ground' if ground else 'supply'} at {rail:.3f} V, "
          f"{len(network['keys'])} nodes, {len(network['amps'])} segments")
    print("model: segment currents are sign-off's. Metal R = sheet R x length / width (DEF strap width, "
          "macro M4 pin width from LEF, diagonal segments by their straight length).")
    print(f"  via arrays up to {LUMPED_ARRAY_UM} um long are lumped (array current x R per cut / cuts), longer ones "
          "(the M1-M2 rail arrays) share their cuts evenly over their connections.")
    print("  node drop = least sum of |I| x R from any M9 source node, which holds because every sink draws current.")
    print(f"  metal widths um: {', '.join(f'{k} {v:g}' for k, v in sorted(network['width_of'].items()))}")
    print(f"  via connections not matched to a DEF via array: {network['unmapped']} of {network['via_count']} "
          "(given one cut)")
    if not np.isfinite(drop).all():
        raise InputError(f"{int((~np.isfinite(drop)).sum())} nodes are not reached from a source")

    # CHECK AGAINST PIN VOLTAGES
    pin_keys = pins["Layer"] + "," + pins["X location"].map("{:.4f}".format) + "," + pins["Y location"].map("{:.4f}".format)
    found = network["keys"].get_indexer(pin_keys)
    matched = found >= 0
    error = drop[found[matched]] - pins["drop"].to_numpy()[matched]
    print(f"check: {matched.sum()} pins lie on grid nodes, model minus sign-off drop: mean {error.mean() * 1e3:+.2f} mV, "
          f"worst {error.min() * 1e3:+.2f} / {error.max() * 1e3:+.2f} mV, "
          f"worst sign-off drop among them {pins['drop'].to_numpy()[matched].max() * 1e3:.1f} mV")

    # WORST INSTANCES
    worst = pins.sort_values("drop", ascending=False).drop_duplicates("name").head(10)
    print("\nworst instances")
    print(f"  {'drop mV':>8}  {'x um':>8} {'y um':>8}  instance")
    for _, pin in worst.iterrows():
        print(f"  {pin['drop'] * 1e3:>8.1f}  {pin['X location']:>8.2f} {pin['Y location']:>8.2f}  {pin['name']}")

    # STANDARD-CELL REGIONS
    masters = power.set_index(power["instance"].str.replace("\\", "", regex=False))["cell"]
    is_macro = pins["name"].map(masters).isin(list(macro_mw))
    cells = pins[~is_macro].copy()
    cells["bx"] = (cells["X location"] // args.bin).astype(int)
    cells["by"] = (cells["Y location"] // args.bin).astype(int)
    regions = cells.groupby(["bx", "by"])["drop"].max().sort_values(ascending=False)
    print(f"\nworst standard-cell regions ({args.bin:g} x {args.bin:g} um, worst pin)")
    for (bx, by), value in regions.head(5).items():
        print(f"  x {bx * args.bin:>6.1f}-{(bx + 1) * args.bin:<6.1f} y {by * args.bin:>6.1f}-{(by + 1) * args.bin:<6.1f} "
              f"{value * 1e3:6.1f} mV")

    # SPLITS
    def split_for(title, box, node_layers, amps_total, csv_mv):
        left, lower, right, upper = box
        inside = np.isin(layer, node_layers) & (x >= left) & (x <= right) & (y >= lower) & (y <= upper)
        if not inside.any():
            raise InputError(f"{title}: no {node_layers} node inside {box}")
        sink = int(np.nonzero(inside)[0][np.argmax(drop[inside])])
        macro_box = box if "M4" in node_layers else None
        split = split_path(network, parent, sink, macro_box)
        print_split(f"{title}, sink {layer[sink]} ({x[sink]:.3f}, {y[sink]:.3f})", split, drop[sink], csv_mv, amps_total)

    for master in macro_mw:
        members = pins[pins["name"].map(masters) == master]
        if members.empty:
            continue
        pin = members.loc[members["drop"].idxmax()]
        box = footprint(components[pin["name"]], macros)
        amps = watts.get(pin["name"], 0.0) / volts
        split_for(f"{pin['name']} ({master}, worst of {len(members)})", box, ["M4"], amps, pin["drop"] * 1e3)
        inside = np.isin(layer[network["node0"]], ["M4"]) & (network["level"] == "V4")
        ends = network["node0"]
        in_box = inside & (x[ends] >= box[0]) & (x[ends] <= box[2]) & (y[ends] >= box[1]) & (y[ends] <= box[3])
        groups = set(network["group"][in_box]) - {-1}
        cuts = sum(vias[arrays[g][0]][1] for g in groups)
        print(f"  into the pins: {network['amps'][in_box].sum() * 1e3:.2f} mA over {len(groups)} V4 arrays of {cuts} cuts")

    (bx, by) = regions.index[0]
    box = (bx * args.bin, by * args.bin, (bx + 1) * args.bin, (by + 1) * args.bin)
    in_region = cells[(cells["bx"] == bx) & (cells["by"] == by)]
    region_watts = power.set_index(power["instance"].str.replace("\\", "", regex=False))["total_w"]
    amps = sum(watts.get(name, 0.0) for name in set(in_region["name"])) / volts
    split_for(f"standard cells at x {box[0]:g}-{box[2]:g}, y {box[1]:g}-{box[3]:g} um", box, ["M1"], amps,
              regions.iloc[0] * 1e3)

    # CURRENTS AND DENSITY
    print(f"\nlocked macro currents at {volts:g} V")
    for master, milliwatts in macro_mw.items():
        print(f"  {master:<20} {milliwatts:5.2f} mW  {milliwatts / volts:6.3f} mA")
    standard = power[~power["cell"].isin(list(macro_mw))]
    row_height = 0.27
    row_area = sum((right - left) * row_height for left, right in rows)
    std_watts = standard["total_w"].sum()
    placed = cells.drop_duplicates("name").copy()
    placed["watts"] = placed["name"].map(region_watts).fillna(0.0)
    bins = placed.groupby(["bx", "by"])["watts"].sum()
    peak = bins.idxmax()
    print(f"standard cells: {std_watts * 1e3:.2f} mW ({std_watts / volts * 1e3:.2f} mA) over {row_area:.0f} um2 of rows, "
          f"{std_watts * 1e6 / row_area:.4f} uW/um2 average")
    print(f"  worst {args.bin:g} um region x {peak[0] * args.bin:g} y {peak[1] * args.bin:g}: "
          f"{bins.max() * 1e6:.1f} uW, {bins.max() * 1e6 / args.bin ** 2:.4f} uW/um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, KeyError, ValueError) as error:
        print(f"ir_split: error: {error}", file=sys.stderr)
        sys.exit(1)

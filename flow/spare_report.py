#!/usr/bin/env python3
"""Spare cells of a layout: count, mix and reach (base layers), or the spares that a fix used and left."""
import argparse
import re
import sys

import numpy

REACH_LIMIT_UM = 20.0


def settings(path):
    text = open(path).read()
    body = re.search(r"set spare_group_cells \[list(.*?)\]\n", text, re.S)
    flop = re.search(r"set spare_flop (\S+)", text)
    grid = re.search(r"set spare_grid \{(\d+) (\d+)\}", text)
    apb = re.search(r"set spare_apb_flops (\d+)", text)
    if not (body and flop and grid and apb):
        sys.exit(f"FAIL spare-report: no spare plan in {path}")
    words = body.group(1).replace("\\", " ").replace("$spare_flop", flop.group(1)).split()
    mix = dict(zip(words[0::2], words[1::2]))
    return mix, int(grid.group(1)) * int(grid.group(2)), int(apb.group(1))


def read_def(path):
    units = 1000
    rows, components, nets = [], {}, {}
    section = None
    net = None
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            units = int(words[3])
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            rows.append((x, y, count, step))
        elif head == "COMPONENTS":
            section = "components"
            continue
        elif head == "NETS":
            section = "nets"
            continue
        elif head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "components" and head == "-":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), word)
            components[name] = (master, place)
        elif section == "nets" and head == "-":
            name = words[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)", statement.split("+")[0])
            nets[name] = pins
    return units, rows, components, nets


def cell_costs(kit, names):
    import glob
    import gzip
    area, leakage = {}, {}
    for path in sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in names or name in area:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            area[name] = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
            values = [float(value) for value, pin in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+);.*?related_pg_pin\s*:\s*(\w+);", body, re.S)
                if pin == "VDD"]
            leakage[name] = sum(values) / len(values) if values else 0.0
    missing = names - set(area)
    if missing:
        sys.exit(f"FAIL spare-report: no typical Liberty for {sorted(missing)}")
    return area, leakage


def group_of(name):
    match = re.match(r"spare_(g\d+|apb)_(\w+)$", name)
    return (match.group(1), match.group(2)) if match else (None, None)


def base_report(args):
    mix, group_count, apb_flops = settings(args.settings)
    units, rows, components, _ = read_def(args.def_file)
    groups = {}
    masters = {}
    problems = []
    for name, (master, place) in components.items():
        group, cell = group_of(name)
        if group is None:
            continue
        masters[master] = masters.get(master, 0) + 1
        if place is None or place[2] != "FIRM" and place[2] != "FIXED" and place[2] != "PLACED":
            problems.append(f"{name} is not placed")
        groups.setdefault(group, {})[cell] = (master, place)

    complete = []
    for group in sorted(groups):
        if group == "apb":
            continue
        cells = groups[group]
        missing = [cell for cell in mix if cell not in cells]
        wrong = [cell for cell, master in mix.items() if cell in cells and cells[cell][0] != master]
        if missing or wrong:
            problems.append(f"group {group} is incomplete: missing {missing}, other master {wrong}")
        else:
            complete.append(group)
    if len(groups) - ("apb" in groups) != group_count:
        problems.append(f"{len(groups) - ('apb' in groups)} groups, the plan has {group_count}")
    apb = [cell for cell in groups.get("apb", {}) if cell.startswith("dff")]
    if len(apb) != apb_flops:
        problems.append(f"{len(apb)} spare flops on apb_pclk, the plan has {apb_flops}")

    # REACH
    # Every site of every row, against the centre of the nearest complete group.
    centres = []
    for group in complete:
        points = [place[:2] for master, place in groups[group].values()]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst = float("inf")
    worst_site = None
    if centres:
        centre = numpy.array(centres, dtype=float)
        worst = 0.0
        for x, y, count, step in rows:
            xs = x + step * (numpy.arange(count) + 0.5)
            ys = numpy.full(count, y + 135.0 * units / 1000)
            best = numpy.full(count, numpy.inf)
            for cx, cy in centre:
                best = numpy.minimum(best, numpy.hypot(xs - cx, ys - cy))
            index = int(numpy.argmax(best))
            if best[index] > worst:
                worst = float(best[index])
                worst_site = (round(float(xs[index]) / units, 1), round(float(ys[index]) / units, 1))
        worst /= units
    if worst > REACH_LIMIT_UM:
        problems.append(f"a site at {worst_site} is {worst:.1f} um from the nearest complete group")

    # AREA AND LEAKAGE
    # Area from the cells' Liberty, leakage as the mean over the input states that each cell's Liberty lists, at
    # the typical corner (a tied spare sits in one of them).
    cost = ""
    if args.kit:
        area, leakage = cell_costs(args.kit, set(masters))
        spare_area = sum(count * area[master] for master, count in masters.items())
        spare_leakage = sum(count * leakage[master] for master, count in masters.items())
        cost = f", {spare_area:.1f} um2, {spare_leakage / 1e6:.3f} uW leakage at TT"

    total = sum(masters.values())
    cells = len([name for name, (master, place) in components.items()
                 if not master.startswith(("FILLER", "DECAP", "TAPCELL", "fake"))])
    print(f"spare cells in {args.def_file}")
    for master in sorted(masters):
        print(f"  {master:24s} {masters[master]:4d}")
    print(f"  {'total':24s} {total:4d} of {cells} standard cells ({100.0 * total / max(cells, 1):.2f}%)")
    print(f"complete groups: {len(complete)} of {group_count}; spare flops on apb_pclk: {len(apb)}{cost}")
    if worst_site:
        print(f"largest distance from a site to a complete group: {worst:.1f} um, at ({worst_site[0]:.1f}, {worst_site[1]:.1f})")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL spare-report: {len(problems)} problems")
        return 1
    print(f"PASS spare-report: {total} spares, {len(complete)} complete groups, reach {worst:.1f} um (limit {REACH_LIMIT_UM:.0f})")
    return 0


def used_report(args):
    mix, group_count, apb_flops = settings(args.settings)
    _, _, base_components, base_nets = read_def(args.base)
    _, _, components, nets = read_def(args.def_file)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    spares = sorted(name for name in base_components if group_of(name)[0] is not None)
    used, left, problems = {}, {}, []
    for name in spares:
        group, cell = group_of(name)
        master = base_components[name][0]
        if master.startswith("TIELO"):
            continue
        if name not in components:
            problems.append(f"{name} is gone")
            continue
        pins = pins_of.get(name, {})
        tie = f"spare_{group}_low"
        inputs = [pin for pin in pins if pin not in ("Y", "QN", "CLK", "SE", "SI")]
        tied = [pin for pin in inputs if pins[pin] == tie]
        output = pins.get("QN" if master.startswith("SDF") else "Y")
        if master.startswith("SDF"):
            active = not tied
        else:
            active = output is not None
        if active:
            if tied:
                problems.append(f"{name} drives {output} with inputs {tied} still tied")
            used.setdefault(group, []).append(cell)
        else:
            if len(tied) != len(inputs):
                problems.append(f"{name} is unused with inputs {sorted(set(inputs) - set(tied))} not tied")
            left.setdefault(group, []).append(cell)

    listed = None
    if args.list:
        listed = sorted(line.split()[0] for line in open(args.list) if line.strip() and not line.startswith("#"))
        found = sorted(f"spare_{group}_{cell}" for group, cells in used.items() for cell in cells)
        if listed != found:
            problems.append(f"the fix lists {len(listed)} spares and the layout uses {len(found)}: "
                            f"{sorted(set(listed) ^ set(found))}")

    print(f"spares used and left in {args.def_file}, against {args.base}")
    print(f"  {'group':6s} {'used':40s} left")
    for group in sorted(set(used) | set(left)):
        print(f"  {group:6s} {' '.join(sorted(used.get(group, []))) or '-':40s} {len(left.get(group, []))}")
    count_used = sum(len(cells) for cells in used.values())
    count_left = sum(len(cells) for cells in left.values())
    by_cell = {}
    for cells in left.values():
        for cell in cells:
            kind = re.sub(r"\d+$", "", cell) if cell.startswith(("inv", "dff")) else cell
            by_cell[kind] = by_cell.get(kind, 0) + 1
    print(f"  left by cell: {', '.join(f'{kind} {count}' for kind, count in sorted(by_cell.items()))}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL spare-use: {len(problems)} problems")
        return 1
    print(f"PASS spare-use: {count_used} spares used in {len(used)} groups, {count_left} left")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--used-against", dest="base")
    parser.add_argument("--list")
    parser.add_argument("--kit", help="a kit folder, for the spares' area and leakage")
    args = parser.parse_args()
    return used_report(args) if args.base else base_report(args)


if __name__ == "__main__":
    sys.exit(main())

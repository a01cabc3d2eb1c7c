#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TRANSPARENT = ("BUF", "HB", "INV", "CKINV")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if not match:
            continue
        value = match.group(2).strip()
        reference = re.fullmatch(r"\$(\w+)", value)
        if reference and reference.group(1) in settings:
            settings[match.group(1)] = settings[reference.group(1)]
            continue
        budget = re.fullmatch(r"\[expr \{\$(\w+) \+ ([\d.]+)\}\]", value)
        if budget and budget.group(1) in settings:
            settings[match.group(1)] = settings[budget.group(1)] + float(budget.group(2))
            continue
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
            if len(value) == 1:
                value = value[0]
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[match.group(1)] = value
    return settings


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


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    section = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END":
            if words[1] == section:
                section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            at = words.index("(") if "(" in words else None
            place = (float(words[at + 1]), float(words[at + 2]), words[at + 4]) if at else None
            design["components"][name] = {"master": master, "status": status, "place": place}
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            status = next((w for w in words if w in ("PLACED", "FIXED")), None)
            place = None
            if status:
                at = words.index(status)
                place = (float(words[at + 2]), float(words[at + 3]))
            design["pins"][name] = {"layer": layer, "place": place, "status": status}
        elif section == "NETS" and words[0] == "-":
            name = unescape(words[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = [(unescape(a), b) for a, b in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["wire_layers"].add(layer)
    return design


class Checker:
    def __init__(self):
        self.faults = 0

    def require(self, condition, message):
        if not condition:
            self.faults += 1
            print("FAIL " + message)
        return condition


# A level with its own macro plan: a 2 x 2 bank stack flush with the south edge and the east strip, the upper pair
# mirrored about X, the tag copies and the register file in one column west of the bank channel, and no clock sink
# beyond the value set's distance from the clock entry.
def check_stack(check, settings, components, box, core, banks, demand, prefetch, tables):
    near, track = 0.01, 0.048
    if not check.require(len(banks) == 4 and len(demand) == 8 and len(prefetch) == 8 and len(tables) == 1,
                         f"macros found: {len(banks)} banks, {len(demand)}+{len(prefetch)} tags, {len(tables)} tables"):
        return
    order = []
    for pattern in settings["bank_order"]:
        found = [n for n in banks if fnmatch.fnmatch(n, pattern)]
        if not check.require(len(found) == 1, f"bank pattern {pattern} matches {len(found)} banks"):
            return
        order.append(found[0])
    for name, orient in zip(order, ["N", "FN", "FS", "S"]):
        check.require(components[name]["place"][2] == orient, f"{name} is {components[name]['place'][2]}, not {orient}")
        check.require(components[name]["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
    lw, le, uw, ue = [box(n) for n in order]
    check.require(abs(lw[1] - core[1]) < track and abs(le[1] - core[1]) < track, "lower pair is not flush with the south core edge")
    check.require(abs(lw[2] - le[0]) < near and abs(uw[2] - ue[0]) < near, "banks are not back to back in pairs")
    check.require(abs(lw[0] - uw[0]) < near, "pairs are not stacked")
    check.require(0.09 <= uw[1] - lw[3] <= 0.4, f"pairs stand {uw[1] - lw[3]:.3f} um apart")
    east = core[2] - le[2]
    check.require(east >= settings["east_strip_budget"] - 0.005, f"east strip {east:.2f} um, under {settings['east_strip_budget']}")
    for column in (demand, prefetch):
        boxes = [box(n) for n in column]
        for name in column:
            check.require(components[name]["place"][2] == "N", f"{name} is not R0")
        check.require(all(abs(q[0] - boxes[0][0]) < near for q in boxes), "tag column is not aligned")
        check.require(all(abs(boxes[i + 1][1] - boxes[i][3] - settings["tag_gap"]) < near for i in range(len(boxes) - 1)),
                      "tags in a column are not one gap apart")
    d0, d7, p0, p7 = box(demand[0]), box(demand[-1]), box(prefetch[0]), box(prefetch[-1])
    channel = lw[0] - d0[2]
    check.require(channel >= settings["bank_channel_budget"] - 0.005,
                  f"tags to the stack {channel:.2f} um, under {settings['bank_channel_budget']}")
    check.require(p0[1] - d7[3] >= settings["min_channel"], "gap between tag copies too narrow")
    table = box(tables[0])
    check.require(components[tables[0]]["place"][2] == "N", "register file is not R0")
    check.require(abs(table[3] - core[3]) < track, "register file is not flush with the north core edge")
    check.require(table[1] - p7[3] >= settings["min_channel"], "register file too close to the tags")
    west = d0[0] - core[0]
    check.require(west >= settings["west_logic_budget"] - 0.005, f"west logic {west:.2f} um, under {settings['west_logic_budget']}")
    print(f"widths: west logic {west:.2f}, tags to the stack {channel:.2f}, east strip {east:.2f} um; "
          f"pairs {uw[1] - lw[3]:.3f} um apart")

    # FAR CORNER
    entry = (core[0] + settings["clock_pin_offset"], core[1] - settings["core_margin"])
    limit = settings["sink_distance_limit"]
    sinks = [(n, box(n)) for n, c in components.items()
             if re.match(r"(S?DFF|SDF|ICG|DHL|DLL)", c["master"]) and c["place"] is not None]
    far = [(n, b) for n, b in sinks if abs(b[2] - entry[0]) + abs(b[3] - entry[1]) > limit]
    farthest = max((abs(b[2] - entry[0]) + abs(b[3] - entry[1]) for n, b in sinks), default=0.0)
    print(f"clock sinks: {len(sinks)}, farthest {farthest:.1f} um from the entry, limit {limit:.0f} um")
    check.require(not far, f"{len(far)} clock sinks beyond {limit:.0f} um of the clock entry, such as {[n for n, b in far[:3]]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--level", help="settings of a level, read after the shared ones")
    parser.add_argument("--values", help="value set of a level with its own outline, budgets and pin spans")
    parser.add_argument("--chains", help="chain list of the stitch step, compared with the traced chains")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    for path in (options.values, options.level):
        if path:
            read_settings(path, settings)
    sizes = read_sizes(options.platform)
    design = read_def(options.def_file)
    check = Checker()
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]
    margin = settings["core_margin"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    components = design["components"]

    def box(name):
        item = components[name]
        width, height = sizes[item["master"]]
        if item["place"][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["place"][0] / dbu, item["place"][1] / dbu
        return (x, y, x + width, y + height)

    # OUTLINE AND UTILIZATION
    die_limit = settings.get("die_area_target", settings.get("die_area_limit"))
    if die_limit is not None:
        die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
        print(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {die_area:.0f} um2")
        check.require(die_area <= die_limit, f"die area {die_area:.0f} um2 over {die_limit:.0f}")
        outline = [float(value) for value in settings["core_outline"]]
        check.require(abs(core_width - outline[0]) < 0.001 and abs(core_height - outline[1]) < 0.001,
                      f"core {core_width:.3f} x {core_height:.3f} um, not the value set's {outline[0]} x {outline[1]}")
    aspect = core_width / core_height
    check.require(abs(aspect - settings["core_aspect"]) < 0.01, f"core aspect {aspect:.3f}, not {settings['core_aspect']}")
    unplaced = [n for n, c in components.items() if c["status"] is None or c["place"] is None]
    check.require(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    taps = settings["tap_master"]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                    if c["master"] != taps and not c["master"].startswith("FILLER"))
    utilization = cell_area / (core_width * core_height)
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, cells and macros {100 * utilization:.1f}%")
    check.require(settings["core_utilization"] - 0.005 <= utilization <= settings["max_placed_utilization"],
                  f"utilization {100 * utilization:.1f}% outside {100 * settings['core_utilization']:.0f}"
                  f" to {100 * settings['max_placed_utilization']:.0f}%")

    # MACROS
    def macros(master, pattern):
        return sorted((n for n, c in components.items() if c["master"] == master and fnmatch.fnmatch(n, pattern)),
                      key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])

    banks = macros(settings["bank_master"], settings["bank_pattern"])
    demand = macros(settings["tag_master"], settings["demand_tag_pattern"])
    prefetch = macros(settings["tag_master"], settings["prefetch_tag_pattern"])
    tables = macros(settings["table_master"], settings["table_pattern"])
    near = 0.01
    # Macros sit up to one M4 track pitch off a core edge, so that their pins lie on the tracks.
    track = 0.048
    if "macro_plan" in settings:
        check_stack(check, settings, components, box, core, banks, demand, prefetch, tables)
    elif check.require(len(banks) == 4 and len(demand) == 4 and len(prefetch) == 4 and len(tables) == 1,
                       f"macros found: {len(banks)} banks, {len(demand)}+{len(prefetch)} tags, {len(tables)} tables"):
        for name, orient in zip(banks, ["N", "FN", "N", "FN"]):
            check.require(components[name]["place"][2] == orient, f"{name} is {components[name]['place'][2]}, not {orient}")
            check.require(abs(box(name)[1] - core[1]) < track, f"{name} is not flush with the south core edge")
            check.require(components[name]["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        b = [box(n) for n in banks]
        check.require(abs(b[0][2] - b[1][0]) < near and abs(b[2][2] - b[3][0]) < near, "banks are not back to back in pairs")
        channel = settings.get("channel_budget", settings["min_channel"])
        check.require(b[2][0] - b[1][2] >= channel, f"bank channel {b[2][0] - b[1][2]:.2f} um")
        check.require(core[2] - b[3][2] >= channel, f"east strip {core[2] - b[3][2]:.2f} um")
        for column in (demand, prefetch):
            boxes = [box(n) for n in column]
            for name in column:
                check.require(components[name]["place"][2] == "N", f"{name} is not R0")
            check.require(all(abs(q[0] - boxes[0][0]) < near for q in boxes), "tag column is not aligned")
            check.require(all(abs(boxes[i + 1][1] - boxes[i][3] - settings["tag_gap"]) < near for i in range(3)),
                          "tags in a column are not one gap apart")
        d0, p0 = box(demand[0]), box(prefetch[0])
        check.require(box(prefetch[0])[1] > box(demand[3])[3], "prefetch tags do not stand above the demand tags")
        check.require(b[0][0] - d0[2] >= channel, f"tag channel {b[0][0] - d0[2]:.2f} um")
        check.require(p0[1] - box(demand[3])[3] >= settings["min_channel"], "gap between tag columns too narrow")
        table = box(tables[0])
        check.require(components[tables[0]]["place"][2] == "N", "register file is not R0")
        check.require(abs(table[3] - core[3]) < track, "register file is not flush with the north core edge")
        check.require(table[1] - box(prefetch[3])[3] >= settings["min_channel"], "register file too close to the tags")
        west = settings.get("west_logic_budget", settings["min_channel"])
        check.require(d0[0] - core[0] >= west, f"west logic {d0[0] - core[0]:.2f} um, under {west}")
        # The fault of a bank moved into its channel is known by the words of its failure, so this line avoids them.
        print(f"widths: west logic {d0[0] - core[0]:.2f}, tags to B0 {b[0][0] - d0[2]:.2f}, "
              f"B1 to B2 {b[2][0] - b[1][2]:.2f}, B3 to the east edge {core[2] - b[3][2]:.2f} um")

    # KEEP-OUTS
    halo = settings["macro_halo"] - near
    keepouts = []
    for name, item in components.items():
        if item["master"] in settings["macro_masters"]:
            x0, y0, x1, y1 = box(name)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo, name))
    intruders = []
    for name, item in components.items():
        if item["master"] in settings["macro_masters"] or item["place"] is None:
            continue
        x0, y0, x1, y1 = box(name)
        for k in keepouts:
            if x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1:
                intruders.append((name, k[4]))
    check.require(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")

    # PINS
    sides = [("quad_*", "west"), ("dmd_req_*", "west"), ("dmd_rsp_*", "east"), ("l2_req_*", "north-west"),
             ("l2_fill_*", "north-east"), ("apb_*", "south"), ("scan_*", "south"), ("core_rst_n", "south"),
             ("core_clk", "south-west")]
    words = settings.get("pin_spans", [])
    spans = [(words[i], words[i + 1], float(words[i + 2]), float(words[i + 3])) for i in range(0, len(words), 4)]
    allowed = ROUTING_LAYERS[ROUTING_LAYERS.index(settings["signal_min_layer"]) - 1:
                             ROUTING_LAYERS.index(settings["signal_max_layer"]) + 1]
    for name, pin in design["pins"].items():
        if name in (settings["power_net"], settings["ground_net"]):
            check.require(pin["layer"] == "M9", f"supply pin {name} on {pin['layer']}")
            continue
        check.require(pin["layer"] in allowed, f"pin {name} on {pin['layer']}")
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        side = {abs(x - die_x0) < 0.5: "west", abs(x - die_x1) < 0.5: "east",
                abs(y - die_y0) < 0.5: "south", abs(y - die_y1) < 0.5: "north"}.get(True, "inside")
        wanted = next((s for p, s in sides if fnmatch.fnmatch(name, p)), None)
        if not check.require(wanted is not None, f"pin {name} has no side rule"):
            continue
        span = next((s for s in spans if fnmatch.fnmatch(name, s[0])), None)
        if span:
            along = x if span[1] in ("north", "south") else y
            check.require(side == span[1] and span[2] <= along <= span[3],
                          f"pin {name} is on the {side} edge at ({x:.2f}, {y:.2f}), outside its span"
                          f" {span[2]} to {span[3]} um of the {span[1]} edge")
            continue
        if wanted == "north-west":
            ok = side == "north" and x < (die_x0 + die_x1) / 2
        elif wanted == "north-east":
            ok = side == "north" and x >= (die_x0 + die_x1) / 2
        elif wanted == "south-west":
            ok = side == "south" and x - die_x0 < 0.1 * (die_x1 - die_x0)
        else:
            ok = side == wanted
        check.require(ok, f"pin {name} is on the {side} edge at ({x:.2f}, {y:.2f}), not {wanted}")

    # ROUTING LAYERS
    check.require(ROUTING_LAYERS.index(settings["signal_max_layer"]) <= ROUTING_LAYERS.index("M7"),
                  f"signals may route up to {settings['signal_max_layer']}")
    high = [layer for layer in design["wire_layers"] if layer not in allowed]
    check.require(not high, f"signal wires on {high}")

    # SCAN CHAINS
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    # Repair may put buffers or inverter pairs into a chain, so the trace passes through them.
    def scan_loads(net):
        flops, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif master(inst).startswith("SDF") and pin == "SI":
                    flops.append(inst)
                elif master(inst).startswith(TRANSPARENT) and pin == "A":
                    todo.append(pin_net.get((inst, "Y")))
        return flops, ports

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in design["nets"].get(net, []) if i == "PIN" or p in ("Y", "GCLK")]
            if not drivers:
                return None
            source, pin = drivers[0]
            if source == "PIN":
                return pin
            upstream = "CLK" if master(source).startswith("ICG") else "A"
            net = pin_net.get((source, upstream))
        return None

    domains = {}
    for pair in zip(settings["scan_domains"][0::2], settings["scan_domains"][1::2]):
        domains[int(pair[1])] = pair[0]
    chained = set()
    count = int(settings["scan_chain_count"])
    for index in range(count):
        chain = []
        net = pin_net.get(("PIN", f"{settings['scan_in_port']}[{index}]"))
        while net is not None:
            following = scan_loads(net)[0]
            if not following:
                break
            if not check.require(len(following) == 1, f"chain {index} forks at net {net}: {following[:3]}"):
                break
            flop = following[0]
            if not check.require(flop not in chained, f"chain {index} meets {flop} a second time"):
                break
            chain.append(flop)
            chained.add(flop)
            net = pin_net.get((flop, "QN"))
        domain = max((d for d in domains if d <= index), default=None)
        expected = domains.get(domain)
        clocks = {clock_port(f) for f in chain}
        out_net = pin_net.get(("PIN", f"{settings['scan_out_port']}[{index}]"))
        ends_at_port = bool(chain) and f"{settings['scan_out_port']}[{index}]" in scan_loads(pin_net.get((chain[-1], "QN")))[1]
        print(f"chain {index}: {len(chain)} flops, clocks {sorted(c for c in clocks if c)}")
        check.require(0 < len(chain) <= settings["scan_max_length"], f"chain {index} holds {len(chain)} flops")
        check.require(clocks == {expected}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
        check.require(ends_at_port, f"chain {index} does not end at {settings['scan_out_port']}[{index}]")
        if chain:
            check.require(not fnmatch.fnmatch(chain[-1], settings["sync_first_stage_pattern"]),
                          f"chain {index} ends on synchronizer stage {chain[-1]}")
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    left_out = scan_flops - chained
    check.require(not left_out, f"{len(left_out)} scan flops outside the chains, such as {sorted(left_out)[:3]}")
    plain = [n for n, c in components.items() if c["master"].startswith("DFF")]
    check.require(len(plain) == settings["async_flop_count"] and
                  all(fnmatch.fnmatch(n, settings["async_flop_pattern"]) for n in plain),
                  f"plain flops left: {plain[:6]}")

    if options.chains:
        listed = sum(int(line.split()[3]) for line in open(options.chains) if line.startswith("chain"))
        check.require(listed == len(chained), f"stitch listed {listed} flops, traced {len(chained)}")

    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
FLOP = re.compile(r"(SDF|DFF|ASYNC|DHL|DLL)")
GATE = re.compile(r"ICG")
MACRO = re.compile(r"fake")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
DELAY = re.compile(r"HB")
HOLD_NAME = re.compile(r"hold\d*$")
SYNC_LEVEL = re.compile(r"(u_\w*sync\w*|tpf_sync|tpf_reset_sync)$")
SPARE_NAME = re.compile(r"spare", re.IGNORECASE)
NUMBER = re.compile(r"[-+]?[\d,.]*$")
HOLD_CLASSES = ["functional data inputs", "output ports", "scan links", "other"]


def fail(message):
    sys.exit(f"FAIL power-groups: {message}")


def master(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def collapse(name):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name))


def open_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# INPUTS

def read_instances(path):
    lines = open_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: header is not '{header}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        if any(math.isnan(value) for value in values) or abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values[3] * 1e3)
    return power


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\[\d+:\d+\])|([(){}.,])|(\S))")


def tokens(statement, path):
    result = []
    for match in TOKEN.finditer(statement):
        if match.group(5):
            fail(f"{path}: unexpected '{match.group(5)}' in '{statement.strip()[:80]}'")
        text = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        result.append(text[1:] if text.startswith("\\") else text)
    return result


def read_netlist(path):
    text = open_text(path)
    header = re.match(r"\s*module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    statements = text[header.end():].split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: the module does not end with endmodule")

    ports = {}
    vectors = set()
    instances = {}
    for statement in statements[:-1]:
        words = tokens(statement, path)
        if not words:
            continue
        if words[0] in ("input", "output", "wire"):
            if words[1].startswith("["):
                high, low = (int(bound) for bound in words[1][1:-1].split(":"))
                names = [f"{words[2]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                vectors.add(words[2])
            else:
                names = [words[1]]
            if words[0] != "wire":
                ports.update((name, words[0]) for name in names)
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"{path}: cannot parse '{statement.strip()[:80]}'")
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"{path}: cannot parse the connections of {name}")
            pin = words[position + 1]
            close = words.index(")", position + 3)
            nets = [word for word in words[position + 3:close] if word not in "{},"]
            for net in nets:
                if net in vectors:
                    fail(f"{path}: {name}.{pin} connects the whole vector {net}")
            pins[pin] = nets
            position = close + 1
        if name in instances:
            fail(f"{path}: instance {name} declared twice")
        instances[name] = (cell, pins)
    return ports, instances


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(open_text(path).splitlines(), 1):
        # The file ends with the loop that applies the table to the design, which holds no figures.
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    keys = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]
    try:
        report = json.loads(open_text(path))
        return report["name"], {key: float(report["figures"][key]) for key in keys}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: {error!r}")


def read_limits(path):
    try:
        return {name: float(value) for name, value in tomllib.loads(open_text(path))["power"]["macro_mw"].items()}
    except (ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: no [power.macro_mw] table ({error!r})")


# GROUPS

class Run:
    def __init__(self, label, paths):
        instances_path, netlist_path, activity_path, report_path, limits_path = paths
        self.power = read_instances(instances_path)
        self.ports, self.instances = read_netlist(netlist_path)
        self.activity = read_activity(activity_path)
        self.name, self.figures = read_report(report_path)
        self.planning = read_limits(limits_path)
        self.label = label or self.name

        missing = sorted(set(self.instances) - set(self.power))
        extra = sorted(set(self.power) - set(self.instances))
        if missing or extra:
            fail(f"{self.label}: {len(missing)} netlist instances have no power ({missing[:3]}), "
                 f"{len(extra)} power rows name no netlist instance ({extra[:3]})")
        for name, (cell, _) in self.instances.items():
            if self.power[name][0] != cell:
                fail(f"{self.label}: {name} is {cell} in the netlist and {self.power[name][0]} in the power table")

        self.connect()
        self.trace_clocks()
        self.group_flops()
        self.group_hold_cells()
        self.group_rest()

    def mw(self, names):
        return sum(self.power[name][1] for name in names)

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            fail(f"{self.label}: no activity for {key}")
        return self.activity[key]

    # Net graph
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in self.instances.items():
            if PHYSICAL.match(master(cell)):
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"{self.label}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return master(self.instances[name][0])

    def output_net(self, name):
        pins = self.instances[name][1]
        return next((pins[pin][0] for pin in pins if pin in OUTPUT_PINS), None)

    # Clock network
    def trace_clocks(self):
        self.branch = {}
        self.clock_buffers = {}
        self.gates = {}
        self.sink_clock = {}

        def trace(net):
            path = []
            while True:
                if net in self.branch:
                    result = self.branch[net]
                    break
                if net not in self.driver:
                    fail(f"{self.label}: clock net {net} has no driver")
                name, pin = self.driver[net]
                if name is None:
                    result = (pin, None)
                    break
                kind = self.kind(name)
                if GATE.match(kind) and pin == "GCLK":
                    result = (trace(self.instances[name][1]["CLK"][0])[0], name)
                    break
                if not BUFFER.match(kind):
                    fail(f"{self.label}: clock net {net} is driven by {name} ({kind}), no buffer, inverter or gate")
                path.append((net, name))
                net = self.instances[name][1]["A"][0]
            self.branch[net] = result
            for hop_net, hop_name in path:
                self.branch[hop_net] = result
                self.clock_buffers[hop_name] = result
            return result

        for name, (cell, pins) in self.instances.items():
            kind = master(cell)
            if FLOP.match(kind) or GATE.match(kind) or MACRO.match(kind):
                clock_pins = [pin for pin in pins if pin in CLOCK_PINS]
                if not clock_pins:
                    fail(f"{self.label}: {name} ({cell}) has no clock pin")
                for pin in clock_pins:
                    result = trace(pins[pin][0])
                    if GATE.match(kind):
                        self.gates[name] = result[0]
                    else:
                        self.sink_clock[(name, pin)] = result

        # A buffer on a clock path whose output also reaches data pins is listed, not hidden.
        self.mixed_buffers = [name for name in self.clock_buffers
                              if any(load is None or (load not in self.clock_buffers and pin not in CLOCK_PINS)
                                     for load, pin in self.loads[self.output_net(name)])]

        # Branches above the gates: the part that feeds a gate, the tree of ungated sinks, and the leaf drivers.
        feeds_gate = set()
        for gate in self.gates:
            net = self.instances[gate][1]["CLK"][0]
            while self.driver[net][0] in self.clock_buffers:
                feeds_gate.add(self.driver[net][0])
                net = self.instances[self.driver[net][0]][1]["A"][0]
        self.buffer_branch = {}
        for name, (clock, gate) in self.clock_buffers.items():
            loads = self.loads[self.output_net(name)]
            if gate:
                branch = f"below {gate}"
            elif name in feeds_gate:
                branch = "root and trunk"
            elif all(load in self.instances and MACRO.match(self.kind(load)) for load, _ in loads):
                branch = "macro leaves"
            elif any(pin in CLOCK_PINS for _, pin in loads):
                branch = "ungated leaves"
            else:
                branch = "ungated tree"
            self.buffer_branch[name] = (clock, branch)

    # Registers
    def group_flops(self):
        self.flop_class = {}
        self.flop_group = {}
        for name, (cell, pins) in self.instances.items():
            if not FLOP.match(master(cell)):
                continue
            clock, gate = self.sink_clock[(name, "CLK")]
            levels = name.split(".")
            if any(SYNC_LEVEL.match(level) for level in levels[:-1]):
                kind, key = "synchronizer", collapse(name)
            elif SPARE_NAME.search(name):
                kind, key = "spare", re.sub(r"\d+", "*", collapse(name))
            else:
                kind, key = ("gated" if gate else "ungated"), collapse(name)
            self.flop_class[name] = (kind, clock, gate)
            self.flop_group.setdefault(key, []).append(name)

    def register_rows(self):
        rows = []
        for key, names in self.flop_group.items():
            kinds = {self.flop_class[name][0] for name in names}
            clocks = {self.flop_class[name][1] for name in names}
            gates = sorted({self.flop_class[name][2] for name in names}, key=str)
            if None in gates and len(gates) > 1:
                gate = "mixed"
            elif gates == [None]:
                gate = "none"
            elif len(gates) == 1:
                gate = gates[0]
            else:
                gate = f"{collapse(gates[0])} ({len(gates)} gates)"
            duties = [self.pin_activity(self.flop_class[name][2], "ENA")[1] for name in names if self.flop_class[name][2]]
            output = [pin for pin in ("Q", "QN") if pin in self.instances[names[0]][1]]
            if not output:
                fail(f"{self.label}: flop {names[0]} has no Q or QN pin")
            toggling = sum(1 for name in names if self.pin_activity(name, output[0])[0] > 0)
            rows.append({"group": key, "class": "/".join(sorted(kinds)), "clock": "/".join(sorted(clocks)),
                         "gate": gate, "cells": len(names), "mw": self.mw(names),
                         "duty": sum(duties) / len(duties) if duties else None,
                         "toggling": toggling / len(names)})
        return sorted(rows, key=lambda row: -row["mw"])

    # Hold cells
    def group_hold_cells(self):
        self.hold_class = {}
        candidates = [name for name, (cell, _) in self.instances.items()
                      if name not in self.clock_buffers and (HOLD_NAME.match(name) or DELAY.match(master(cell)))]
        for name in candidates:
            ends = set()
            seen = set()
            stack = [self.output_net(name)]
            while stack:
                net = stack.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for load, pin in self.loads[net]:
                    kind = load and self.kind(load)
                    if load is None:
                        ends.add(("scan links", "scan port") if pin.startswith("scan_out") else ("output ports", "port"))
                    elif BUFFER.match(kind) and not kind.startswith(("INV", "CKINV")):
                        stack.append(self.output_net(load))
                    elif MACRO.match(kind):
                        ends.add(("functional data inputs", "macro"))
                    elif FLOP.match(kind) and pin in ("D", "SI"):
                        ends.add(("functional data inputs", "flop") if pin == "D" else ("scan links", "flop"))
                    else:
                        ends.add(("other", "logic"))
            # A chain that fans out to ends of different classes, or to none, is counted as other.
            classes = {kind for kind, _ in ends}
            if len(classes) == 1:
                self.hold_class[name] = (classes.pop(), "/".join(sorted(end for _, end in ends)))
            else:
                self.hold_class[name] = ("other", "mixed" if ends else "open")

    # Everything else
    def group_rest(self):
        self.rest = collections.defaultdict(list)
        for name, (cell, _) in self.instances.items():
            kind = master(cell)
            if name in self.clock_buffers or name in self.flop_class or name in self.hold_class:
                continue
            if PHYSICAL.match(kind):
                self.rest["filler, tap, decap"].append(name)
            elif GATE.match(kind):
                self.rest["clock gates"].append(name)
            elif MACRO.match(kind):
                self.rest["macros"].append(name)
            elif SPARE_NAME.search(name):
                self.rest["spare logic"].append(name)
            else:
                self.rest["other logic"].append(name)
        self.macro_planning = 0.0
        for name in self.rest["macros"]:
            if self.kind(name) not in self.planning:
                fail(f"{self.label}: macro {name} ({self.kind(name)}) has no planning figure")
            self.macro_planning += self.planning[self.kind(name)]

    # Summary
    def summary(self):
        rows = []
        clocks = sorted({clock for clock, _ in self.buffer_branch.values()}
                        | {clock for _, clock, _ in self.flop_class.values()})
        for clock in clocks:
            names = [(name, branch) for name, (c, branch) in self.buffer_branch.items() if c == clock]
            above = [name for name, branch in names if not branch.startswith("below")]
            below = [name for name, branch in names if branch.startswith("below")]
            if below:
                rows += [(f"clock buffers, {clock} above gates", "clock", above),
                         (f"clock buffers, {clock} below gates", "clock", below)]
            else:
                rows.append((f"clock buffers, {clock}", "clock", above))
        rows.append(("clock gates", "clock", self.rest["clock gates"]))
        for clock in clocks:
            gated = [name for name, (k, c, _) in self.flop_class.items() if k == "gated" and c == clock]
            ungated = [name for name, (k, c, _) in self.flop_class.items() if k == "ungated" and c == clock]
            if gated:
                rows += [(f"flops on gated branches, {clock}", "sequential", gated),
                         (f"flops on ungated branches, {clock}", "sequential", ungated)]
            else:
                rows.append((f"flops, {clock}", "sequential", ungated))
        for kind in ("synchronizer", "spare"):
            rows.append((f"{kind} flops", "sequential", [name for name, (k, _, _) in self.flop_class.items() if k == kind]))
        for kind in HOLD_CLASSES:
            rows.append((f"hold cells, {kind}", "combinational",
                         [name for name, (k, _) in self.hold_class.items() if k == kind]))
        for kind in ("other logic", "spare logic", "filler, tap, decap"):
            rows.append((kind, "combinational", self.rest[kind]))
        return [(label, figure, len(names), self.mw(names)) for label, figure, names in rows]

    def check(self):
        summary = self.summary()
        counted = sum(cells for _, _, cells, _ in summary) + len(self.rest["macros"])
        if counted != len(self.instances):
            fail(f"{self.label}: {counted} instances in groups, {len(self.instances)} in the netlist")
        standard = sum(mw for _, _, _, mw in summary)
        macros = self.mw(self.rest["macros"])

        # Sign-off's power_mw adds each macro's planning figure to its Liberty power, which instances.tsv leaves out.
        total = standard + macros + self.macro_planning
        if abs(total - self.figures["power_mw"]) > 0.01:
            fail(f"{self.label}: groups add up to {total:.3f} mW, sign-off's power_mw is {self.figures['power_mw']:.3f} mW")
        self.totals = {"standard cells": (counted - len(self.rest["macros"]), standard),
                       "macros (Liberty)": (len(self.rest["macros"]), macros),
                       "macros (planning figures)": (len(self.rest["macros"]), self.macro_planning),
                       "total": (len(self.instances), total)}
        return summary


# OUTPUT

def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    numeric = [index > 0 and all(NUMBER.match(row[index]) for row in cells) for index in range(len(headers))]

    def line(values):
        return "  ".join(f"{value:>{width}}" if right else f"{value:<{width}}"
                         for value, width, right in zip(values, widths, numeric)).rstrip()

    print("\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule]))
    print()


def each(mw, cells):
    return f"{1e3 * mw / cells:.2f}" if cells else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="routed flat netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits with the [power.macro_mw] planning figures")
    parser.add_argument("--label", help="column title, by default the level in report.json")
    parser.add_argument("--compare", action="append", default=[], metavar="LABEL=INSTANCES,NETLIST,ACTIVITY,REPORT,LIMITS",
                        help="another run, printed beside the first")
    parser.add_argument("--tsv", help="fine table of every group")
    parser.add_argument("--top", type=int, default=20, help="register groups printed")
    options = parser.parse_args()

    runs = [Run(options.label, [options.instances, options.netlist, options.activity, options.report, options.limits])]
    for text in options.compare:
        label, _, paths = text.partition("=")
        if not label or len(paths.split(",")) != 5:
            fail(f"--compare {text}: expected LABEL=instances,netlist,activity,report,limits")
        runs.append(Run(label, paths.split(",")))
    summaries = [run.check() for run in runs]

    # Groups
    labels = []
    for summary in summaries:
        labels += [label for label, _, _, _ in summary if label not in labels]
    headers = ["group"]
    for run in runs:
        headers += [f"{run.label} cells", "mW", "uW each"]
    rows = []
    for label in labels + ["standard cells", "macros (Liberty)", "macros (planning figures)", "total"]:
        row = [label]
        for run, summary in zip(runs, summaries):
            found = {name: (cells, mw) for name, _, cells, mw in summary} | run.totals
            cells, mw = found.get(label, (0, 0.0))
            row += [f"{cells:,}", f"{mw:.3f}", "" if label in ("standard cells", "total") else each(mw, cells)]
        rows.append(row)
    table(headers, rows)

    # Against sign-off's split
    headers = ["sign-off figure"]
    for run in runs:
        headers += [f"{run.label} sign-off mW", "groups mW", "difference"]
    rows = []
    for figure in ("clock", "sequential", "combinational", "macro", ""):
        key = f"{figure}_power_mw" if figure else "power_mw"
        row = [key]
        for run, summary in zip(runs, summaries):
            if figure == "macro":
                ours = run.totals["macros (Liberty)"][1] + run.macro_planning
            elif not figure:
                ours = run.totals["total"][1]
            else:
                ours = sum(mw for _, group, _, mw in summary if group == figure)
            row += [f"{run.figures[key]:.3f}", f"{ours:.3f}", f"{round(ours - run.figures[key], 3) + 0.0:+.3f}"]
        rows.append(row)
    table(headers, rows)

    # Clock buffers by branch
    headers = ["clock branch"]
    for run in runs:
        headers += [f"{run.label} cells", "mW", "uW each"]
    branches = sorted({(clock, "below gates" if branch.startswith("below") else branch)
                       for run in runs for clock, branch in run.buffer_branch.values()})
    rows = []
    for clock, branch in branches:
        row = [f"{clock}, {branch}"]
        for run in runs:
            names = [name for name, (c, b) in run.buffer_branch.items()
                     if c == clock and (b == branch or branch == "below gates" and b.startswith("below"))]
            row += [f"{len(names):,}", f"{run.mw(names):.3f}", each(run.mw(names), len(names))]
        rows.append(row)
    table(headers, rows)

    # Largest register groups
    groups = [{group["group"]: group for group in run.register_rows()} for run in runs]
    largest = collections.defaultdict(float)
    for found in groups:
        for key, group in found.items():
            largest[key] = max(largest[key], group["mw"])
    keys = sorted(largest, key=lambda key: -largest[key])
    headers = ["register group"]
    for run in runs:
        headers += [f"{run.label} class", "gate", "flops", "mW", "uW each", "enable duty", "Q toggling %"]
    rows = []
    for key in keys[:options.top]:
        row = [key]
        for found in groups:
            group = found.get(key)
            if group:
                row += [group["class"], group["gate"], f"{group['cells']:,}", f"{group['mw']:.3f}",
                        each(group["mw"], group["cells"]), "-" if group["duty"] is None else f"{group['duty']:.3f}",
                        f"{100 * group['toggling']:.0f}"]
            else:
                row += ["-"] * 7
        rows.append(row)
    table(headers, rows)

    for run in runs:
        if run.mixed_buffers:
            print(f"{run.label}: {len(run.mixed_buffers)} clock buffers also drive data pins or ports "
                  f"(such as {run.mixed_buffers[0]}), counted in the clock tree")

    if options.tsv:
        write_tsv(options.tsv, runs, summaries)


def write_tsv(path, runs, summaries):
    columns = ["run", "section", "name", "class", "clock", "gate", "cells", "mw", "uw_each", "enable_duty",
               "gclk_toggles_per_s", "gclk_per_clk", "flops_below", "toggling"]
    lines = ["\t".join(columns)]

    def add(values):
        if values.get("cells"):
            values["uw_each"] = 1e3 * values["mw"] / values["cells"]
        lines.append("\t".join("" if values.get(column) is None else f"{values[column]:.6g}"
                               if isinstance(values[column], float) else str(values[column]) for column in columns))

    for run, summary in zip(runs, summaries):
        for label, figure, cells, mw in summary:
            add({"run": run.label, "section": "groups", "name": label, "class": figure, "cells": cells, "mw": mw})

        branches = collections.defaultdict(list)
        for name, key in run.buffer_branch.items():
            branches[key].append(name)
        for (clock, branch), names in sorted(branches.items(), key=lambda item: -run.mw(item[1])):
            add({"run": run.label, "section": "clock buffers", "name": branch, "clock": clock,
                 "cells": len(names), "mw": run.mw(names)})

        for gate, clock in sorted(run.gates.items()):
            toggles = run.pin_activity(gate, "GCLK")[0]
            source = run.pin_activity(gate, "CLK")[0]
            add({"run": run.label, "section": "clock gates", "name": gate, "clock": clock, "cells": 1,
                 "mw": run.mw([gate]), "enable_duty": run.pin_activity(gate, "ENA")[1], "gclk_toggles_per_s": toggles,
                 "gclk_per_clk": toggles / source if source else None,
                 "flops_below": sum(1 for _, _, below in run.flop_class.values() if below == gate)})

        for group in run.register_rows():
            add({"run": run.label, "section": "registers", "name": group["group"], "class": group["class"],
                 "clock": group["clock"], "gate": group["gate"], "cells": group["cells"], "mw": group["mw"],
                 "enable_duty": group["duty"], "toggling": group["toggling"]})

        hold = collections.defaultdict(list)
        for name, (kind, end) in run.hold_class.items():
            naming = "named hold" if HOLD_NAME.match(name) else "other delay cell"
            hold[(kind, f"{end}, {naming}")].append(name)
        for (kind, detail), names in sorted(hold.items(), key=lambda item: (HOLD_CLASSES.index(item[0][0]), item[0][1])):
            add({"run": run.label, "section": "hold cells", "name": kind, "class": detail,
                 "cells": len(names), "mw": run.mw(names)})
    try:
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch of a metal-only fix: what the new netlist computes that the routed one does not."""
import argparse
import os
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy

WORDS = int(os.environ.get("ECO_WORDS", "64"))
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# LIBERTY
def read_functions(paths):
    """Output functions of the combinational cells, as {cell: {output: expression}}, their input pins and their
    output pins. A bus (of a macro) gives a pin for each bit, as NAME[INDEX]."""
    functions, inputs, outputs = {}, {}, {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = direction = None
        bits = []
        types = {}
        kind = None
        with opener(path, "rt") as lib:
            for line in lib:
                line = line.strip()
                match = re.match(r"type\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    kind = match.group(1)
                    types[kind] = [None, None]
                    continue
                match = re.match(r"bit_(from|to)\s*:\s*(\d+)", line)
                if match and kind:
                    types[kind][0 if match.group(1) == "from" else 1] = int(match.group(2))
                    continue
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin, kind = match.group(1), None, None
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin, direction = match.group(2), None
                    bits = [pin] if match.group(1) == "pin" else []
                    continue
                match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    high, low = types[match.group(1)]
                    bits = [f"{pin}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    for bit in bits:
                        if direction == "input" and bit not in inputs[cell]:
                            inputs[cell].append(bit)
                        if direction == "output":
                            outputs[cell].add(bit)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, inputs, outputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZEROS"})
    return names, compile(expression, text, "eval")


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, assigns as {target: source}, and the ports by direction."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances, assigns, ports = {}, {}, {"input": [], "output": []}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        head = words[0]
        if head in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = [net_name(name) for name in (match.group(3) if match else rest).split(",")]
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["output" if head == "output" else "input"].append(f"{name}[{bit}]")
                else:
                    ports["output" if head == "output" else "input"].append(name)
            continue
        if head in ("wire", "reg", "module"):
            continue
        if head == "assign":
            target, source = words[1].split("=", 1)
            assigns[net_name(target)] = net_name(source)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: cannot read '{statement[:80]}'")
        cell, name = match.group(1), net_name(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                # A bus joined from single nets, its highest bit first.
                parts = [part for part in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
            elif net:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
    return instances, assigns, ports


def register_key(name):
    return name.split("$", 1)[0]


# SIMULATION
def random_words(key, bias):
    """The same pseudo-random words for a key in every netlist. Words of a bias class are ANDs or ORs of draws."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    draws = generator.integers(0, 2 ** 64, size=(6, WORDS), dtype=numpy.uint64)
    words = draws[0].copy()
    for index in range(WORDS):
        kind = bias[index]
        if kind > 0:
            for draw in range(1, kind + 1):
                words[index] &= draws[draw][index]
        elif kind < 0:
            for draw in range(1, -kind + 1):
                words[index] |= draws[draw][index]
    return words


class Design:
    def __init__(self, path, library, constants):
        self.path = path
        self.instances, self.assigns, self.ports = read_netlist(path)
        self.functions, self.inputs, self.outputs = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                self.registers[register_key(name)] = name
        for target, source in self.assigns.items():
            self.driver[target] = ("=", source)
        self.constants = constants
        self.bias = [(0, 3, -3, 5, -5, 2, -2, 0)[index % 8] for index in range(WORDS)]

    def is_output(self, cell, pin):
        if cell not in self.outputs:
            raise SystemExit(f"{self.path}: no Liberty cell {cell}")
        return pin in self.outputs[cell]

    def source_key(self, net):
        """The key of a net that no logic drives: a port, a register or macro output, or a constant."""
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        if net in self.constants:
            return f"const{self.constants[net]}"
        if net not in self.driver:
            if net in self.ports["input"]:
                return f"port:{net}"
            if self.loads.get(net):
                raise SystemExit(f"{self.path}: net {net} has loads and no driver")
            return f"undriven:{net}"
        name, pin = self.driver[net]
        if name == "=":
            return None
        cell = self.instances[name][0]
        if SEQUENTIAL.match(cell):
            return f"reg:{register_key(name)}:{pin}"
        if MACRO.match(cell):
            return f"macro:{name}:{pin}"
        return None

    def simulate(self):
        zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        ones = ~zeros
        values = {}

        def source(net, key):
            if key == "const0" or key.startswith("undriven:"):
                return zeros
            if key == "const1":
                return ones
            kind = key.split(":")
            if kind[0] == "reg":
                state = random_words("reg:" + kind[1], self.bias)
                return ~state if kind[2] == "QN" else state
            return random_words(key, self.bias)

        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.source_key(current)
                if key is not None:
                    values[current] = source(current, key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                if name == "=":
                    if pin in values:
                        values[current] = values[pin]
                        stack.pop()
                    elif state.get(pin) == "open":
                        raise SystemExit(f"loop at {pin}")
                    else:
                        stack.append(pin)
                    continue
                cell, pins = self.instances[name]
                missing = [pins.get(p) for p in self.inputs[cell] if pins.get(p) is not None and pins.get(p) not in values]
                if missing:
                    if state.get(current) == "open":
                        raise SystemExit(f"combinational loop through {name}")
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                arguments = {"ZEROS": zeros, "ONES": ones}
                for input_pin in self.inputs[cell]:
                    input_net = pins.get(input_pin)
                    arguments[input_pin] = values[input_net] if input_net is not None else zeros
                for output_pin, (names, code) in self.compiled(cell).items():
                    if output_pin in pins:
                        values[pins[output_pin]] = numpy.asarray(eval(code, {}, arguments), dtype=numpy.uint64) & ones
                stack.pop()

        nets = set(self.driver) | set(self.loads)
        for net in sorted(nets):
            visit(net)
        self.values = values
        return values

    _compiled = {}

    def compiled(self, cell):
        if cell not in self._compiled:
            self._compiled[cell] = {pin: compile_function(text) for pin, text in self.functions[cell].items()}
        return self._compiled[cell]

    def sinks(self):
        """Every point whose function the netlist fixes: register data, clock-gate enables, macro inputs, outputs."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if SEQUENTIAL.match(cell):
                if cell.startswith("ICG"):
                    points[f"gate:{name}"] = pins.get("ENA")
                elif "D" in pins:
                    points[f"reg:{register_key(name)}"] = pins["D"]
            elif MACRO.match(cell):
                for pin, net in pins.items():
                    if not self.is_output(cell, pin) and "clk" not in pin.lower():
                        points[f"macro:{name}:{pin}"] = net
        for port in self.ports["output"]:
            if not port.startswith("scan_out"):
                points[f"port:{port}"] = port
        return points

    def signature(self, net):
        if net is None:
            return None
        return self.values[net].tobytes()

    def clock_gate(self, register):
        """The clock gate, if any, between a register's clock pin and its clock port."""
        net = self.instances[register][1].get("CLK")
        while net in self.driver:
            name, pin = self.driver[net]
            if name == "=":
                net = pin
                continue
            cell, pins = self.instances[name]
            if cell.startswith("ICG"):
                return name
            net = pins.get("A")
        return None


def extract(args):
    libraries = [line for line in Path(args.liberty_list).read_text().split()]
    library = read_functions(libraries)
    constants = {}
    base = Design(args.base, library, constants)
    new = Design(args.new, library, constants)
    for design in (base, new):
        for port, value in (("scan_en", 0), ("scan_mode", 0)):
            design.constants[port] = value
    base.simulate()
    new.simulate()
    print(f"simulated {len(base.instances)} and {len(new.instances)} instances, {WORDS * 64} patterns")

    # CHANGED POINTS
    base_sinks, new_sinks = base.sinks(), new.sinks()
    changed = []
    for point, net in sorted(new_sinks.items()):
        if point not in base_sinks:
            changed.append((point, "new"))
        elif new.signature(net) != base.signature(base_sinks[point]):
            changed.append((point, "changed"))
    gone = sorted(set(base_sinks) - set(new_sinks))
    gone = [point for point in gone if not point.startswith("reg:spare_")]
    print(f"points changed or new: {len(changed)}; points gone: {len(gone)}")
    for point, kind in changed:
        print(f"  {kind:8s} {point}")
    if gone:
        raise SystemExit(f"points of the routed netlist that the new one lacks: {gone[:10]}")

    # BASE SIGNATURES
    # Each function that the routed netlist already computes, with the net that carries it.
    index = {}
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64).tobytes()
    ones = (~numpy.zeros(WORDS, dtype=numpy.uint64)).tobytes()
    spare = re.compile(r"^spare_")
    for net in sorted(base.values):
        driver = base.driver.get(net)
        if driver and driver[0] != "=" and spare.match(driver[0]):
            continue
        if net in base.constants:
            continue
        signature = base.values[net].tobytes()
        if signature in (zeros, ones):
            continue
        index.setdefault(signature, []).append(net)

    # Of equal nets the patch taps one behind a repair buffer, which keeps the new load off the path that the buffer
    # isolates. Hold buffers are weak and are passed over.
    def rank(net):
        driver = base.driver.get(net)
        cell = base.instances[driver[0]][0] if driver and driver[0] != "=" else ""
        return (cell.startswith("HB"), not cell.startswith("BUF"), len(base.loads.get(net, [])), net)

    index = {signature: min(nets, key=rank) for signature, nets in index.items()}
    complements = {(~numpy.frombuffer(signature, dtype=numpy.uint64)).tobytes(): net for signature, net in index.items()}

    # PATCH CONES
    # Each changed point's cone in the new netlist, cut where a net matches one of the routed netlist.
    cuts, gates, outputs = {}, {}, []
    new_registers = sorted(point[4:] for point, kind in changed if kind == "new" and point.startswith("reg:"))

    def cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cuts or current in gates:
                continue
            key = new.source_key(current)
            if key in ("const0", "const1"):
                cuts[current] = (key, False)
                continue
            if key and key.startswith("reg:") and key.split(":")[1] in new_registers:
                cuts[current] = (f"newreg:{key.split(':')[1]}:{key.split(':')[2]}", False)
                continue
            signature = new.values[current].tobytes()
            if signature in index:
                cuts[current] = (index[signature], False)
                continue
            if signature in complements:
                cuts[current] = (complements[signature], True)
                continue
            if signature == zeros or signature == ones:
                cuts[current] = ("const0" if signature == zeros else "const1", False)
                continue
            if key is not None:
                raise SystemExit(f"{current} ({key}) has no match in the routed netlist")
            name, pin = new.driver[current]
            if name == "=":
                gates[current] = ("=", pin)
                stack.append(pin)
                continue
            gates[current] = (name, pin)
            cell, pins = new.instances[name]
            for input_pin in new.inputs[cell]:
                if pins.get(input_pin) is not None:
                    stack.append(pins[input_pin])

    holds = {}
    for point, kind in changed:
        net = new_sinks[point]
        cone(net)
        outputs.append((point, net))
        if point.startswith("reg:") and kind == "new":
            register = new.registers[point[4:]]
            gate = new.clock_gate(register)
            if gate:
                enable = new.instances[gate][1]["ENA"]
                cone(enable)
                holds[point] = enable
    cells = sorted({name for name, pin in gates.values() if name != "="})
    print(f"patch: {len(cells)} cells of the new netlist, {len(cuts)} cut nets, {len(outputs)} outputs, "
          f"{len(holds)} holds for clock-gated new registers")

    # PATCH MODULE
    lines = []
    ports = []
    inputs_used = {}
    body = []
    for net, (source, inverted) in sorted(cuts.items()):
        local = f"n_{len(inputs_used)}"
        if source in ("const0", "const1"):
            body.append(f"  assign {escape(net)} = 1'b{source[-1]};")
            continue
        if source not in inputs_used:
            inputs_used[source] = f"in_{len(inputs_used)}"
            ports.append(f"input {inputs_used[source]}")
        body.append(f"  assign {escape(net)} = {'~' if inverted else ''}{inputs_used[source]};")
    for net, (name, pin) in sorted(gates.items()):
        if name == "=":
            body.append(f"  assign {escape(net)} = {escape(pin)};")
    # Each cell of the new netlist goes in as its Liberty function, so that mapping may use any spare.
    for name in cells:
        cell, pins = new.instances[name]
        for output_pin, text in new.functions[cell].items():
            if pins.get(output_pin) not in gates:
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"[A-Za-z_]\w*", lambda pin: escape(pins[pin.group(0)]), expression)
            body.append(f"  assign {escape(pins[output_pin])} = {expression};")
    output_ports = {}
    for number, (point, net) in enumerate(outputs):
        port = f"out_{number}"
        output_ports[port] = point
        ports.append(f"output {port}")
        if point in holds:
            # A new register on a gated clock becomes a spare flop on the free clock that holds its value.
            register = point[4:]
            state = f"newreg:{register}:QN"
            if state not in inputs_used:
                inputs_used[state] = f"in_{len(inputs_used)}"
                ports.append(f"input {inputs_used[state]}")
            body.append(f"  assign {port} = {escape(holds[point])} ? {escape(net)} : ~{inputs_used[state]};")
        else:
            body.append(f"  assign {port} = {escape(net)};")
    wires = sorted(set(cuts) | set(gates))
    lines.append(f"module eco_patch ({', '.join(p.split()[1] for p in ports)});")
    lines += [f"  {port};" for port in ports]
    lines += [f"  wire {escape(net)};" for net in wires]
    lines += body
    lines.append("endmodule")
    Path(args.patch).write_text("\n".join(lines) + "\n")
    drivers = {}
    for source in inputs_used:
        driver = base.driver.get(source)
        if driver and driver[0] != "=":
            drivers[source] = driver[0]
    record = {"inputs": {port: source for source, port in inputs_used.items()}, "outputs": output_ports,
              "drivers": drivers,
              "new_registers": new_registers, "changed": changed}
    Path(args.record).write_text(json.dumps(record, indent=2) + "\n")
    print(f"wrote {args.patch}: {len(inputs_used)} inputs, {len(outputs)} outputs")


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


# SPARE ASSIGNMENT
def read_layout(path):
    """Places of the components and the pins of each net of a DEF, with the bus escapes taken out of the names."""
    sys.path.insert(0, str(Path(__file__).parent))
    from spare_report import read_def
    _, _, components, nets = read_def(path)
    clean = lambda name: name.replace("\\", "")
    places = {clean(name): (master, place) for name, (master, place) in components.items()}
    pins = {clean(name): [(clean(inst), pin) for inst, pin in members] for name, members in nets.items()}
    return places, pins


def assign(args):
    record = json.loads(Path(args.record).read_text())
    places, net_pins = read_layout(args.layout)
    base_instances, base_assigns, _ = read_netlist(args.base)
    registers = {register_key(name): name for name, (cell, pins) in base_instances.items() if SEQUENTIAL.match(cell)}
    mapped, aliases, _ = read_netlist(args.mapped)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def centre(inst):
        master, place = places[inst]
        return numpy.array(place[:2], dtype=float)

    # FIXED POINTS
    # A cut net sits at the mean of its pins in the routed layout, a changed register where it stands.
    fixed = {}
    for port, source in record["inputs"].items():
        if source.startswith("newreg:"):
            continue
        driver = record["drivers"].get(source)
        if driver in places:
            fixed[port] = centre(driver)
            continue
        members = [centre(inst) for inst, pin in net_pins.get(source, []) if inst in places and inst != "PIN"]
        if not members:
            raise SystemExit(f"cut net {source} has no placed pin")
        fixed[port] = numpy.mean(members, axis=0)
    targets = {}
    for port, point in record["outputs"].items():
        kind, name = point.split(":", 1)
        if kind != "reg":
            raise SystemExit(f"patch output {point} is not a register input; only registers can be patched")
        if name in record["new_registers"]:
            continue
        targets[port] = registers[name]
        fixed[port] = centre(registers[name])

    # SPARES
    free = {}
    for name, (master, place) in sorted(places.items()):
        if re.match(r"spare_g\d+_", name) and not master.startswith("TIELO"):
            free.setdefault(master, []).append(name)

    # MOVABLE OBJECTS
    # Each mapped gate and each new register, with the nets on its pins.
    objects = {}
    for name, (cell, pins) in sorted(mapped.items()):
        objects[name] = (cell, {pin: resolve(net) for pin, net in pins.items()})
    new_flops = {}
    for register in record["new_registers"]:
        data = [port for port, point in record["outputs"].items() if point == f"reg:{register}"][0]
        state = [port for port, source in record["inputs"].items() if source == f"newreg:{register}:QN"]
        pins = {"D": resolve(data)}
        if state:
            pins["QN"] = state[0]
        objects[f"flop:{register}"] = (args.spare_flop, pins)
        new_flops[register] = f"flop:{register}"

    members = {}
    for name, (cell, pins) in objects.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)
    position = {name: numpy.mean(list(fixed.values()), axis=0) for name in objects}
    assigned = {}

    def settle(rounds):
        for _ in range(rounds):
            for name, (cell, pins) in objects.items():
                if name in assigned:
                    continue
                points = []
                for net in pins.values():
                    if net in fixed:
                        points.append(fixed[net])
                    points += [position[other] for other in members.get(net, []) if other != name]
                if points:
                    position[name] = numpy.mean(points, axis=0)

    # Flops first, then gates from the most connected, each to the nearest free spare of its cell.
    settle(60)
    order = sorted(objects, key=lambda name: (not name.startswith("flop:"), -len(objects[name][1]), name))
    for name in order:
        cell = objects[name][0]
        choices = free.get(cell, [])
        if not choices:
            raise SystemExit(f"no free spare {cell} left for {name}")
        best = min(choices, key=lambda spare: (float(numpy.hypot(*(centre(spare) - position[name]))), spare))
        choices.remove(best)
        assigned[name] = best
        position[name] = centre(best)
        settle(10)

    # REFINEMENT
    # Greedy choice leaves chains that zigzag between groups. Moves to a free spare of the same cell and swaps of two
    # like gates are kept while they shorten the patch's wires (half-perimeter, fixed pins included).
    def wire(net):
        points = [fixed[net]] if net in fixed else []
        points += [centre(assigned[other]) for other in members.get(net, [])]
        if len(points) < 2:
            return 0.0
        points = numpy.array(points)
        return float(numpy.ptp(points[:, 0]) + numpy.ptp(points[:, 1]))

    def cost(names):
        nets = {net for name in names for net in objects[name][1].values()}
        return sum(wire(net) for net in nets)

    before = cost(objects)
    for _ in range(20):
        improved = False
        for name in order:
            cell = objects[name][0]
            current = cost([name])
            for spare in list(free.get(cell, [])):
                old = assigned[name]
                assigned[name] = spare
                trial = cost([name])
                if trial < current - 1e-6:
                    free[cell].remove(spare)
                    free[cell].append(old)
                    current = trial
                    improved = True
                else:
                    assigned[name] = old
            for other in order:
                if other == name or objects[other][0] != cell:
                    continue
                pair = [name, other]
                current = cost(pair)
                assigned[name], assigned[other] = assigned[other], assigned[name]
                if cost(pair) < current - 1e-6:
                    improved = True
                else:
                    assigned[name], assigned[other] = assigned[other], assigned[name]
        if not improved:
            break
    print(f"patch wires (half-perimeter): {before / 1000:.0f} um after the greedy choice, {cost(objects) / 1000:.0f} um refined")

    # EDITS
    # Nets inside the patch are new; a patch output that feeds a changed register is a new net on its D pin; cut nets
    # and the QN nets of the spare flops already exist.
    net_of = {}
    for port, source in record["inputs"].items():
        if not source.startswith("newreg:"):
            net_of[port] = source
    for register, name in new_flops.items():
        spare = assigned[name]
        qn = [net for net, pins in net_pins.items() if (spare, "QN") in pins]
        if not qn:
            raise SystemExit(f"spare flop {spare} has no QN net")
        for port, source in record["inputs"].items():
            if source == f"newreg:{register}:QN":
                net_of[port] = qn[0]

    def net(name):
        if name in net_of:
            return net_of[name]
        net_of[name] = f"eco_b1_{re.sub(r'[^A-Za-z0-9]', '', name)}"
        return net_of[name]

    edits, used = [], []
    for name in order:
        cell, pins = objects[name]
        spare = assigned[name]
        used.append(f"{spare} {cell} {name}")
        for pin, net_name in sorted(pins.items()):
            if name.startswith("flop:") and pin == "QN":
                continue
            edits.append(f"eco_connect {{{spare}}} {pin} {{{net(net_name)}}}")
    for port, register in sorted(targets.items()):
        edits.append(f"eco_connect {{{register}}} D {{{net(resolve(port))}}}")
    Path(args.edits).write_text("\n".join(edits) + "\n")
    Path(args.used).write_text("\n".join(sorted(used)) + "\n")
    print(f"assigned {len(objects)} spares ({len(new_flops)} flops), {len(targets)} changed registers rewired, "
          f"{len(edits)} connections")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract")
    command.add_argument("--base", required=True, help="routed netlist of the base layers")
    command.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    command.add_argument("--liberty-list", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--record", required=True)
    command = commands.add_parser("assign")
    command.add_argument("--record", required=True)
    command.add_argument("--mapped", required=True, help="the patch mapped onto spare cells")
    command.add_argument("--base", required=True, help="routed netlist of the base layers")
    command.add_argument("--layout", required=True, help="DEF of the base layers")
    command.add_argument("--spare-flop", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--used", required=True)
    args = parser.parse_args()
    if args.command == "extract":
        extract(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()

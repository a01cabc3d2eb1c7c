#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)\s*$")
SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit(f"FAIL power-activity: {message}")


def read_window(log_path):
    window = {}
    try:
        for line in open(log_path):
            match = FIGURE.match(line)
            if match:
                window[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(f"{log_path}: {error.strerror}")
    if len(window) != 2 or window["window_end_ns"] <= window["window_start_ns"]:
        fail(f"{log_path}: no window_start_ns and window_end_ns figures")
    return window["window_start_ns"], window["window_end_ns"]


class Signal:
    def __init__(self, width, msb, lsb):
        self.width = width
        self.msb = msb
        self.lsb = lsb
        self.value = 0
        self.known = 0
        self.toggles = [0] * width
        self.high_ps = [0] * width
        self.since = [0] * width

    def bit_names(self, name):
        if self.msb is None:
            return [name]
        step = -1 if self.msb >= self.lsb else 1
        indices = range(self.msb, self.lsb + step, step)
        return [f"{name}[{index}]" for index in indices]


def parse_header(stream, scope_prefix, skip):
    signals = {}
    names = []
    scopes = []
    timescale_ns = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(stream).strip()
            match = re.match(r"\s*(\d+)\s*(\w+)", text.replace("$end", ""))
            timescale_ns = int(match.group(1)) * SCALE[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            path = ".".join(scopes)
            if kind == "parameter" or not path.startswith(scope_prefix) or skip.match(name):
                continue
            msb = lsb = None
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            if code not in signals:
                signals[code] = Signal(width, msb, lsb)
            local = path[len(scope_prefix):].lstrip(".")
            names.append((f"{local}.{name}" if local else name, code))
        elif words[0] == "$enddefinitions":
            break
    if timescale_ns is None:
        fail("the dump has no timescale")
    return signals, names, timescale_ns


def parse_value(text):
    # Unknown and floating bits count as low; the window starts well after both resets.
    return int(text.translate(str.maketrans("xXzZ", "0000")), 2)


def apply_changes(signals, pending, time, start, end):
    counting = start <= time < end
    for code, value in pending.items():
        signal = signals[code]
        changed = (signal.value ^ value) & ((1 << signal.width) - 1)
        if counting:
            while changed:
                low = changed & -changed
                bit = low.bit_length() - 1
                if (signal.value >> bit) & 1:
                    signal.high_ps[bit] += time - max(signal.since[bit], start)
                signal.since[bit] = time
                signal.toggles[bit] += 1
                changed ^= low
        signal.value = value
    pending.clear()


def scan_changes(stream, signals, start, end):
    pending = {}
    time = 0
    started = False
    for line in stream:
        head = line[:1]
        if head == "#":
            new_time = int(line[1:])
            if not started and new_time >= start:
                # Bits that are high when the window opens are high from its start.
                apply_changes(signals, pending, time, start, end)
                for signal in signals.values():
                    signal.since = [start] * signal.width
                started = True
            else:
                apply_changes(signals, pending, time, start, end)
            time = new_time
            if time >= end:
                break
        elif head in "01xXzZ":
            code = line[1:].strip()
            if code in signals:
                pending[code] = parse_value(head)
        elif head in "bB":
            words = line[1:].split()
            if len(words) != 2:
                fail(f"unparsed value change at time {time}: {line.strip()}")
            value, code = words
            if code in signals:
                pending[code] = parse_value(value)
    if not started or time < end:
        fail(f"the dump ends at {time} before the window's end {end}")
    for signal in signals.values():
        for bit in range(signal.width):
            if (signal.value >> bit) & 1:
                signal.high_ps[bit] += end - max(signal.since[bit], start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("log", help="simulation log with the window figures")
    parser.add_argument("--scope", default="tpf_tb.dut")
    parser.add_argument("--skip", default=r"memory\[", help="variable names left out (model arrays)")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    start_ns, end_ns = read_window(options.log)
    try:
        stream = open(options.vcd)
    except OSError as error:
        fail(f"{options.vcd}: {error.strerror}")
    with stream:
        signals, names, timescale_ns = parse_header(stream, options.scope, re.compile(options.skip))
        if not names:
            fail(f"{options.vcd}: no variable under {options.scope}")
        start = round(start_ns / timescale_ns)
        end = round(end_ns / timescale_ns)
        scan_changes(stream, signals, start, end)

    clock = dict(names).get(options.clock)
    if clock is None:
        fail(f"no clock {options.clock} under {options.scope}")
    cycles = signals[clock].toggles[0] / 2
    if cycles < 100:
        fail(f"{options.clock} has {cycles:.0f} cycles in the window")

    # One line a bit: toggles in the window and the fraction of the window at one.
    span = end - start
    bits = 0
    with open(options.output, "w") as table:
        table.write(f"# window_ns {start_ns} {end_ns} cycles {cycles:.0f}\n")
        for name, code in names:
            signal = signals[code]
            for bit, bit_name in enumerate(reversed(signal.bit_names(name))):
                table.write(f"{bit_name} {signal.toggles[bit]} {signal.high_ps[bit] / span:.6f}\n")
                bits += 1
    print(f"activity: {bits} bits, window {start_ns} to {end_ns} ns, {cycles:.0f} cycles of {options.clock}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SLVT_CLASSES = (("SDF", "SLVT scan flops"), ("DFF", "SLVT flops"), ("DHL", "SLVT latches"), ("DLL", "SLVT latches"),
                ("ICG", "SLVT clock gates"))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CLASSES = ["SLVT flops", "SLVT scan flops", "SLVT latches", "SLVT clock gates"] + \
          [f"xp33 {name}" for name in FLAVOURS.values()]


def read_masters(path):
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        raise ValueError("no module")
    return [match.group(1) for match in statement.finditer(text) if match.group(1) not in VERILOG_WORDS]


def banned_class(base, flavour):
    if "xp33" in base:
        return f"xp33 {FLAVOURS[flavour]}"
    if flavour == "SL":
        for prefix, label in SLVT_CLASSES:
            if base.startswith(prefix):
                return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist")
    options = parser.parse_args()

    try:
        masters = read_masters(options.netlist)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL banned-cells: cannot read {options.netlist} ({error})")
        return 1

    # COUNT
    counts, examples, cells = collections.Counter(), collections.defaultdict(collections.Counter), 0
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match or master.startswith(PHYSICAL_ONLY):
            continue
        cells += 1
        label = banned_class(*match.groups())
        if label:
            counts[label] += 1
            examples[label][master] += 1
    if cells == 0:
        print(f"FAIL banned-cells: no standard cells in {options.netlist}")
        return 1

    # TABLE
    print(f"{'banned class':<20} {'instances':>9}  most used")
    for label in CLASSES:
        common = ", ".join(f"{master} {count}" for master, count in examples[label].most_common(3))
        print(f"{label:<20} {counts[label]:>9}  {common}".rstrip())

    banned = sum(counts.values())
    verdict = "PASS" if banned == 0 else "FAIL"
    print(f"{verdict} banned-cells: {banned} banned instances among {cells} standard cells in {options.netlist}")
    return 0 if banned == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

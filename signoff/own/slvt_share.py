#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_verilog(path):
    masters = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    for match in statement.finditer(open(path).read()):
        if match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


def read_def(path):
    masters = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and len(words) > 2:
            masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    try:
        masters = read_def(options.layout) if options.layout.endswith(".def") else read_verilog(options.layout)
    except OSError as error:
        print(f"FAIL slvt-share: {error}")
        return 1

    # COUNT
    flavors = collections.Counter()
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt-share: no standard cells in {options.layout}")
        return 1

    share = 100.0 * flavors["SL"] / cells
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"{verdict} slvt-share: {share:.1f}% SLVT ({flavors['SL']} of {cells} standard cells, "
          f"LVT {flavors['L']}, RVT {flavors['R']}), limit {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

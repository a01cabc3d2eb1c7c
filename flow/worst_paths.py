#!/usr/bin/env python3
import sys

HEADER = ["Mode and corner", "Check", "Start", "End", "Slack (ps)", "Cells (ps)", "Wires (ps)"]

COUNT = 5

# Each session's table holds five setup and five hold paths, or the session did not finish.
rows = []
for path in sys.argv[1:]:
    found = {"setup": 0, "hold": 0}
    for line in open(path):
        mode, corner, check, start, end, slack, cells, wires = line.rstrip("\n").split("\t")
        rows.append([f"{mode} {corner}", check, f"``{start}``", f"``{end}``", f"{1e3 * float(slack):+.1f}",
                     f"{1e3 * float(cells):.1f}", f"{1e3 * float(wires):.1f}"])
        found[check] += 1
    if found != {"setup": COUNT, "hold": COUNT}:
        sys.exit(f"{path}: {found['setup']} setup and {found['hold']} hold paths, not {COUNT} of each")

# RST TABLE
widths = [max(len(row[column]) for row in rows + [HEADER]) for column in range(len(HEADER))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


print(rule)
print(line(HEADER))
print(rule)
for row in rows:
    print(line(row))
print(rule)

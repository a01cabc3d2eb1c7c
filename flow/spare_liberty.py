#!/usr/bin/env python3
"""A Liberty file that holds only the spare cells, so that a patch can be mapped onto nothing else."""
import gzip
import re
import sys

output, cells, sources = sys.argv[1], set(sys.argv[2].split(",")), sys.argv[3:]
header = None
blocks = {}
for source in sources:
    opener = gzip.open if source.endswith(".gz") else open
    text = opener(source, "rt").read()
    first = re.search(r"^\s*cell\s*\(", text, re.M)
    if header is None:
        header = text[:first.start()]
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in cells or name in blocks:
            continue
        depth, index = 0, match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        block = text[match.start():index + 1]

        # Every spare counts the same, and an inverter half, so that mapping spends the fewest spares and not the
        # least area.
        weight = 0.5 if name.startswith("INV") else 1.0
        blocks[name] = re.sub(r"(\n\s*area\s*:\s*)[\d.]+", lambda found: f"{found.group(1)}{weight}", block, count=1)
missing = cells - set(blocks)
if missing:
    sys.exit(f"no Liberty cell for {sorted(missing)}")
header = re.sub(r"library\s*\(\s*\"?[\w.]+\"?\s*\)", "library (spare_cells)", header, count=1)
with open(output, "w") as lib:
    lib.write(header + "\n".join(blocks[name] for name in sorted(blocks)) + "\n}\n")
print(f"{output}: {len(blocks)} cells")

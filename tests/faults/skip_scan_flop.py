#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

netlist, chains, output = sys.argv[1:4]

# CHAIN LINK
# The sixth flop of chain 1 takes the scan input of the fifth, so the fifth drops out of the chain.
line = next(text for text in open(chains) if text.startswith("chain 1 "))
flops = [name.replace("\\", "") for name in re.findall(r"\{([^}]*)\}", line)]
skipped, following = flops[4], flops[5]

text = Path(netlist).read_text()


def scan_input(instance):
    header = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if header is None:
        sys.exit(f"{instance} not found in {netlist}")
    return re.compile(r"\.SI\((\\\S+ |[^\s()]+)\s*\)").search(text, header.end())


source = scan_input(skipped).group(1)
target = scan_input(following)
text = text[:target.start(1)] + source + text[target.end(1):]

# The output may be the netlist itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"chain 1 of {len(flops)} flops: {following} now shifts from {source.strip()}, so {skipped} is left out")

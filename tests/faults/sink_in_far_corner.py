#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

placement, output = sys.argv[1:3]

# One flop of the fill port register moves to the north-east corner of the core, beyond the clock entry's reach.
text = Path(placement).read_text()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.MULTILINE)
if die is None:
    sys.exit(f"no DIEAREA in {placement}")
x, y = int(die.group(1)) - 6000, int(die.group(2)) - 6000
pattern = re.compile(r"^(\s*- (u_fill\.port_data\S*) \S+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", re.MULTILINE)
found = pattern.search(text)
if found is None:
    sys.exit(f"no placed fill port flop in {placement}")
text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(5)}" + text[found.end():]

# The output may be the DEF itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{found.group(2)} moved to ({x / 1000:.3f}, {y / 1000:.3f}) um")

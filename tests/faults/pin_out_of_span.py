#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

placement, output = sys.argv[1:3]
WEST = 20000   # database units, 20 um from the west die edge, over the west logic

# One fill pin moves along the north edge to a place over the west logic.
text = Path(placement).read_text()
pattern = re.compile(r"(^\s*- (l2_fill_\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) N ;)", re.MULTILINE | re.DOTALL)
found = pattern.search(text)
if found is None:
    sys.exit(f"no placed l2_fill pin in {placement}")
text = text[:found.start()] + f"{found.group(1)}{WEST} {found.group(4)}{found.group(5)}" + text[found.end():]

# The output may be the DEF itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{found.group(2)} moved from x = {int(found.group(3)) / 1000:.3f} um to {WEST / 1000:.3f} um")

#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

placement, output = sys.argv[1:3]
SHIFT = 8000   # database units, 8 um

# Bank 2 moves 8 um west, into the channel that it shares with bank 1.
text = Path(placement).read_text()
pattern = re.compile(r"^(\s*- u_stage_banks\.g_bank\\\[2\\\]\.u_sram\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)$",
                     re.MULTILINE)
found = pattern.search(text)
if found is None:
    sys.exit(f"bank 2 not found in {placement}")
x = int(found.group(2)) - SHIFT
text = text[:found.start()] + f"{found.group(1)}{x} {found.group(3)}{found.group(4)}" + text[found.end():]

# The output may be the DEF itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"bank 2 moved from x = {int(found.group(2)) / 1000:.3f} um to {x / 1000:.3f} um")

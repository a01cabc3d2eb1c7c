#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]

# One NAND2xp5 is resized to its xp33 twin, which has the same pins, as a sizing step that ignored the ban would do.
text = Path(netlist).read_text()
found = re.search(r"^(\s*)NAND2xp5_ASAP7_75t_(L|R|SL)(\s+)(\S+)", text, flags=re.MULTILINE)
if found is None:
    sys.exit(f"no NAND2xp5 in {netlist}")
cell = f"NAND2xp33_ASAP7_75t_{found.group(2)}"
text = text[:found.start()] + f"{found.group(1)}{cell}{found.group(3)}{found.group(4)}" + text[found.end():]

# The output may be the netlist itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{found.group(4)}: NAND2xp5_ASAP7_75t_{found.group(2)} resized to {cell}")

#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]
PORT = r"apb_prdata\[1\]"

# The buffer that drives one read-data bit to its port becomes an inverter, which has the same pins, so the bit
# reads inverted. A BUFx2 becomes an inverter of the same drive; a buffer that sizing made smaller, an INVx1.
text = Path(netlist).read_text()
found = re.search(r"^(\s*)(BUFx2|BUFx\w+|HB\w+)_ASAP7_75t_(L|R|SL)(\s+\S+\s+\(\.A\(\S+\),\s+\.Y\(" + PORT + r"\)\);)",
                  text, flags=re.MULTILINE)
if found is None:
    sys.exit(f"no buffer drives {PORT} in {netlist}")
drive = "x2" if found.group(2) == "BUFx2" else "x1"
cell = f"INV{drive}_ASAP7_75t_{found.group(3)}"
text = text[:found.start()] + f"{found.group(1)}{cell}{found.group(4)}" + text[found.end():]

# The output may be the netlist itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"the buffer of apb_prdata[1] turned into {cell}")

#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]
PORT = "l2_req_valid"

# The cell that drives the port drives a new inner net instead, so the port is left undriven.
text = Path(netlist).read_text()
found = re.search(r"\.Y\(" + PORT + r"\)", text)
if found is None:
    sys.exit(f"no driver of {PORT} in {netlist}")
text = text[:found.start()] + ".Y(fault_open_net)" + text[found.end():]
text = re.sub(r"^(\s*)wire ", r"\1wire fault_open_net;\n\1wire ", text, count=1, flags=re.MULTILINE)

# The output may be the netlist itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{PORT} left undriven")

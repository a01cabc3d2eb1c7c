#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]

# Every RVT cell of the netlist is named as its SLVT twin, as a repair left unbounded would leave it.
text, swapped = re.subn(r"^(\s*[A-Za-z]\w*)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", Path(netlist).read_text(),
                        flags=re.MULTILINE)

Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{swapped} RVT cells renamed to SLVT")

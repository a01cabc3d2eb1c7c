#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

layout, output = sys.argv[1:3]

# One input of a spare gate that the fix uses goes back onto its group's tie net, as a rewiring step that stopped
# half way would leave it.
text = Path(layout).read_text()
nets = text.index("\nNETS ")
pin = None
for net in re.finditer(r"^\s*- (eco_b1_\w+)(.*?);", text[nets:], flags=re.MULTILINE | re.S):
    pin = re.search(r"\(\s*(spare_(g\d+)_(?!dff)\w+)\s+(A|B|A1|A2|B1|B2)\s*\)", net.group(2))
    if pin:
        break
if pin is None:
    sys.exit(f"no spare gate input on a patch net in {layout}")
cell, group, name = pin.group(1), pin.group(2), pin.group(3)
start = nets + net.start(2) + pin.start()
text = text[:start] + text[start + len(pin.group(0)):]
tie = re.search(rf"^\s*- spare_{group}_low\b", text[nets:], flags=re.MULTILINE)
at = nets + tie.end()
text = text[:at] + f" ( {cell} {name} )" + text[at:]

# The output may be the layout itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{cell}/{name} moved from {net.group(1)} back to spare_{group}_low")

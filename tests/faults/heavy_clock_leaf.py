#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

parasitics, output = sys.argv[1:3]
SCALE = 10.0

text = Path(parasitics).read_text()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], flags=re.MULTILINE))

# LEAF NET
# The clock leaf net with the most register clock pins gets ten times its wire capacitance, as a leaf
# routed far from its registers would have, so those registers see a slow clock edge.
sink = re.compile(r":CLK I \*D (?:SDF|DFF)")
nets = re.finditer(r"^\*D_NET (\*\d+) (\S+)\n(.*?)^\*END$", text, flags=re.MULTILINE | re.DOTALL)
leaves = [net for net in nets if names.get(net.group(1), "").startswith("clknet_")]
if not leaves:
    sys.exit(f"no clock leaf nets in {parasitics}")
net = max(leaves, key=lambda net: len(sink.findall(net.group(3))))

body = net.group(3)
start = body.index("*CAP")
end = body.index("*RES") if "*RES" in body else len(body)
capacitances = re.sub(r"^(\d+ \S+) (\S+)$", lambda line: f"{line.group(1)} {float(line.group(2)) * SCALE:g}",
                      body[start:end], flags=re.MULTILINE)
total = float(net.group(2)) * SCALE
text = (text[:net.start()] + f"*D_NET {net.group(1)} {total:g}\n{body[:start]}{capacitances}{body[end:]}*END"
        + text[net.end():])

# The output may be the parasitics file itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{names[net.group(1)]}: {len(sink.findall(body))} register clock pins, wire capacitance"
      f" {float(net.group(2)) * 1e3:.2f} fF raised to {total * 1e3:.2f} fF")

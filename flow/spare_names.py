#!/usr/bin/env python3
"""A copy of a fixed netlist in which each spare flop that the fix used carries its register's name."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_patch import read_netlist, register_key

netlist, used, resynthesized = sys.argv[1:4]
instances, _, _ = read_netlist(resynthesized)
registers = {register_key(name): name for name in instances}
text = Path(netlist).read_text()
for line in Path(used).read_text().splitlines():
    spare, cell, role = line.split()
    if not role.startswith("flop:"):
        continue
    name = registers.get(role[5:])
    if name is None:
        sys.exit(f"no register {role[5:]} in {resynthesized}")
    text, count = re.subn(rf"(?<![\w\\]){re.escape(spare)}(?=\s)", lambda found: f"\\{name} ", text)
    if count != 1:
        sys.exit(f"{spare} found {count} times in {netlist}")
    print(f"{spare} -> {name}", file=sys.stderr)
sys.stdout.write(text)

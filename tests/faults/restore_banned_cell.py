#!/usr/bin/env python3
import gzip
import os
import re
import sys
from pathlib import Path

installed, revised, output = sys.argv[1:4]

CELL_START = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*\{", re.MULTILINE)


def read(path):
    data = Path(path).read_bytes()
    return (gzip.decompress(data) if path.endswith(".gz") else data).decode()


# REMOVED CELL
# The first cell that the revised file lacks goes back in, copied from the installed file to the place that it held
# there, so that the cells around it keep their order.
before, after = read(installed), read(revised)
starts = list(CELL_START.finditer(before))
kept = {match.group(1): match for match in CELL_START.finditer(after)}
for cell, following in zip(starts, starts[1:]):
    if cell.group(1) not in kept and following.group(1) in kept:
        break
else:
    sys.exit(f"{revised} lacks no cell of {installed} that has a kept cell after it")
place = kept[following.group(1)].start()
text = after[:place] + before[cell.start():following.start()] + after[place:]

# The output may be the revised file itself, which can be a link into the installed kit, so the link is replaced
# by a new file and the installed file is never written.
data = gzip.compress(text.encode(), mtime=0) if output.endswith(".gz") else text.encode()
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_bytes(data)
os.replace(output + ".part", output)
print(f"{cell.group(1)} put back into {output}, before {following.group(1)}")

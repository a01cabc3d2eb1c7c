#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

layout, output = sys.argv[1:3]

# The AOI22 of one spare group goes from the components, as a placement step that removed an unused cell would do.
text = Path(layout).read_text()
found = re.search(r"^\s*- (spare_g\d+_aoi22) \S+ .*?;\n", text, flags=re.MULTILINE | re.S)
if found is None:
    sys.exit(f"no spare AOI22 in {layout}")
text = text[:found.start()] + text[found.end():]
count = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.MULTILINE)
text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]

# The output may be the layout itself, so it is written beside it and renamed.
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output + ".part").write_text(text)
os.replace(output + ".part", output)
print(f"{found.group(1)} removed from {output}")

import fnmatch
import os
import re

import pya

# KLayout sets def_file, out, platform and settings_file (-rd).
# A level's own settings (-rd level_file, may be empty) are read after the shared ones.
settings = {}
for path in [settings_file, globals().get("level_file", "")]:
    if not path:
        continue
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+\{?([^};]*)\}?", line)
        if match:
            settings[match.group(1)] = match.group(2).split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["vt_flavours"]] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macro_masters"]]
config.macro_layout_files = [os.path.join(platform, "gds", name) for name in settings["gds_cells"]]
config.read_lef_with_def = False

# The SRAMs of the kit have abstracts only, so they stay as their LEF outlines and pins. Any other cell without a
# layout stops the merge. KLayout ends with status 0 on SystemExit, so faults are raised as errors.
drawn = set()
for name in config.macro_layout_files:
    library = pya.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
masters = set()
with open(def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            break
    for line in source:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            masters.add(words[2])
allowed = [re.compile(fnmatch.translate(pattern)) for pattern in settings["gds_allow_empty"]]
missing = sorted(name for name in masters
                 if name not in drawn and not any(pattern.match(name) for pattern in allowed))
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout, such as {missing[:5]}")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {len(top)}")
layout.write(out)
print(f"wrote {out}: {layout.cells()} cells")

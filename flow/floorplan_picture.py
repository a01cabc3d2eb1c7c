import os
import re

import pya

# KLayout sets def_file, out, platform, settings_file and width (-rd), and may set level_file, a level's own
# settings, read after the shared ones.
settings = {}
for path in [settings_file, globals().get("level_file", "")]:
    if not path:
        continue
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+\{?([^};]*)\}?", line)
        if match:
            settings[match.group(1)] = match.group(2).split()

# PLACEMENT ONLY
# Wires would hide the cells at this scale, so the DEF is read with cell outlines and pins and nothing else.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["vt_flavours"]] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macro_masters"]]
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_regions = False
config.produce_blockages = False
config.produce_fills = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {len(top)}")
top = top[0]

# LAYERS OF THE PICTURE
cells_layer = layout.layer(1000, 0, "cells")
macro_layer = layout.layer(1001, 0, "macros")
pin_layer = layout.layer(1002, 0, "pins")
die_layer = layout.layer(1003, 0, "die")
spare_layer = layout.layer(1004, 0, "spares")
fill_names = ("FILLER", "DECAP", "TAPCELL")

# Cells read from LEF alone are empty, so each instance is drawn from its LEF size and DEF place.
sizes = {}
for name in config.lef_files:
    master = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
macros = 0
cells = 0
spare_groups = {}
with open(def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            break
    for line in source:
        if line.startswith("END COMPONENTS"):
            break
        place = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not place:
            continue
        master = place.group(2)
        if master.startswith(fill_names) or master not in sizes:
            continue
        size_x, size_y = (round(value / layout.dbu) for value in sizes[master])
        if place.group(5) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = int(place.group(3)), int(place.group(4))
        if master in settings["macro_masters"]:
            top.shapes(macro_layer).insert(pya.Box(x, y, x + size_x, y + size_y))
            macros += 1
        else:
            top.shapes(cells_layer).insert(pya.Box(x, y, x + size_x, y + size_y))
            cells += 1
        group = re.match(r"spare_(g\d+|apb)_", place.group(1))
        if group:
            spare_groups[group.group(1)] = spare_groups.get(group.group(1), pya.Box()) + pya.Box(x, y, x + size_x, y + size_y)

# Spare groups are a few microns wide, so each is marked by a square of 4 um about its cells.
halo = int(2.0 / layout.dbu)
for box in spare_groups.values():
    center = box.center()
    top.shapes(spare_layer).insert(pya.Box(center.x - halo, center.y - halo, center.x + halo, center.y + halo))

# Signal pins are 24 nm wide, so each gets a marker of about a micron. The supply pins are the M9 straps and
# are left out.
marker = int(0.6 / layout.dbu)
pins = 0
for info in layout.layer_infos():
    if "PIN" not in info.name.upper():
        continue
    index = layout.layer(info)
    for shape in top.shapes(index).each():
        if shape.bbox().width() > marker or shape.bbox().height() > 20 * marker:
            continue
        center = shape.bbox().center()
        top.shapes(pin_layer).insert(pya.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
        pins += 1
top.shapes(die_layer).insert(top.bbox())
if macros == 0 or cells == 0 or pins == 0:
    raise RuntimeError(f"picture is missing parts: {macros} macros, {cells} cells, {pins} pins")

# DRAWING
view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout_options = options
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, color, frame, pattern in (
        (die_layer, 0xeeeeee, 0x404040, 0),
        (cells_layer, 0x4a7fbf, 0x4a7fbf, 0),
        (macro_layer, 0xe0a030, 0x7a4a00, 0),
        (pin_layer, 0xd02020, 0xd02020, 0)) + (((spare_layer, 0x20b040, 0x0a5a1a, 0),) if spare_groups else ()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(top.dbbox().enlarged(3.0, 3.0))
picture_width = int(width)
box = top.dbbox()
height = int(picture_width * box.height() / box.width())
view.save_image(out, picture_width, height)
print(f"wrote {out}: {cells} cells, {macros} macros, {pins} pins, {len(spare_groups)} spare groups")

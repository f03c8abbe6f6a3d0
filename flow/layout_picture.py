# Picture of the final GDS: SRAMs by name, standard-cell area, routing, seal ring and pads
import os
import re

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# SRAM names and the core rows from the DEF
srams = {}
rows = pya.Box()
with open(os.environ["PICTURE_DEF"]) as source:
    for line in source:
        placed = re.match(r"\s*- (\S+) (RM_IHPSG13\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if placed:
            srams[(int(placed.group(3)), int(placed.group(4)))] = placed.group(1)
            continue
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if row:
            x, y = int(row.group(2)), int(row.group(3))
            width = int(row.group(4)) * int(row.group(6))
            rows += pya.Box(x, y, x + width, y + 3780)
def_scale = 1000.0

# Annotation layers, drawn on top of the GDS in this session only
outline_layer = layout.layer(pya.LayerInfo(1000, 0))
label_layer = layout.layer(pya.LayerInfo(1001, 0))
sram_layer = layout.layer(pya.LayerInfo(1002, 0))
to_layout = 1.0 / (def_scale * dbu)
core = pya.Box(int(rows.left * to_layout), int(rows.bottom * to_layout),
               int(rows.right * to_layout), int(rows.top * to_layout))
top.shapes(outline_layer).insert(pya.Path([core.p1, pya.Point(core.left, core.top), core.p2,
                                          pya.Point(core.right, core.bottom), core.p1], int(6 / dbu)))
top.shapes(label_layer).insert(pya.Text("standard cells", pya.Trans(core.center().x - int(330 / dbu), core.center().y - int(120 / dbu)), int(80 / dbu), 1))

for instance in top.each_inst():
    if not instance.cell.name.startswith("RM_IHPSG13"):
        continue
    box = instance.bbox()
    # The GDS outline of the SRAMs reaches a little past their LEF outline.
    corner = (box.left * dbu * def_scale, box.bottom * dbu * def_scale)
    near = [key for key in srams if abs(key[0] - corner[0]) < 5000 and abs(key[1] - corner[1]) < 5000]
    if len(near) != 1:
        raise RuntimeError(f"no single DEF instance near {corner} for {instance.cell.name}")
    key = near[0]
    name = srams[key]
    top.shapes(sram_layer).insert(box)
    label = name.split(".")[1]
    top.shapes(label_layer).insert(pya.Text(label, pya.Trans(box.center().x - int(60 / dbu), box.center().y - int(40 / dbu)), int(110 / dbu), 1))
    srams.pop(key)
if srams:
    raise RuntimeError(f"SRAMs of the DEF missing from the GDS: {sorted(srams.values())}")

# Layer, colour and stipple. Metal2 and Metal3 show the signal routing, and TopMetal2 the grid
# and the pads as outlines. Metal4, Metal5 and the fill are left out, since at this scale they
# cover the whole core.
layers = [
    ("39/0", 0x404040, 0),
    ("10/0", 0x9fc5e8, 3),
    ("30/0", 0xb6d7a8, 3),
    ("134/0", 0xcc4125, 1),
    ("1002/0", 0x999999, 0),
    ("1000/0", 0xe69138, 0),
    ("1001/0", 0x000000, 0),
]
for source, colour, stipple in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
size = int(os.environ.get("PICTURE_SIZE", "800"))
view.save_image(os.environ["PICTURE_PNG"], size, size)

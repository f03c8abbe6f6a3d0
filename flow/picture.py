# Picture of a placed DEF: standard cells, SRAMs and pads as filled boxes
import os
import re

import pya

# Cell sizes from the LEF views; KLayout reads the DEF components without their geometry here.
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    with open(lef) as stream:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.S):
            sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
colours = {"die": 0xf4f4f4, "pad": 0x8a96a2, "cell": 0x3f7fc6, "sram": 0xe0962e}
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(colours)}

picture_top.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "sram"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    else:
        kind = "cell"
    width, height = sizes[name]
    box = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
    picture_top.shapes(layers[kind]).insert(box.transformed(instance.cplx_trans))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 640, 640)

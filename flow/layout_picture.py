# Picture of the final GDS: routing layers, top metals, seal ring and pads
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Layer, colour and stipple. Activ shows the SRAM arrays and the cell rows, Metal2 and Metal3
# the signal routing, and TopMetal2 the grid and the pads as outlines. Metal4 and Metal5 are
# left out, since at this scale they cover the whole core.
layers = [
    ("1/0", 0x9a9a9a, 0),
    ("39/0", 0x404040, 0),
    ("10/0", 0x6fa8dc, 3),
    ("30/0", 0x6aa84f, 3),
    ("134/0", 0xcc4125, 1),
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

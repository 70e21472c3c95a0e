"""Draws the placed top from the outline dump of layout_outline.tcl into a small PNG."""
import sys

import pya

text_file, png_file = sys.argv[1], sys.argv[2]
kinds = ["die", "blockage", "tile", "sram", "cell", "tap", "repeater"]
# A repeater is drawn as a 3 um square around its cell, since a cell is below a pixel at this size.
marker = 1500

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
for line in open(text_file):
    fields = line.split()
    values = [int(value) for value in fields[1:]]
    if fields[0] == "die":
        corners = [pya.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        top.shapes(layers["die"]).insert(pya.Polygon(corners))
    elif fields[0] == "repeater":
        x, y = (values[0] + values[2]) // 2, (values[1] + values[3]) // 2
        top.shapes(layers["repeater"]).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))
    else:
        top.shapes(layers[fields[0]]).insert(pya.Box(*values))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "TOP"

# frame colour, fill colour, dither pattern, frame width
style = {"die": (0x000000, 0xffffff, 1, 3), "blockage": (0xd02020, 0xf0b0b0, 5, 1),
         "tile": (0x204080, 0xc8d8f0, 0, 2), "sram": (0x206020, 0x90d090, 0, 2),
         "cell": (0xc07000, 0xc07000, 0, 0), "tap": (0x808080, 0x808080, 0, 0),
         "repeater": (0xd00000, 0xff0000, 0, 1)}
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    frame, fill, dither, width = style[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 700)

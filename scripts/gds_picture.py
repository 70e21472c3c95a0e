"""Draws a routed layout from its GDS into a small PNG: the cell outlines and the routing layers M2 to M7."""
import sys

import pya

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# ASAP7 GDS numbers of the routing layers, lowest first, with their colours
metals = [(20, "#2060ff"), (30, "#20b040"), (40, "#e08000"), (50, "#c020c0"), (60, "#00a0a0"), (70, "#d02020")]
boundary = 235

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()

for number, colour in metals:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = int(colour[1:], 16)
    layer.frame_color = int(colour[1:], 16)
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)

outline = pya.LayerPropertiesNode()
outline.source = f"{boundary}/*@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
outline.width = 1
view.insert_layer(view.end_layers(), outline)

cellview = view.active_cellview()
box = cellview.cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px from {gds_file}")

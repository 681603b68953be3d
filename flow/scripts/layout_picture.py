# Picture of the routed layout

import os

import pya

# The variables gds, image and platform come from KLayout's -rd options.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers M3 to M6 alone, each in a colour of its own
colours = {30: 0x2E8B57, 40: 0xC03030, 50: 0x3060D0, 60: 0xD09020}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    shown = layer.source_layer in colours and layer.source_datatype == 0
    layer.visible = shown
    if shown:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 2
        layer.transparent = False
    node.next()

# Keep the die's aspect ratio
view.zoom_fit()
top = view.active_cellview().layout().top_cell()
box = top.dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"Wrote {image} ({width} x {height}) of {top.name}")

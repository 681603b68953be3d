# Picture of the spare clusters over the routed layout

import os
import re

import pya

# The variables gds, def_file, image and platform come from KLayout's -rd options.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = layout.top_cell()

# Read the placed spare cells and tie cells of the DEF with their masters' sizes
units = 1000
sizes = {}
for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"):
    master = None
    for line in open(os.path.join(platform, "lef", lef)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
spares = []
component = re.compile(r"^\s*- (spare_c\d+_\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    found = component.match(line)
    if found:
        name, master, x, y, orientation = found.groups()
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        spares.append((float(x) / units, float(y) / units, width, height))
if not spares:
    raise RuntimeError(f"no spare cell in {def_file}")

# Draw each spare on a layer of its own over the macros' and cells' outlines
marker = layout.layer(pya.LayerInfo(250, 0))
for x, y, width, height in spares:
    top.shapes(marker).insert(pya.DBox(x, y, x + width, y + height))
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    if layer.source_layer == 250:
        layer.visible = True
        layer.fill_color = 0xFF3030
        layer.frame_color = 0xFF3030
        layer.dither_pattern = 0
        layer.transparent = False
    elif layer.source_layer == 100 or layer.source_layer == 30:
        layer.visible = True
        layer.fill_color = 0x404040
        layer.frame_color = 0x606060
        layer.dither_pattern = 2
    else:
        layer.visible = False
    node.next()

view.zoom_fit()
box = top.dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"Wrote {image} ({width} x {height}) with {len(spares)} spare and tie cells of {top.name}")

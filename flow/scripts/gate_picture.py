# Picture of the data macros' clock gates over the bank's cells

import os
import re

import pya

# The variables gds, def_file, image, platform and master come from KLayout's -rd options.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = layout.top_cell()

# Find the placed clock gates of the macros' master in the DEF
units = 1000
gates = []
component = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    found = component.match(line)
    if found and found.group(2) == master:
        gates.append((float(found.group(3)) / units, float(found.group(4)) / units))
if not gates:
    raise RuntimeError(f"no {master} in {def_file}")

# Mark each gate, and ring it so that it shows at the picture's scale
marker = layout.layer(pya.LayerInfo(250, 0))
ring = layout.layer(pya.LayerInfo(251, 0))
for x, y in gates:
    top.shapes(marker).insert(pya.DBox(x, y, x + 1.5, y + 0.27))
    outer = pya.DPolygon(pya.DBox(x - 2.0, y - 2.0, x + 3.5, y + 2.3))
    inner = pya.DPolygon(pya.DBox(x - 1.6, y - 1.6, x + 3.1, y + 1.9))
    top.shapes(ring).insert((pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))))
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    if layer.source_layer in (250, 251):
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
print(f"Wrote {image} ({width} x {height}) with {len(gates)} clock gates ({master}) of {top.name}")

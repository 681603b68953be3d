# Top GDS merge with the partitions' layouts

import os
import re
import sys

import pya

# The variables level, build, platform, views, partitions and allow_empty
# come from KLayout's -rd options. A revision that keeps the top's layout
# and changes a partition's gives def_build, the folder of the top's DEF,
# and partition_layouts, as "NAME=GDS" pairs.
def_file = os.path.join(globals().get("def_build", build), "final.def")
partition_layouts = dict(pair.split("=", 1) for pair in globals().get("partition_layouts", "").split())
gds_file = os.path.join(build, "final.gds")
allowed_empty = re.compile(allow_empty)
partition_names = partitions.split()
print(f"Streaming {def_file} to {gds_file}")

# Read the DEF with the platform's layer map. Every LEF is named by its
# full path, because the technology file counts its own LEF paths from
# the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_folder, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
)] + [os.path.abspath(os.path.join(views, f"{name}.lef")) for name in partition_names]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"the DEF has no cell {level}")

# Empty the cells that the LEFs drew, keeping the vias, and take the
# standard cells from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_folder = os.path.join(platform, "gds")
for name in sorted(os.listdir(gds_folder)):
    if name.endswith(".gds"):
        print(f"Reading {name}")
        layout.read(os.path.join(gds_folder, name))

# Add each partition's routed layout. Cells that the top already holds
# with content (standard cells and vias of the same name) are emptied in
# the partition's copy first, so that reading it adds nothing to them.
for name in partition_names:
    source = partition_layouts.get(name, os.path.join("build", name, "final.gds"))
    print(f"Reading {source}")
    partition = pya.Layout()
    partition.read(source)
    if partition.cell(name) is None:
        sys.exit(f"{source} has no cell {name}")
    kept = 0
    for cell in partition.each_cell():
        if cell.name == name:
            continue
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty():
            cell.clear()
            kept += 1
    staged = os.path.join(build, f"11_gds_{name}.gds")
    partition.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"Added {name}, with {kept} of its cells taken from the top's copies")

# Keep the top cell and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)

# Stop at a placed cell with no layout, unless its name is allowed empty
faults = 0
for cell in merged.each_cell():
    if cell.name == level:
        continue
    if cell.parent_cells() == 0:
        print(f"Error: {cell.name} is placed nowhere")
        faults += 1
    elif cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays empty")
        else:
            print(f"Error: {cell.name} has no layout")
            faults += 1
if faults:
    sys.exit(f"{faults} cells have no layout")

merged.write(gds_file)
print(f"Wrote {gds_file} with {sum(1 for _ in merged.each_cell())} cells")

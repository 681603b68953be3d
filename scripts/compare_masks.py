# Mask comparison of two layouts

import json
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# The variables base, eco and out come from KLayout's -rd options, and so
# can top, platform, tile and threads.
TILE_UM = float(globals().get("tile", 20))
THREADS = int(globals().get("threads", 4))
PLATFORM = globals().get("platform", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

# The DEF reader names the cell of every via VIA_<name>
VIA_CELL = re.compile(r"VIA_")


class CannotRun(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    print(f"Reading {path}", flush=True)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CannotRun(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, so give top=NAME")
    return tops[0]


def layer_names(platform):
    """Names of the layers, from the platform's technology and layer properties."""
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    technology = ElementTree.parse(technology_file).getroot()
    names = {}

    # Take the LEF and DEF layer map first, then the layer properties over it
    for field in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", field.text or ""):
            names[(int(layer), int(datatype))] = name
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise ValueError(f"{technology_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(technology_file), properties_name)
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if source is None:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise ValueError(f"{technology_file} and {properties_file} map no layers")
    return names, [technology_file, properties_file]


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return -1 if index is None else index


def xor_layer(base_layout, base_top, eco_layout, eco_top, key):
    """Merged XOR of one layer of both top cells, flattened."""

    # Take the XOR flat in tiles on every thread, because deep mode took
    # about ten times as long on the bank's layers
    processor = pya.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    for name, layout, top in (("base", base_layout, base_top), ("eco", eco_layout, eco_top)):
        index = layer_index(layout, key)
        if index < 0:
            processor.input(name, pya.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    difference = pya.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def labels(layout, top, key):
    index = layer_index(layout, key)
    if index < 0:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in pya.Texts(top.begin_shapes_rec(index)).each())


def placements(layout, top):
    """Placement of every instance in the top cell, cells and vias apart."""
    found = {"cells": Counter(), "vias": Counter()}
    for instance in top.each_inst():
        name = instance.cell.name
        kind = "vias" if VIA_CELL.match(name) else "cells"
        array = instance.cell_inst
        transform = instance.cplx_trans
        if transform.is_ortho() and not transform.is_mag():
            simple = transform.s_trans()
            orientation = pya.Trans(simple.angle, simple.is_mirror(), 0, 0).to_s().split()[0]
        else:
            orientation = pya.ICplxTrans(transform.mag, transform.angle, transform.is_mirror(), 0, 0).to_s()
        columns = array.na if array.is_regular_array() else 1
        rows = array.nb if array.is_regular_array() else 1
        for column in range(columns):
            for row in range(rows):
                origin = transform.disp
                if array.is_regular_array():
                    origin = origin + array.a * column + array.b * row
                found[kind][(name, orientation, origin.x, origin.y)] += 1
    return found


def compare_placements(base, eco, dbu, cells):
    removed = base - eco
    added = eco - base
    by_cell = {}
    for (name, *_), count in removed.items():
        by_cell.setdefault(name, {"removed": 0, "added": 0})["removed"] += count
    for (name, *_), count in added.items():
        by_cell.setdefault(name, {"removed": 0, "added": 0})["added"] += count

    # GDS carries no instance names, so a move is counted as a removed and
    # an added placement of the same cell. Vias are not paired, because any
    # two placements of one via would pass for a move.
    moved = 0
    if cells:
        moved = sum(min(entry["removed"], entry["added"]) for entry in by_cell.values())
    result = {
        "base": sum(base.values()),
        "eco": sum(eco.values()),
        "added": sum(added.values()) - moved,
        "removed": sum(removed.values()) - moved,
        "moved": moved,
        "by_cell": dict(sorted(by_cell.items())),
    }
    if cells:
        for field, found in (("removed_placements", removed), ("added_placements", added)):
            result[field] = [[name, orientation, round(x * dbu, 6), round(y * dbu, 6)]
                             for name, orientation, x, y in sorted(found.elements())]
    return result


def layer_text(key, name):
    return f"{key[0]}/{key[1]}" + (f" ({name})" if name else "")


def write_report(folder, report):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "masks.json"), "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")

    lines = [
        f"Base   {report['base']}",
        f"ECO    {report['eco']}",
        f"Top    {report['top']}",
        "Names  " + (", ".join(report["layer_names_from"]) if report["layer_names_from"]
                     else f"none, the layer map could not be read ({report['layer_names_error']})"),
        "",
        f"{'Layer':<8} {'Name':<18} {'XOR area (um2)':>15} {'XOR polygons':>13} {'Labels differ':>13}  Status",
    ]
    for row in report["layers"]:
        layer = f"{row['layer']}/{row['datatype']}"
        lines.append(f"{layer:<8} {row['name'] or '-':<18} "
                     f"{row['xor_area_um2']:>15.4f} {row['xor_polygons']:>13} {row['labels_differing']:>13}  {row['status']}")
    lines.append("")
    lines.append(f"{'Placements':<10} {'Base':>8} {'ECO':>8} {'Added':>7} {'Removed':>8} {'Moved':>6}")
    for kind in ("cells", "vias"):
        entry = report["instances"][kind]
        moved = entry["moved"] if kind == "cells" else "-"
        lines.append(f"{kind:<10} {entry['base']:>8} {entry['eco']:>8} {entry['added']:>7} "
                     f"{entry['removed']:>8} {moved:>6}")
    changed_cells = report["instances"]["cells"]["by_cell"]
    if changed_cells:
        lines.append("")
        lines.append(f"{'Cell':<28} {'Removed':>8} {'Added':>7}")
        for name, entry in changed_cells.items():
            lines.append(f"{name:<28} {entry['removed']:>8} {entry['added']:>7}")
    lines.append("")
    lines.append("Changed layers: " + (", ".join(report["changed"]) or "none"))
    lines.append("Unchanged layers: " + (", ".join(report["unchanged"]) or "none"))
    lines.append(f"Run time {report['seconds']:.1f} s with {THREADS} threads")
    with open(os.path.join(folder, "masks.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    start = time.time()
    for variable in ("base", "eco", "out"):
        if variable not in globals():
            raise CannotRun(f"give -rd {variable}=...")

    # Read both layouts
    top_name = globals().get("top", "")
    base_layout = read_layout(base)
    eco_layout = read_layout(eco)
    base_top = top_cell(base_layout, base, top_name)
    eco_top = top_cell(eco_layout, eco, top_name or base_top.name)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {base_layout.dbu} and {eco_layout.dbu} um")
    print(f"Comparing {base_top.name} in {len(base_layout.layer_indexes())} and "
          f"{len(eco_layout.layer_indexes())} layers, {THREADS} threads, {TILE_UM} um tiles", flush=True)

    # Find the layer names, or go on with numbers alone
    names_error = ""
    try:
        names, names_from = layer_names(PLATFORM)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        names, names_from = {}, []
        names_error = str(error)
        print(f"Warning: layer names not read, so layers are given by number alone ({error})", flush=True)

    # Compare every layer of either file
    keys = set()
    for layout in (base_layout, eco_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    area_unit = base_layout.dbu ** 2
    rows = []
    for key in sorted(keys):
        layer_start = time.time()
        difference = xor_layer(base_layout, base_top, eco_layout, eco_top, key)
        base_labels = labels(base_layout, base_top, key)
        eco_labels = labels(eco_layout, eco_top, key)
        labels_differing = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        row = {
            "layer": key[0],
            "datatype": key[1],
            "name": names.get(key, ""),
            "xor_area_um2": difference.area() * area_unit,
            "xor_polygons": difference.count(),
            "labels_differing": labels_differing,
        }
        row["status"] = "changed" if row["xor_polygons"] or labels_differing else "same"
        rows.append(row)
        print(f"{layer_text(key, row['name']):<28} {row['status']:<8} {row['xor_area_um2']:.4f} um2 in "
              f"{row['xor_polygons']} polygons, {labels_differing} labels differ, "
              f"{time.time() - layer_start:.1f} s", flush=True)

    # Compare the placements in the top cell
    print("Comparing placements in the top cell", flush=True)
    base_placements = placements(base_layout, base_top)
    eco_placements = placements(eco_layout, eco_top)
    instances = {}
    for kind in ("cells", "vias"):
        instances[kind] = compare_placements(base_placements[kind], eco_placements[kind], base_layout.dbu, kind == "cells")
    for kind, entry in instances.items():
        print(f"{kind}: {entry['base']} in the base, {entry['eco']} in the ECO, {entry['added']} added, "
              f"{entry['removed']} removed" + (f", {entry['moved']} moved" if kind == "cells" else ""), flush=True)

    # Write the table and the lists
    report = {
        "base": base,
        "eco": eco,
        "top": base_top.name,
        "layer_names_from": names_from,
        "layer_names_error": names_error,
        "threads": THREADS,
        "tile_um": TILE_UM,
        "layers": rows,
        "changed": [layer_text((row["layer"], row["datatype"]), row["name"]) for row in rows if row["status"] == "changed"],
        "unchanged": [layer_text((row["layer"], row["datatype"]), row["name"]) for row in rows if row["status"] == "same"],
        "instances": instances,
        "seconds": time.time() - start,
    }
    write_report(out, report)
    print(f"Wrote {os.path.join(out, 'masks.txt')} and masks.json")
    print("Changed layers: " + (", ".join(report["changed"]) or "none"))
    print("Unchanged layers: " + (", ".join(report["unchanged"]) or "none"))
    cells = instances["cells"]
    print(f"Cells added {cells['added']}, removed {cells['removed']}, moved {cells['moved']}")
    print(f"Run time {report['seconds']:.1f} s")


# Exit 0 whatever the layouts show, and 2 when the comparison could not run
try:
    main()
except CannotRun as error:
    print(f"Error: {error}", flush=True)
    sys.exit(2)
except Exception:
    traceback.print_exc()
    print("Error: the comparison stopped", flush=True)
    sys.exit(2)
sys.exit(0)

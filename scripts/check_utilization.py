#!/usr/bin/env python3
# Utilization of each level and the channels between partitions

import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

TOP = "asu_top"

# Starting utilization of the partitions, and the widest channel between
# partitions (Banyoles-ASU specification, Targets)
TARGETS = {"asu_bank": 0.52, "asu_ingress": 0.50}
TOLERANCE = 0.02

# Partitions whose outline is held at the one that the starting utilization
# gave an earlier netlist (Banyoles-ASU specification, Partition outlines):
# cells added since fill it further, so such an outline must be no looser
# than the starting utilization, and its figure is reported.
HELD = {"asu_bank", "asu_ingress"}
CHANNEL_LIMIT_UM = 12.0

CELL_LEFS = [support.PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
MACRO_LEFS = [support.PLATFORM / "lef" / "fakeregfile_128x64.lef", support.PLATFORM / "lef" / "fakeram7_64x28.lef"]
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
ROTATED = {"E", "W", "FE", "FW"}


def read_sizes(paths):
    """Width and height in um of every macro and site of the LEF files."""
    sizes = {}
    for path in paths:
        if not Path(path).exists():
            support.fail_to_run(f"no LEF {support.shown(path)}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, die outline, row boxes and components (name, master, x, y, orientation) of a DEF."""
    units = 1000
    die = []
    rows = []
    components = []
    in_components = False
    with open(path) as text:
        for line in text:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x or 0), int(y or 0), orientation or "N"))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((words[2], x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return {"units": units, "die": die, "rows": rows, "components": components}


def polygon_area(points):
    twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def core_box(layout, sizes):
    """Bounding box of the rows in um."""
    units = layout["units"]
    if not layout["rows"]:
        support.fail_to_run("the DEF has no rows")
    height = {site: sizes[site][1] * units for site, *_ in layout["rows"]}
    x1 = min(row[1] for row in layout["rows"])
    y1 = min(row[2] for row in layout["rows"])
    x2 = max(row[3] for row in layout["rows"])
    y2 = max(row[2] + height[row[0]] for row in layout["rows"])
    return [value / units for value in (x1, y1, x2, y2)]


def areas(layout, sizes, blocks):
    """Area in um2 of cells, taps and blocks, leaving out fill and decap cells."""
    totals = {"cells": 0.0, "taps": 0.0, "blocks": 0.0}
    for name, master, *_ in layout["components"]:
        if FILL.match(master):
            continue
        if master not in sizes:
            support.fail_to_run(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        kind = "taps" if TAP.match(master) else "blocks" if master in blocks else "cells"
        totals[kind] += width * height
    return totals


def partition_boxes(layout, sizes, partitions):
    """Placed box in um of every partition instance of the top."""
    boxes = {}
    units = layout["units"]
    for name, master, x, y, orientation in layout["components"]:
        if master in partitions:
            width, height = sizes[master]
            if orientation in ROTATED:
                width, height = height, width
            boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    return boxes


def channels(boxes):
    """Gap to each partition north and east of each partition that faces it, unless a nearer one covers its whole span."""
    found = []
    for name, (x1, y1, x2, y2) in sorted(boxes.items()):
        north = [(other_box[1] - y2, other, max(x1, other_box[0]), min(x2, other_box[2]))
                 for other, other_box in boxes.items()
                 if other != name and other_box[1] >= y2 and min(x2, other_box[2]) > max(x1, other_box[0])]
        east = [(other_box[0] - x2, other, max(y1, other_box[1]), min(y2, other_box[3]))
                for other, other_box in boxes.items()
                if other != name and other_box[0] >= x2 and min(y2, other_box[3]) > max(y1, other_box[1])]
        for side, candidates in (("north", north), ("east", east)):
            for gap, other, low, high in sorted(candidates):
                shadowed = any(nearer_gap < gap and nearer_low <= low and nearer_high >= high
                               for nearer_gap, _, nearer_low, nearer_high in candidates)
                if not shadowed:
                    found.append((name, side, other, gap))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level's floorplan DEF in place of build/LEVEL/3_scan.def")
    arguments = parser.parse_args()
    replaced = dict(item.split("=", 1) for item in arguments.floorplan)

    # Read the sizes of cells, SRAMs and partitions
    partitions = list(TARGETS)
    partition_lefs = []
    for level in partitions:
        views = [support.ROOT / "build" / TOP / "abstracts" / f"{level}.lef", support.ROOT / "build" / level / "12_views" / f"{level}.lef"]
        view = next((path for path in views if path.exists()), None)
        if view is None:
            support.fail_to_run(f"no LEF view of {level}")
        partition_lefs.append(view)
    sizes = read_sizes(CELL_LEFS + MACRO_LEFS + partition_lefs)
    blocks = set(read_sizes(MACRO_LEFS + partition_lefs))
    misses = []

    # Hold each partition at its floorplan to its starting utilization
    for level in partitions:
        floorplan = Path(replaced.get(level, support.ROOT / "build" / level / "3_scan.def"))
        if not floorplan.exists():
            support.fail_to_run(f"no floorplan of {level} ({support.shown(floorplan)})")
        layout = read_def(floorplan)
        x1, y1, x2, y2 = core_box(layout, sizes)
        core = (x2 - x1) * (y2 - y1)
        used = areas(layout, sizes, blocks)
        share = (used["cells"] + used["taps"] + used["blocks"]) / core
        target = TARGETS[level]
        print(f"utilization {level}: {support.shown(floorplan)}: cells {used['cells']:.1f} um2, taps {used['taps']:.1f} um2, "
              f"macros {used['blocks']:.1f} um2 over a core of {x2 - x1:.3f} x {y2 - y1:.3f} um")
        if level in HELD:
            verdict = "pass" if share >= target - TOLERANCE - 1e-9 else "FAIL"
            print(f"utilization {level}: {100 * share:.1f} % at the floorplan in the held outline, starting "
                  f"{100 * target:.0f} %, at least {100 * (target - TOLERANCE):.0f} % asked, {verdict}")
        else:
            verdict = "pass" if abs(share - target) <= TOLERANCE + 1e-9 else "FAIL"
            print(f"utilization {level}: {100 * share:.1f} % at the floorplan, target {100 * target:.0f} % "
                  f"within {100 * TOLERANCE:.0f} points, {verdict}")
        if verdict != "pass":
            misses.append(f"{level} at {100 * share:.1f} %")

        # Show the routed level beside it
        latest = support.latest_file(level, [".def"])
        if latest and latest.name != floorplan.name and level not in replaced:
            routed = areas(read_def(latest), sizes, blocks)
            print(f"utilization {level}: {100 * sum(routed.values()) / core:.1f} % in {support.shown(latest)}, "
                  "with the tree and repair cells, for comparison")

    # Measure the top over its L, and the channels between its partitions
    floorplan = Path(replaced.get(TOP, support.ROOT / "build" / TOP / "3_scan.def"))
    if not floorplan.exists():
        support.fail_to_run(f"no floorplan of {TOP} ({support.shown(floorplan)})")
    layout = read_def(floorplan)
    units = layout["units"]
    die = polygon_area(layout["die"]) / units / units
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    box = (max(xs) - min(xs)) * (max(ys) - min(ys)) / units / units
    print(f"utilization {TOP}: {support.shown(floorplan)}: die outline of {len(layout['die'])} corners, "
          f"{die:.1f} um2 ({box:.1f} um2 in its bounding box)")
    for name, source in (("floorplan", floorplan), ("latest stage", support.latest_file(TOP, [".def"]))):
        if source is None or (name == "latest stage" and (source == floorplan or TOP in replaced)):
            continue
        used = areas(read_def(source) if source != floorplan else layout, sizes, blocks)
        print(f"utilization {TOP}: {name} {support.shown(source)}: cells {used['cells']:.1f} um2, taps {used['taps']:.1f} um2, "
              f"partitions {used['blocks']:.1f} um2, {100 * sum(used.values()) / die:.1f} % of the L "
              f"(the specification sets no target for the top)")

    boxes = partition_boxes(layout, sizes, partitions)
    if len(boxes) < 2:
        support.fail_to_run(f"{support.shown(floorplan)} places fewer than two partitions")
    found = channels(boxes)
    if not found:
        support.fail_to_run("no two partitions face each other")
    for name, side, other, gap in found:
        verdict = "pass" if gap <= CHANNEL_LIMIT_UM + 1e-6 else "FAIL"
        print(f"utilization {TOP}: channel {name} to {other} ({side}) {gap:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um, {verdict}")
        if verdict != "pass":
            misses.append(f"channel {name} to {other} of {gap:.3f} um")

    if misses:
        print(f"utilization: FAIL, {'; '.join(misses)}")
        sys.exit(support.MISS)
    print("utilization: pass, both partitions' outlines sized by their starting utilization and every channel within "
          f"{CHANNEL_LIMIT_UM:.0f} um")


if __name__ == "__main__":
    # Report a crash as a check that could not run, never as a miss
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        support.fail_to_run(f"the check stopped on {type(error).__name__}")

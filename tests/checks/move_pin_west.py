#!/usr/bin/env python3
# Placed DEF copy with one pin moved to the west edge

import re
import sys
from pathlib import Path

source, copy, pin, height_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = Path(source).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_west = min(int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*);", text, re.M).group(1)))

# Find the pin's shape and placement in the PINS section
entry = re.compile(r"(^\s*-\s+" + re.escape(pin) + r"\s+\+\s+NET\b.*?\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+-?\d+\s*\).*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+N\s*;)", re.M | re.S)
match = entry.search(text)
if not match:
    sys.exit(f"found no pin {pin} placed in orientation N in {source}")

# Put the west side of the shape on the die's west edge
x = die_west - int(match.group(2))
y = round(height_um * units)
text = text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(5) + text[match.end():]
Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"moved {pin} to the west edge at y {height_um:g} um in {copy}")

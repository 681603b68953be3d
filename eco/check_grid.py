#!/usr/bin/env python3
# Supply wiring of the ECO layout against the base

import sys
from pathlib import Path


# Read the special nets of a DEF, which hold the power grid
def supply_wiring(path):
    lines = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SPECIALNETS"):
            inside = True
        if inside:
            lines.append(line.strip())
        if line.startswith("END SPECIALNETS"):
            return lines
    sys.exit(f"FAIL: {path} has no special nets")


base_path, eco_path = sys.argv[1:3]
base = supply_wiring(base_path)
eco = supply_wiring(eco_path)
print(f"Comparing the supply wiring of {eco_path} with {base_path}: {len(base)} and {len(eco)} lines")
if base != eco:
    changed = sum(1 for old, new in zip(base, eco) if old != new) + abs(len(base) - len(eco))
    print(f"FAIL: {changed} lines of the supply wiring differ")
    sys.exit(1)
print("pass: the power grid is unchanged")

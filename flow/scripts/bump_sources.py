#!/usr/bin/env python3
# Bump sources of the top's sign-off configuration
#   flow/scripts/bump_sources.py BUMPS_TOML SIGNOFF_TOML
# Replaces the sources.VDD and sources.VSS lists in the [power] table of the
# sign-off configuration with those that top_bumps.tcl wrote.

import re
import sys

bumps_path, config_path = sys.argv[1:3]
bumps = open(bumps_path).read().strip()
if not re.search(r"^sources\.VDD = \[", bumps, re.M) or not re.search(r"^sources\.VSS = \[", bumps, re.M):
    sys.exit(f"{bumps_path} lacks a sources list of VDD or VSS")

# Find the two generated lists, from sources.VDD to the bracket that closes sources.VSS
lines = open(config_path).read().split("\n")
try:
    first = lines.index("sources.VDD = [")
    vss = lines.index("sources.VSS = [", first)
    last = lines.index("]", vss)
except ValueError:
    sys.exit(f"{config_path} has no sources.VDD list followed by a sources.VSS list")

lines[first:last + 1] = bumps.split("\n")
open(config_path, "w").write("\n".join(lines))
count = {net: bumps.split(f"sources.{net} = [")[1].split("]\n")[0].count('["') for net in ("VDD", "VSS")}
print(f"{config_path}: {count['VDD']} VDD and {count['VSS']} VSS source points from {bumps_path}")

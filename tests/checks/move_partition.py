#!/usr/bin/env python3
# Floorplan copy with one partition moved east

import re
import sys
from pathlib import Path

source, copy, instance, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = Path(source).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
placement = re.compile(r"(^\s*-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)", re.M)
text, count = placement.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(shift_um * units)), text)
if count != 1:
    sys.exit(f"found {count} placements of {instance} in {source}")
Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"moved {instance} {shift_um:g} um east in {copy}")

#!/usr/bin/env python3
# Parasitics copy with every wire's capacitance and resistance scaled

import sys
from pathlib import Path

source, copy, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
Path(copy).parent.mkdir(parents=True, exist_ok=True)
section = None
nets = 0
with open(source) as text, open(copy, "w") as out:
    for line in text:
        words = line.split()
        if line.startswith("*D_NET"):
            words[2] = f"{float(words[2]) * factor:g}"
            line = " ".join(words) + "\n"
            nets += 1
        elif line.startswith("*"):
            section = words[0] if words else None
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:g}"
            line = " ".join(words) + "\n"
        out.write(line)
print(f"scaled the capacitance and resistance of {nets} nets by {factor:g} in {copy}")

#!/usr/bin/env python3
# Netlist copy with its LVT cells turned into SLVT

import re
import sys
from pathlib import Path

source, copy = sys.argv[1:3]
text, count = re.subn(r"\b(\w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", Path(source).read_text())
Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"renamed {count} LVT cells to SLVT in {copy}")

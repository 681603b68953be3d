#!/usr/bin/env python3
# Copy of a sign-off power run with its instances table cut short

import shutil
import sys
from pathlib import Path

source, copy, kept = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])

# Link the run's other inputs, which stay as they are
if copy.exists():
    shutil.rmtree(copy)
(copy / "power").mkdir(parents=True)
for name in ("report.json", "layout", "activity"):
    (copy / name).symlink_to((source / name).resolve())
for name in ("power.tcl", "clocks.log"):
    (copy / "power" / name).symlink_to((source / "power" / name).resolve())

# Keep the header and the first share of the rows, cut at a line's end
lines = (source / "power" / "instances.tsv").read_text().splitlines(keepends=True)
rows = int((len(lines) - 1) * kept)
(copy / "power" / "instances.tsv").write_text("".join(lines[:1 + rows]))
print(f"kept {rows} of {len(lines) - 1} rows of {source / 'power' / 'instances.tsv'} in {copy}")

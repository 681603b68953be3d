#!/usr/bin/env python3
# Floorplan copy of a partition with a share of its cells left out, which
# leaves its outline looser than its starting utilization

import re
import sys
from pathlib import Path

source, copy, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = Path(source).read_text().splitlines(keepends=True)
kept = []
inside = False
seen = dropped = 0
for line in lines:
    if re.match(r"^COMPONENTS \d+ ;", line):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and re.match(r"^\s*-\s+\S+\s+\S+.*;\s*$", line) and not re.match(r"^\s*-\s+\S+\s+TAPCELL", line):
        seen += 1
        # Leave out every cell whose running share passes the next step
        if int(seen * share) != int((seen - 1) * share):
            dropped += 1
            continue
    kept.append(line)
if not dropped:
    sys.exit(f"no cells left out of {source}")
text = "".join(kept)
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {seen - dropped} ;", text, count=1, flags=re.M)
Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"left {dropped} of {seen} cells out of {copy}")

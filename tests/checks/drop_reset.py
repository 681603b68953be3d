#!/usr/bin/env python3
# RTL copy with one register left out of reset

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("register")
parser.add_argument("copy")
arguments = parser.parse_args()
lines = Path(arguments.source).read_text().splitlines(keepends=True)

# Delete the register's assignment inside the first reset branch that has one
assignment = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=")
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
        in_reset = True
    elif in_reset and re.search(r"\bend\s+else\b", line):
        in_reset = False
    elif in_reset and assignment.match(line):
        del lines[number]
        break
else:
    raise SystemExit(f"{arguments.source} resets no register {arguments.register}")

Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.copy).write_text("".join(lines))
print(f"removed the reset of {arguments.register} (line {number + 1} of {arguments.source}) in {arguments.copy}")

#!/usr/bin/env python3
# ECO netlist with the first spare flop that it takes cut from the chain

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("spares", help="the ECO's list of the spares that it took")
parser.add_argument("copy")
arguments = parser.parse_args()
text = Path(arguments.netlist).read_text()

# Take the spare flop of the first register that the ECO adds
found = re.search(r"^register \S+ \S+ (spare_c\d+_\d+) ", Path(arguments.spares).read_text(), re.M)
if found is None:
    raise SystemExit(f"{arguments.spares} takes no spare flop")
name = found.group(1)

# Open its scan input
cell = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
if cell is None:
    raise SystemExit(f"{arguments.netlist} has no cell {name}")
scan_input = re.compile(r"\.SI\(([^)]*)\)").search(text, cell.end())
if scan_input is None or ";" in text[cell.end():scan_input.start()]:
    raise SystemExit(f"{name} has no scan input in {arguments.netlist}")
text = text[:scan_input.start()] + ".SI()" + text[scan_input.end():]
print(f"opened the scan input of {name} on net {scan_input.group(1).strip()}")

Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.copy).write_text(text)
print(f"wrote {arguments.copy}")

#!/usr/bin/env python3
# Broken scan chain

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--cut", action="store_true", help="open one scan input instead of swapping two")
arguments = parser.parse_args()
text = Path(arguments.netlist).read_text()

# Find every scan input connection, and the one at the head of chain 0
inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
# Follow the port's input buffer and hold cells in a routed netlist
head_net = "scan_in[0]"
heads = []
for step in range(50):
    heads = [match for match in inputs if match.group(1).strip() == head_net]
    if heads:
        break
    buffer = re.search(r"\s(?:BUF|HB)\w* \S+ \(\s*\.A\(\s*" + re.escape(head_net) + r"\s*\),\s*\.Y\(([^)]*)\)\s*\)", text)
    if buffer is None:
        break
    head_net = buffer.group(1).strip()
if not heads:
    raise SystemExit(f"no scan input behind scan_in[0] in {arguments.netlist} (last net {head_net})")
head = heads[0]
middle = inputs[len(inputs) // 2]
if middle.start() == head.start():
    middle = inputs[len(inputs) // 2 + 1]

# Swap the head's connection with one from the middle of the netlist, or open the middle one
if arguments.cut:
    edits = [(middle, ".SI()")]
    print(f"opened the scan input on net {middle.group(1).strip()}")
else:
    edits = [(head, f".SI({middle.group(1)})"), (middle, f".SI({head.group(1)})")]
    print(f"swapped the scan inputs on nets {head.group(1).strip()} and {middle.group(1).strip()}")
for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[:match.start()] + replacement + text[match.end():]

Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.copy).write_text(text)
print(f"wrote {arguments.copy}")

#!/usr/bin/env python3
# ECO log with its new flops on the wrong chain

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("copy")
arguments = parser.parse_args()
text = Path(arguments.log).read_text()

# Credit the new flops to the chain below the one they joined, or to chain 1 after chain 0
match = re.search(r"^Chain (\d+) gains (\d+) scan flops\.$", text, re.M)
if match is None:
    raise SystemExit(f"{arguments.log} names no chain that gained flops")
chain = int(match.group(1))
other = chain - 1 if chain else 1
text = text[:match.start()] + f"Chain {other} gains {match.group(2)} scan flops." + text[match.end():]
print(f"moved the {match.group(2)} new scan flops from chain {chain} to chain {other}")

Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.copy).write_text(text)
print(f"wrote {arguments.copy}")

#!/usr/bin/env python3
# Design description of the patched bank

import json
import sys

# Point every RTL file of the bank's description at the patched copy, so
# that sign-off synthesizes, simulates and proves the ECO revision
base_path, source, out_path = sys.argv[1:4]
with open(base_path) as base_file:
    design = json.load(base_file)


def patched(path):
    return f"{source}/{path}" if path.startswith("rtl/") else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

# Tell every run of the bench that it checks the ECO revision
design["bench"]["plusargs"] = [f"{run} +revision=eco" for run in design["bench"]["plusargs"]]

with open(out_path, "w") as out_file:
    json.dump(design, out_file, indent=2)
    out_file.write("\n")
print(f"Wrote {out_path} with its RTL in {source}")

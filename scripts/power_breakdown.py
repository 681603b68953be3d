#!/usr/bin/env python3
# Take a level's sign-off power figure apart: standard cells, the macros'
# Liberty power, and the power that the configuration adds for each macro
# instance (power.macro_mw). Reads sign-off's own reports of a whole run.
#   scripts/power_breakdown.py CONFIG_TOML SIGNOFF_OUT
# This is a report, not a check: it judges no figure. It fails when it
# cannot account for the run's total, which then means it misread a report.

import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

# The parts must add up to sign-off's total within this, in mW
TOLERANCE_MW = 0.01


def load_config(path):
    """The configuration with its included files, later keys over earlier ones."""
    config = {}
    text = tomllib.loads(Path(path).read_text())
    for included in text.get("include", []):
        merge(config, tomllib.loads(Path(included).read_text()))
    merge(config, text)
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_total(out):
    report = out / "report.json"
    if not report.exists():
        support.fail_to_run(f"no sign-off report in {support.shown(out)}")
    data = json.loads(report.read_text())
    checks = data["checks"]
    power = next((check for check in checks if check["name"] == "power"), None) if isinstance(checks, list) else checks.get("power")
    if power is None or "power_mw" not in power.get("figures", {}):
        support.fail_to_run(f"{support.shown(report)} has no power figure")
    return power["figures"]["power_mw"]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("out", help="sign-off's output folder of a run that included the power check")
    arguments = parser.parse_args()
    config = load_config(arguments.config)
    out = Path(arguments.out)
    name = config["name"].replace("$variant", config.get("vars", {}).get("variant", ""))
    macros = {macro["name"] for macro in config.get("macro", [])}
    added_mw = config.get("power", {}).get("macro_mw", {})

    table = out / "power" / "instances.tsv"
    if not table.exists():
        support.fail_to_run(f"no instances table in {support.shown(table)}")
    cells_mw = 0.0
    liberty_mw = defaultdict(float)
    count = defaultdict(int)
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        support.fail_to_run(f"{support.shown(table)} does not have the expected columns")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            support.fail_to_run(f"unparsed line in {support.shown(table)}: {line!r}")
        cell, total_mw = fields[1], float(fields[5]) * 1000
        if cell in macros:
            liberty_mw[cell] += total_mw
            count[cell] += 1
        else:
            cells_mw += total_mw

    total = read_total(out)
    rows = [("standard cells", cells_mw)]
    added_total = 0.0
    for cell in sorted(count):
        added = count[cell] * added_mw.get(cell, 0.0)
        added_total += added
        rows.append((f"{count[cell]} x {cell}, Liberty power", liberty_mw[cell]))
        rows.append((f"{count[cell]} x {cell}, added {added_mw.get(cell, 0.0):g} mW each", added))
    parts = cells_mw + sum(liberty_mw.values()) + added_total
    print(f"power breakdown of {name} (sign-off run in {support.shown(out)}):")
    for label, value in rows:
        print(f"  {label:58} {value:8.2f} mW")
    print(f"  {'sum of the parts':58} {parts:8.2f} mW")
    print(f"  {'sign-off total':58} {total:8.2f} mW")
    if abs(parts - total) > TOLERANCE_MW:
        support.fail_to_run(f"the parts add up to {parts:.3f} mW, not to sign-off's {total:.3f} mW")


if __name__ == "__main__":
    main()

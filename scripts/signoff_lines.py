#!/usr/bin/env python3
"""Print the main lines of sign-off reports, for a run record.

Usage: signoff_lines.py REPORT_DIR [REPORT_DIR ...]

Each REPORT_DIR is the --out folder of one sign-off run; its report.json is read
and the lines that a run record quotes are printed: the verdict, setup and hold of
both modes, the functional minimum period, IR drop, DRC, LVS, frozen, goals,
power, mutants and levels. Paths to files inside the run's folder are cut off.
A folder without report.json, or a report without a section that is asked for,
stops the script with an error: it prints nothing that it did not read.
"""
import json
import re
import sys

# check name -> item names to quote (None: every item; a name ending in '?' is
# quoted where the report has it, as a level without macros has no minimum period)
SELECTED = [
    ("slack", ["setup/func/SS", "hold/func/FF", "min_period/func/SS?",
               "setup/shift/SS", "hold/shift/FF"]),
    ("ir", None),
    ("drc", ["deck"]),
    ("lvs", ["ports", "shorts", "opens"]),
    ("frozen", None),
    ("goals", None),
    ("power", ["total"]),
    ("mutants", None),
    ("levels", None),
]


def shorten(text):
    text = re.sub(r";\s*(markers in|see) \S+", "", text)
    return text


def lines_of(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_lines: cannot read {folder}/report.json: {error}")
    out = [f"{report['name']}: {report['verdict']}"
           + (" (release bars)" if report.get("release") else "")]
    checks = report.get("checks")
    if not isinstance(checks, dict):
        sys.exit(f"signoff_lines: {folder}/report.json has no checks")
    for check, wanted in SELECTED:
        if check not in checks:
            sys.exit(f"signoff_lines: {folder}/report.json has no check {check}")
        entry = checks[check]
        items = entry.get("items", [])
        if not items:
            out.append(f"{check:8} {entry.get('status', '?')}")
            continue
        by_name = {item["name"]: item for item in items}
        names = wanted if wanted is not None else [item["name"] for item in items]
        for name in names:
            optional = name.endswith("?")
            name = name.rstrip("?")
            if optional and name not in by_name:
                continue
            if name not in by_name:
                sys.exit(f"signoff_lines: {folder}: check {check} has no item {name}")
            out.append(f"{check:8} {name:18} {shorten(by_name[name]['text'])}")
    return out


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for folder in sys.argv[1:]:
        print("\n".join(lines_of(folder)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Static IR drop across the hierarchy

import argparse
import hashlib
import json
import re
import sys
import traceback
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

TOP = "asu_top"
PARTITIONS = ("asu_bank", "asu_ingress")

# Each revision's whole sign-off run of a level, and the build folder of the
# layout that it read. The ECO revision changes only the bank; its top reads
# the base top's layout.
RUNS = {
    "base": {"asu_bank": ("asu_bank-full", "build/asu_bank"),
             "asu_ingress": ("asu_ingress-full", "build/asu_ingress"),
             "asu_top": ("asu_top-full", "build/asu_top")},
    "eco": {"asu_bank": ("asu_bank_eco-full", "build/asu_bank_eco"),
            "asu_ingress": ("asu_ingress-full", "build/asu_ingress"),
            "asu_top": ("asu_top_eco-full", "build/asu_top")},
}

# A partition's cells hang off the top's grid, so the two drops add on each
# rail (Banyoles-ASU specification, Targets and Power).
TOTAL_LIMIT_PCT = 3.0


def share_of(level):
    """The level's share of the drop, from its locked sign-off limits."""
    limits = support.ROOT / "signoff" / f"{level}.limits.toml"
    if not limits.exists():
        support.fail_to_run(f"no {support.shown(limits)}")
    value = tomllib.loads(limits.read_text()).get("limits", {}).get("ir_drop_pct")
    if value is None:
        support.fail_to_run(f"{support.shown(limits)} gives no ir_drop_pct")
    return float(value)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_drops(build, report):
    """Drop in percent of each rail, and a note if the report is of another layout."""
    data = json.loads(report.read_text())
    ir = data.get("checks", {}).get("ir", {})
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([-\d.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops and "ir_drop_pct" in data.get("figures", {}):
        drops["worst rail"] = float(data["figures"]["ir_drop_pct"])

    # Compare the layout that sign-off read with the level's layout now
    stale = []
    for name, recorded in data.get("inputs", {}).items():
        path = support.ROOT / name
        if name.startswith(f"{build}/") and name.endswith(".def") and path.exists() and digest(path) != recorded:
            stale.append(name)
    return drops, stale


def top_partition_power(report):
    """The power that the top's run drew through its blocks and macros, in mW."""
    figures = json.loads(report.read_text()).get("figures", {})
    return float(figures.get("macro_power_mw", 0.0) or 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="folder with LEVEL/report.json in place of the whole runs' reports")
    parser.add_argument("--revision", choices=sorted(RUNS), default="base")
    arguments = parser.parse_args()
    print(f"ir: the {arguments.revision} revision")

    # Read each level's drop from its sign-off report
    drops = {}
    shares = {}
    absent = []
    stale = []
    for level in PARTITIONS + (TOP,):
        shares[level] = share_of(level)
        if arguments.reports:
            report = Path(arguments.reports) / level / "report.json"
        else:
            report = support.ROOT / "build/signoff" / RUNS[arguments.revision][level][0] / "report.json"
        if not report.exists():
            print(f"ir {level}: no sign-off report {support.shown(report)}")
            absent.append(level)
            continue
        drops[level], old = read_drops(RUNS[arguments.revision][level][1], report)
        if not drops[level]:
            print(f"ir {level}: {support.shown(report)} holds no IR-drop figure")
            absent.append(level)
            del drops[level]
            continue
        if level == TOP and not arguments.reports and top_partition_power(report) <= 0.0:
            print(f"ir {level}: {support.shown(report)} counted no power of the partitions, so its drop is not the top's")
            absent.append(level)
            del drops[level]
            continue
        if old and not arguments.reports:
            print(f"ir {level}: {support.shown(report)} was made from an earlier layout ({', '.join(old)} changed since)")
            stale.append(level)
        rails = ", ".join(f"{rail} {value:.3f} %" for rail, value in sorted(drops[level].items()))
        print(f"ir {level}: {rails} from {support.shown(report)}")

    # Show each level's share, to which its own sign-off holds it
    for level, rails in drops.items():
        worst = max(rails.values())
        print(f"ir {level}: worst rail {worst:.3f} % of a {shares[level]:g} % share, judged by the level's sign-off")

    # Hold each partition's drop plus the top's to the whole limit on every rail
    misses = []
    if TOP in drops:
        top = drops[TOP]
        for level in PARTITIONS:
            if level not in drops:
                continue
            for rail in sorted(set(drops[level]) | set(top)):
                if rail not in drops[level] or rail not in top:
                    print(f"ir {level}: rail {rail} is not in both reports, so its sum is not formed")
                    absent.append(f"{level} {rail}")
                    continue
                total = drops[level][rail] + top[rail]
                verdict = "pass" if total <= TOTAL_LIMIT_PCT + 1e-9 else "FAIL"
                print(f"ir {level} under {TOP}: {rail} {drops[level][rail]:.3f} + {top[rail]:.3f} = {total:.3f} %, "
                      f"limit {TOTAL_LIMIT_PCT:g} %, {verdict}")
                if verdict != "pass":
                    misses.append(f"{level} under {TOP}, {rail} at {total:.3f} %")

    if misses:
        print(f"ir: FAIL, {'; '.join(misses)}")
        sys.exit(support.MISS)
    if absent or stale:
        support.fail_to_run("IR drop is not known for " + ", ".join(absent + [f"{level} (earlier layout)" for level in stale]))
    print(f"ir: pass, every partition with the top within {TOTAL_LIMIT_PCT:g} % on every rail")


if __name__ == "__main__":
    # Report a crash as a check that could not run, never as a miss
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        support.fail_to_run(f"the check stopped on {type(error).__name__}")

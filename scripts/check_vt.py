#!/usr/bin/env python3
# Threshold voltage mix of a level

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def masters(path):
    """Master of every cell of a DEF or a flat netlist."""
    if path.suffix == ".def":
        text = path.read_text()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if section is None:
            support.fail_to_run(f"{support.shown(path)} has no COMPONENTS section")
        return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    cells = Counter()
    for module in support.read_netlist(path).values():
        cells.update(module["cells"])
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--source", help="a DEF or netlist; default: the level's latest")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()
    level = arguments.level

    # Take the final database, else the latest placed DEF or netlist
    source = Path(arguments.source) if arguments.source else support.latest_file(level, [".def", ".v"])
    if source is None:
        synthesized = support.ROOT / "build" / level / "synth.v"
        source = synthesized if synthesized.exists() else None
    if source is None or not source.exists():
        support.fail_to_run(f"no DEF or netlist of {level}")
    print(f"vt {level}: cells of {support.shown(source)}")

    # Count logic cells by flavour; taps, fillers, decaps and blocks stand apart
    counts = Counter()
    physical = 0
    others = Counter()
    for master, number in masters(source).items():
        match = support.CELL_NAME.fullmatch(master)
        if match is None:
            others[master] += number
        elif support.PHYSICAL_CELL.match(master):
            physical += number
        else:
            counts[FLAVOURS[match.group(2)]] += number
    total = sum(counts.values())
    if total == 0:
        support.fail_to_run(f"{support.shown(source)} holds no standard cells")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5} {counts[flavour]:7}  {100 * counts[flavour] / total:5.1f} %")
    print(f"  left out: {physical} tap, filler and decap cells" +
          "".join(f", {number} {master}" for master, number in sorted(others.items())))

    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"vt {level}: SLVT {share:.1f} % of {total} cells, limit {arguments.limit:g} %, {verdict}")
    sys.exit(0 if verdict == "pass" else support.MISS)


if __name__ == "__main__":
    main()

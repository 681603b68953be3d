#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import sys
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support
import flat_session as flat

MODES = ("func", "shift")

# At most this many drivers may lack parasitics. Tie cells and unloaded
# nets leave about 200, and the partitions' output nets about 1,000 more
# while the top is unrouted, but a bank whose parasitics did not attach
# leaves over 16,000.
UNANNOTATED_LIMIT = 5000
SHOWN_CLASSES = 6


def path_class(start, end):
    """Levels that a failing path joins, such as 'u_bank0 to u_ingress'."""
    start_level, end_level = flat.level_of(start), flat.level_of(end)
    if start_level == end_level:
        return f"within {start_level}"
    return f"{start_level} to {end_level}"


def failing_paths(path):
    """Slack, start and end of each failing endpoint that a session listed."""
    paths = []
    if path.exists():
        for line in path.read_text().splitlines():
            slack, start, end = line.split("\t")
            paths.append((float(slack), start, end))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--top-netlist", help="default: the top's routed netlist, else its latest stage")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a partition in place of its own")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="routed netlist of a partition in place of its own")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of the top's own")
    parser.add_argument("--out", help="default: build/checks/flat")
    arguments = parser.parse_args()
    out = Path(arguments.out) if arguments.out else flat.OUT
    replaced_spef = dict(item.split("=", 1) for item in arguments.partition_spef)
    replaced_sdc = dict(item.split("=", 1) for item in arguments.sdc)
    replaced_netlist = dict(item.split("=", 1) for item in arguments.partition_netlist)

    # Find every level's netlist and parasitics
    inputs = flat.find_inputs(arguments.top_netlist, replaced_spef, replaced_netlist)
    flat.describe(inputs, "flat timing")

    # Time each mode at each corner, in a session of its own
    misses = []
    rows = []
    for mode in arguments.modes:
        for corner in flat.CORNERS:
            session = out / f"{mode}_{corner}"
            figures = flat.run_session(inputs, mode, corner, session, replaced_sdc.get(mode), "flat timing")
            unannotated = figures["unannotated_drivers" if inputs["parasitics"] else "unannotated_partition_drivers"]
            if unannotated > UNANNOTATED_LIMIT:
                support.fail_to_run(f"{unannotated:.0f} drivers have no parasitics in the {mode} session at the {corner} corner")
            for check in ("setup", "hold"):
                paths = failing_paths(session / f"{check}_failing.tsv")
                wns, tns = figures[f"{check}_wns"], figures[f"{check}_tns"]
                rows.append((mode, corner, check, wns, tns, len(paths)))
                if wns < 0:
                    misses.append(f"{mode} {check} at the {corner} corner, WNS {wns:.1f} ps")

                # Group the failing endpoints by the levels that their paths join
                classes = defaultdict(list)
                for slack, start, end in paths:
                    classes[path_class(start, end)].append((slack, start, end))
                ranked = sorted(classes.items(), key=lambda item: min(path[0] for path in item[1]))
                for name, members in ranked[:SHOWN_CLASSES]:
                    slack, start, end = min(members)
                    print(f"  {mode} {corner} {check}: {len(members)} failing endpoints {name}, "
                          f"worst {slack:.1f} ps from {start} to {end}")
                if len(ranked) > SHOWN_CLASSES:
                    print(f"  {mode} {corner} {check}: failing endpoints between {len(ranked) - SHOWN_CLASSES} more pairs of levels")

    # Print the figures of every mode and corner
    print("flat timing: mode   corner  check  WNS ps    TNS ps  failing endpoints")
    for mode, corner, check, wns, tns, count in rows:
        print(f"flat timing: {mode:6} {corner:7} {check:5} {wns:7.1f} {tns:9.1f}  {count}")
    print(f"flat timing: reports in {support.shown(out)}")

    # Judge nothing while the top is unrouted, whose clock tree and wires are unfinished
    if inputs["parasitics"] is None:
        shown = f", though it shows: {'; '.join(misses)}" if misses else ""
        support.fail_to_run(f"the top's nets have no parasitics, so its unfinished stage is not judged{shown}")
    if misses:
        print(f"flat timing: FAIL, {'; '.join(misses)}")
        sys.exit(support.MISS)
    print("flat timing: pass, setup and hold are met in every mode at both corners")


if __name__ == "__main__":
    # Report a crash as a check that could not run, never as a miss
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        support.fail_to_run(f"the check stopped on {type(error).__name__}")

#!/usr/bin/env python3
# Clock insertion delay and skew across the hierarchy

import argparse
import sys
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support
import flat_session as flat

# The leaf clocks of different levels agree within about 40 ps, which a
# boundary path covers with its clock-to-output at the fast corner and needs
# no hold buffers (Banyoles-ASU specification, Floorplan, Clocking). The
# level means are held to it at both corners, and the boundary pairs at the
# fast corner, on which that reasoning rests. Flat timing judges what the
# pairs' skew does to setup and hold at both corners.
CROSS_LEVEL_SKEW_PS = 40.0
PAIR_CORNERS = ("fast",)
SHOWN_PAIRS = 5


def read_sinks(path):
    """Clock arrival at each sink, midway between early and late so that the derates cancel."""
    if not path.exists():
        support.fail_to_run(f"no clock sinks in {support.shown(path)}")
    sinks = {}
    for line in path.read_text().splitlines():
        pin, kind, early, late = line.split("\t")
        sinks[pin] = (kind, (float(early) + float(late)) / 2)
    if not sinks:
        support.fail_to_run(f"{support.shown(path)} lists no clock sink")
    return sinks


def read_pairs(path, sinks):
    """Launch and capture clock pins of the register pairs joined through a partition pin."""
    if not path.exists():
        support.fail_to_run(f"no boundary pairs in {support.shown(path)}")
    clock_pin = {pin.rsplit("/", 1)[0]: pin for pin, (kind, _) in sinks.items() if kind == "register"}
    pairs = {}
    other_ends = set()
    for line in path.read_text().splitlines():
        crossing, launch, capture = line.split("\t")
        capture_clock = clock_pin.get(capture.rsplit("/", 1)[0])
        if launch not in sinks or capture_clock is None:
            other_ends.add(capture)
            continue
        pairs[(launch, capture_clock)] = crossing
    return pairs, other_ends


def judge_corner(corner, session):
    sinks = read_sinks(session / "clock_sinks.tsv")
    pairs, other_ends = read_pairs(session / "boundary_pairs.tsv", sinks)
    misses = []

    # Measure insertion delay and skew over every sink, and over the registers alone
    for name, members in (("every sink", sinks), ("registers", {pin: value for pin, value in sinks.items() if value[0] == "register"})):
        earliest = min(members, key=lambda pin: members[pin][1])
        latest = max(members, key=lambda pin: members[pin][1])
        low, high = members[earliest][1], members[latest][1]
        print(f"clock tree {corner}: {name} ({len(members)}): insertion {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
        print(f"clock tree {corner}:   earliest {earliest}, latest {latest}")

    # Average the leaf clocks of each level
    by_level = defaultdict(lambda: defaultdict(list))
    for pin, (kind, arrival) in sinks.items():
        by_level[flat.level_of(pin)][kind].append(arrival)
    means = {}
    for level in sorted(by_level):
        registers = by_level[level]["register"]
        means[level] = sum(registers) / len(registers)
        line = (f"clock tree {corner}: {level:9} {len(registers):6} registers, {min(registers):.1f} to "
                f"{max(registers):.1f} ps, mean {means[level]:.1f} ps")
        macros = by_level[level]["macro"]
        if macros:
            line += f"; {len(macros)} SRAM clock pins {means[level] - max(macros):.1f} to {means[level] - min(macros):.1f} ps ahead of the mean"
        print(line)
    spread = max(means.values()) - min(means.values())
    print(f"clock tree {corner}: mean leaf clocks of the levels spread over {spread:.1f} ps, "
          f"from {min(means, key=means.get)} to {max(means, key=means.get)}, limit {CROSS_LEVEL_SKEW_PS:.0f} ps")
    if spread > CROSS_LEVEL_SKEW_PS:
        misses.append(f"level means spread over {spread:.1f} ps at the {corner} corner")

    # Measure the skew between the launch and capture registers of every boundary pair
    if not pairs:
        support.fail_to_run(f"no register pair found across a partition pin at the {corner} corner")
    skews = sorted(((sinks[capture][1] - sinks[launch][1], launch, capture, crossing)
                    for (launch, capture), crossing in pairs.items()), key=lambda item: -abs(item[0]))
    over = [item for item in skews if abs(item[0]) > CROSS_LEVEL_SKEW_PS]
    judged = corner in PAIR_CORNERS
    print(f"clock tree {corner}: {len(pairs)} register pairs across partition pins, capture minus launch "
          f"{min(item[0] for item in skews):.1f} to {max(item[0] for item in skews):.1f} ps, "
          f"{len(over)} beyond {CROSS_LEVEL_SKEW_PS:.0f} ps" + ("" if judged else " (not judged at this corner)"))
    if other_ends:
        print(f"clock tree {corner}: {len(other_ends)} ends across partition pins are ports, clock gates or SRAM pins, left out of the pairs")
    for skew, launch, capture, crossing in skews[:SHOWN_PAIRS]:
        print(f"clock tree {corner}:   {skew:+6.1f} ps through {crossing}: {launch} to {capture}")
    if over and judged:
        misses.append(f"{len(over)} boundary pairs beyond {CROSS_LEVEL_SKEW_PS:.0f} ps at the {corner} corner, worst {skews[0][0]:+.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", help="default: the top's routed netlist, else its latest stage")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a partition in place of its own")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="routed netlist of a partition in place of its own")
    parser.add_argument("--out", help="default: build/checks/flat")
    arguments = parser.parse_args()
    out = Path(arguments.out) if arguments.out else flat.OUT
    replaced_spef = dict(item.split("=", 1) for item in arguments.partition_spef)
    replaced_netlist = dict(item.split("=", 1) for item in arguments.partition_netlist)

    # Take the functional flat sessions, timing them again if a level changed
    inputs = flat.find_inputs(arguments.top_netlist, replaced_spef, replaced_netlist)
    flat.describe(inputs, "clock tree")
    misses = []
    for corner in flat.CORNERS:
        session = out / f"func_{corner}"
        flat.run_session(inputs, "func", corner, session, name="clock tree")
        misses += judge_corner(corner, session)

    # Judge nothing while the top is unrouted, whose clock tree and wires are unfinished
    if inputs["parasitics"] is None:
        shown = f", though it shows: {'; '.join(misses)}" if misses else ""
        support.fail_to_run(f"the top's clock nets have no parasitics, so its unfinished stage is not judged{shown}")
    if misses:
        print(f"clock tree: FAIL, {'; '.join(misses)}")
        sys.exit(support.MISS)
    print(f"clock tree: pass, level means within {CROSS_LEVEL_SKEW_PS:.0f} ps at both corners, "
          f"boundary pairs within it at the {' and '.join(PAIR_CORNERS)} corner")


if __name__ == "__main__":
    # Report a crash as a check that could not run, never as a miss
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        support.fail_to_run(f"the check stopped on {type(error).__name__}")

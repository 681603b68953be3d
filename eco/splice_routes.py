#!/usr/bin/env python3
"""Splice the routes of the rewired nets into the rewired layout's DEF."""

import argparse
import sys


def net_entries(lines):
    """Return the NETS section's bounds and its entries by net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise ValueError(f"unparsed line {index + 1} in NETS: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net entry from line {first + 1} does not end")
        name = line.split()[1].replace("\\", "")
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the rewired layout, with the rewired nets unrouted")
    parser.add_argument("routes", help="DEF of the scratch session that routed the rewired nets")
    parser.add_argument("nets", help="list of the rewired nets")
    parser.add_argument("out")
    arguments = parser.parse_args()

    names = [name.replace("\\", "") for name in open(arguments.nets).read().split()]
    layout = open(arguments.layout).read().split("\n")
    routes = open(arguments.routes).read().split("\n")
    start, end, entries, order = net_entries(layout)
    _, _, routed, _ = net_entries(routes)
    print(f"Read {len(order)} nets of the layout and {len(routed)} routed nets; {len(names)} are rewired.")

    missing = [name for name in names if name not in entries or name not in routed]
    if missing:
        print(f"FAIL: {len(missing)} rewired nets are not in both files, such as {missing[:5]}")
        return 2
    unrouted = [name for name in names if not any("ROUTED" in line for line in routed[name])
                and sum(line.count("(") for line in routed[name][:1]) > 1]
    for name in names:
        old_pins = " ".join(entries[name]).split("+")[0].split()
        new_pins = " ".join(routed[name]).split("+")[0].split()
        if sorted(old_pins) != sorted(new_pins):
            print(f"FAIL: net {name} has other pins in the routed file")
            return 2
        entries[name] = routed[name]

    body = [line for name in order for line in entries[name]]
    merged = layout[:start + 1] + body + layout[end:]
    open(arguments.out, "w").write("\n".join(merged))
    print(f"Wrote {arguments.out} with the routes of {len(names)} rewired nets.")
    if unrouted:
        print(f"Rewired nets without wires: {len(unrouted)}, such as {unrouted[:5]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

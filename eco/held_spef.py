#!/usr/bin/env python3
"""Copy the nets named in a list, and only those, from one SPEF file into
another, with the header and name map whole.

The ECO's mapping times the nets that the change leaves as they are on the
routed base's own extraction: this script writes the part of the base's
SPEF that holds them.

usage: held_spef.py BASE.spef NETS.txt OUT.spef
"""
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, listing, target = argv[1:]
    wanted = {unescape(line.strip()) for line in open(listing) if line.strip()}
    text = open(source).read()
    start = text.find("\n*D_NET ")
    if start < 0:
        sys.exit(f"held_spef: {source} holds no net")
    header = text[:start + 1]
    names = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", header, re.M):
        names[match.group(1)] = unescape(match.group(2))
    kept = 0
    found = set()
    with open(target, "w") as out:
        out.write(header)
        for block in text[start + 1:].split("\n*D_NET ")[0:]:
            if not block.startswith("*D_NET "):
                block = "*D_NET " + block
            key = block.split(None, 2)[1]
            name = names.get(key[1:], unescape(key)) if key.startswith("*") else unescape(key)
            if name in wanted:
                out.write(block.rstrip("\n") + "\n\n")
                kept += 1
                found.add(name)
    missing = wanted - found
    if missing:
        sys.exit(f"held_spef: {len(missing)} listed nets are not in {source}, such as {sorted(missing)[:3]}")
    print(f"held_spef: {kept} nets of {source} written to {target}")


if __name__ == "__main__":
    main(sys.argv)

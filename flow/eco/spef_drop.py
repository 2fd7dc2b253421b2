#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list."""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        wanted = {line.strip() for line in file if line.strip()}

    # Find the name map indices of the nets, then leave out their sections
    indices = set()
    found = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and unescape(fields[1]) in wanted:
                    indices.add(fields[0])
                    found.add(unescape(fields[1]))
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = fields[1] if fields[1] in indices else unescape(fields[1])
                skipping = name in indices or name in wanted
                if skipping:
                    found.add(name)
                    dropped += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != len(wanted):
        sys.exit(f"spef: {len(wanted)} nets named, {dropped} sections found in {arguments.source}")
    print(f"spef: {arguments.target} without the parasitics of {dropped} nets")


if __name__ == "__main__":
    main()

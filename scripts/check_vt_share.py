#!/usr/bin/env python3
"""SLVT share of a placed or routed layout."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(R|L|SL))\b")
NOT_COUNTED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = CELL.match(line)
                if match and not NOT_COUNTED.match(match.group(1)):
                    counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--most", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print(f"vt: reading {arguments.def_file}")
    counts = count_cells(arguments.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt: FAIL no standard cells found")
        return 1

    # Report each flavour, then judge the SLVT share
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"vt: {name} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > arguments.most:
        print(f"vt: FAIL SLVT share {share:.1f}% is over {arguments.most:.0f}%")
        return 1
    print(f"vt: PASS SLVT share {share:.1f}% of {total} cells, at most {arguments.most:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a constraint file with the files that it sources written in."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
BUDGETS = re.compile(r"^(set_port_budgets) \[file join \[file dirname \[info script\]\] \S+\] (.*)$")


def inline(path, budgets, depth=0):
    if depth > 4:
        sys.exit(f"inline: {path} sources too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line.strip())
        if match:
            included = path.parent / match.group(1)
            if not included.is_file():
                sys.exit(f"inline: {path} sources {included}, which is missing")
            lines.append(f"# {match.group(1)}")
            lines.extend(inline(included, budgets, depth + 1))
            continue
        match = BUDGETS.match(line.strip())
        if match:
            line = f"{match.group(1)} [file join [file dirname [info script]] {budgets}] {match.group(2)}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="name of the budget file beside the written file")
    parser.add_argument("sdc", type=pathlib.Path)
    arguments = parser.parse_args()
    print("\n".join(inline(arguments.sdc, arguments.budgets)))


if __name__ == "__main__":
    main()

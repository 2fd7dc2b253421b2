#!/usr/bin/env python3
"""Clock windows of the top's registers at both corners."""

import argparse
import collections
import sys


def read_references(path):
    registers = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("port", "bank"):
                sys.exit(f"windows: {path}:{number}: cannot read '{line.rstrip()}'")
            name, kind, owner, arrival, reference = fields
            registers[name].append((kind, owner, float(arrival), float(reference)))
    if not registers:
        sys.exit(f"windows: {path} holds no register")
    return registers


def window(entries, limit, bank_delay=0.0):
    low, high = float("-inf"), float("inf")
    for kind, owner, arrival, reference in entries:
        if kind == "port":
            low, high = max(low, reference - limit), min(high, reference)
        else:
            reference += bank_delay
            low, high = max(low, reference - limit), min(high, reference + limit)
    return entries[0][2], low, high


def classify(slow, fast, arguments, bank_delay=0.0):
    """Sort each register by what a delay in front of it can do, with every
    bank clocked later by bank_delay at the slow corner and by its share at
    the fast one. Yields the register, its class and its window at the slow
    corner."""
    for name in sorted(slow):
        arrival, low, high = window(slow[name], arguments.limit, bank_delay)
        fast_arrival, fast_low, fast_high = window(fast[name], arguments.limit, bank_delay * arguments.ratio)
        least = max(low - arrival, (fast_low - fast_arrival) / arguments.ratio)
        most = min(high - arrival, (fast_high - fast_arrival) / arguments.ratio)
        if least > most:
            yield name, "no window at both corners", None
        elif least <= 0 <= most:
            yield name, "inside both windows", None
        elif most < 0:
            yield name, "late at a corner", None
        elif most < arguments.least:
            yield name, "too little room for a buffer", None
        else:
            yield name, "delayed", (arrival, arrival + max(least, 0), arrival + most)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=27.0)
    parser.add_argument("--ratio", type=float, default=0.58)
    parser.add_argument("--least", type=float, default=12.0)
    parser.add_argument("--scan", action="store_true", help="count the classes for bank clock delays of 0 to 40 ps")
    parser.add_argument("--bank-delay", type=float, default=0.0, help="delay in front of every bank's clock pin, ps at the slow corner")
    parser.add_argument("--bank-out", help="file for the bank clock delay")
    arguments = parser.parse_args()

    slow = read_references(arguments.slow)
    fast = read_references(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("windows: the two corners name different registers")

    # Count the classes for a range of delays in front of every bank's clock pin
    if arguments.scan:
        for bank_delay in range(0, 41, 4):
            counts = collections.Counter(kind for name, kind, bounds in classify(slow, fast, arguments, bank_delay))
            print(f"windows: bank delay {bank_delay:2d} ps: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))

    # Turn the fast window into slow picoseconds by the ratio of a buffer's
    # delay at the two corners, and keep the registers that a delay can move
    # into both windows
    counts = collections.Counter()
    with open(arguments.out, "w") as out:
        for name, kind, bounds in classify(slow, fast, arguments, arguments.bank_delay):
            counts[kind] += 1
            if bounds:
                out.write(f"{name} {bounds[0]:.1f} {bounds[1]:.1f} {bounds[2]:.1f}\n")
    for kind, count in sorted(counts.items()):
        print(f"windows: {count:5d} registers {kind}")
    if arguments.bank_out:
        with open(arguments.bank_out, "w") as out:
            out.write(f"{arguments.bank_delay:.1f}\n")
        print(f"windows: every bank clock pin {arguments.bank_delay:.1f} ps later at the slow corner")


if __name__ == "__main__":
    main()

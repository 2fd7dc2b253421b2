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
    bank clocked later by bank_delay at the slow corner and by the bank delay
    cell's share of it at the fast one. A leaf buffer is taken to add the
    ratio's share of its slow delay at the fast corner, which only chooses the
    registers; the ECO times each buffer at both corners. Yields the register,
    its class and its windows at both corners."""
    fast_bank_delay = bank_delay * arguments.bank_ratio
    for name in sorted(slow):
        arrival, low, high = window(slow[name], arguments.limit, bank_delay)
        fast_arrival, fast_low, fast_high = window(fast[name], arguments.limit, fast_bank_delay)
        least = max(low - arrival, (fast_low - fast_arrival) / arguments.ratio)
        most = min(high - arrival, (fast_high - fast_arrival) / arguments.ratio)
        bounds = (arrival, low, high, fast_arrival, fast_low, fast_high)
        if least > most:
            yield name, "no window at both corners", None
        elif least <= 0 <= most:
            yield name, "inside both windows", bounds
        elif most < 0:
            yield name, "late at a corner", None
        elif most < arguments.least:
            yield name, "too little room for a buffer", None
        else:
            yield name, "delayed", bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=27.0)
    parser.add_argument("--ratio", type=float, default=0.55, help="fast to slow delay of a leaf buffer, to choose the registers")
    parser.add_argument("--bank-ratio", type=float, default=0.57, help="fast to slow delay of the bank clock delay cell")
    parser.add_argument("--least", type=float, default=12.0)
    parser.add_argument("--scan", action="store_true", help="count the classes for further bank clock delays of -40 to 100 ps")
    parser.add_argument("--bank-delay", type=float, default=0.0, help="further delay in front of every bank's clock pin, ps at the slow corner")
    arguments = parser.parse_args()

    slow = read_references(arguments.slow)
    fast = read_references(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("windows: the two corners name different registers")

    # Count the classes for a range of further delays in front of every bank's
    # clock pin
    if arguments.scan:
        for bank_delay in range(-40, 101, 5):
            counts = collections.Counter(kind for name, kind, bounds in classify(slow, fast, arguments, bank_delay))
            print(f"windows: bank delay {bank_delay:+3d} ps: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))

    # Write the windows of both corners for the registers that a delay can
    # move into them, and for those already inside, which the ECO must keep
    # there when a leaf that they share is split
    counts = collections.Counter()
    with open(arguments.out, "w") as out:
        for name, kind, bounds in classify(slow, fast, arguments, arguments.bank_delay):
            counts[kind] += 1
            if bounds:
                action = "delay" if kind == "delayed" else "keep"
                out.write(f"{name} " + " ".join(f"{bound:.1f}" for bound in bounds) + f" {action}\n")
    for kind, count in sorted(counts.items()):
        print(f"windows: {count:5d} registers {kind}")


if __name__ == "__main__":
    main()

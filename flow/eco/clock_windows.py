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
            if len(fields) != 5 or fields[1] not in ("port", "bank", "late_budget", "early_budget"):
                sys.exit(f"windows: {path}:{number}: cannot read '{line.rstrip()}'")
            name, kind, owner, arrival, reference = fields
            registers[name].append((kind, owner, float(arrival), float(reference)))
    if not registers:
        sys.exit(f"windows: {path} holds no register")
    return registers


def read_bank_delays(path):
    """Read a delay in front of each bank's clock pin: bank, then ps at the
    slow and at the fast corner."""
    delays = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 3:
                    raise ValueError
                delays[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"windows: {path}:{number}: cannot read '{line.rstrip()}'")
    if not delays:
        sys.exit(f"windows: {path} holds no bank")
    return delays


def bank_needs(references, limit):
    """Least further delay of each bank's clock, in ps, that leaves no top
    register at its pins after the bank's window: 0 where none is."""
    needs = {}
    for entries in references.values():
        for kind, owner, arrival, reference in entries:
            if kind == "bank":
                needs[owner] = max(needs.get(owner, 0.0), arrival - (reference + limit))
    return needs


def window(entries, limit, bank_delay):
    """Window of one register at one corner, with each bank clocked later by
    the delay that bank_delay gives for its name: its arrival, the earliest
    and latest arrival of the clock windows, and the latest that its budgets
    leave, which moves with their bank."""
    low, high = float("-inf"), float("inf")
    budget = float("inf")
    for kind, owner, arrival, reference in entries:
        if kind == "port":
            low, high = max(low, reference - limit), min(high, reference)
        elif kind.endswith("_budget"):
            budget = min(budget, reference + bank_delay(owner))
        else:
            reference += bank_delay(owner)
            low, high = max(low, reference - limit), min(high, reference + limit)
    return entries[0][2], low, high, budget


budget_spent = [0]


def classify(slow, fast, arguments, bank_delay=0.0, bank_delays=None):
    """Sort each register by what a delay in front of it can do, with every
    bank clocked later by bank_delay at the slow corner and by the bank delay
    cell's share of it at the fast one, or by each bank's own delays at both
    corners where bank_delays gives them. A leaf buffer is taken to add the
    ratio's share of its slow delay at the fast corner, which only chooses the
    registers; the ECO times each buffer at both corners. Yields the register,
    its class and its windows at both corners."""
    if bank_delays is None:
        def slow_delay(owner):
            return bank_delay

        def fast_delay(owner):
            return bank_delay * arguments.bank_ratio
    else:
        def slow_delay(owner):
            if owner not in bank_delays:
                sys.exit(f"windows: no delay given for {owner}")
            return bank_delays[owner][0]

        def fast_delay(owner):
            if owner not in bank_delays:
                sys.exit(f"windows: no delay given for {owner}")
            return bank_delays[owner][1]
    for name in sorted(slow):
        arrival, low, high, budget = window(slow[name], arguments.limit, slow_delay)
        fast_arrival, fast_low, fast_high, fast_budget = window(fast[name], arguments.limit, fast_delay)
        if low == float("-inf") or fast_low == float("-inf"):
            yield name, "bounded by a budget alone", None
            continue

        # Keep a register within its budgets where its clock windows leave
        # room for that, and let the clock windows alone bound it otherwise:
        # the clock delay stage before routing pads the paths whose budget
        # the delay then spends
        least = max(low - arrival, (fast_low - fast_arrival) / arguments.ratio)
        most = min(high - arrival, (fast_high - fast_arrival) / arguments.ratio)
        within = min(min(high, budget) - arrival, (min(fast_high, fast_budget) - fast_arrival) / arguments.ratio)
        if least <= within and (least <= 0 <= within or arguments.least <= within):
            high, fast_high = min(high, budget), min(fast_high, fast_budget)
            most = within
        elif min(budget - arrival, fast_budget - fast_arrival) < min(high - arrival, fast_high - fast_arrival):
            budget_spent[0] += 1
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
    parser.add_argument("--bank-delays", help="file of further delays in front of each bank's clock pin: bank, ps at the slow and the fast corner")
    parser.add_argument("--needs", action="store_true", help="write each bank's least further delay at both corners that leaves no register late, instead of the windows")
    arguments = parser.parse_args()

    slow = read_references(arguments.slow)
    fast = read_references(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("windows: the two corners name different registers")

    # Write the least delay of each bank's clock at both corners
    if arguments.needs:
        slow_needs = bank_needs(slow, arguments.limit)
        fast_needs = bank_needs(fast, arguments.limit)
        if not slow_needs or set(slow_needs) != set(fast_needs):
            sys.exit("windows: the two corners name different banks, or none")
        with open(arguments.out, "w") as out:
            for bank in sorted(slow_needs):
                out.write(f"{bank} {slow_needs[bank]:.1f} {fast_needs[bank]:.1f}\n")
                print(f"windows: {bank} needs {slow_needs[bank]:.1f} ps (slow) and {fast_needs[bank]:.1f} ps (fast) more")
        return
    bank_delays = read_bank_delays(arguments.bank_delays) if arguments.bank_delays else None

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
        for name, kind, bounds in classify(slow, fast, arguments, arguments.bank_delay, bank_delays):
            counts[kind] += 1
            if bounds:
                action = "delay" if kind == "delayed" else "keep"
                out.write(f"{name} " + " ".join(f"{bound:.1f}" for bound in bounds) + f" {action}\n")
    for kind, count in sorted(counts.items()):
        print(f"windows: {count:5d} registers {kind}")
    print(f"windows: {budget_spent[0]:5d} registers whose clock windows leave no room within a budget")


if __name__ == "__main__":
    main()

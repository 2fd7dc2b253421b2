#!/usr/bin/env python3
"""Clock paths at the bank pins, stage by stage at both corners."""

import argparse
import collections
import statistics
import sys


def read_corner(path):
    pins = {}
    registers = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields and fields[0] == "pin" and len(fields) == 6:
                name, master, previous, edge, arrival = fields[1:]
                pins[name] = (master, previous, float(arrival))
            elif fields and fields[0] == "register" and len(fields) == 5:
                registers.append(tuple(fields[1:]))
            else:
                sys.exit(f"stages: {path}:{number}: cannot read '{line.rstrip()}'")
    if not registers:
        sys.exit(f"stages: {path} names no register")
    return pins, registers


def trace(pins, pin):
    """Pins from the clock port to a pin, each with its master and arrival."""
    path = []
    while True:
        if pin not in pins:
            sys.exit(f"stages: {pin} is not on a written clock path")
        master, previous, arrival = pins[pin]
        path.append((pin, master, arrival))
        if master == "port":
            return path[::-1]
        pin = previous


def stages(path):
    """Split a path into wires and cells: (kind, cell, master, delay). The
    hierarchical pin of a bank carries no arrival and joins the next wire."""
    steps = []
    previous = None
    for pin, master, arrival in path:
        if master.startswith("clb_bank"):
            continue
        if previous is not None:
            cell = pin.rsplit("/", 1)[0]
            kind = "cell" if cell == previous[0].rsplit("/", 1)[0] else "wire"
            steps.append((kind, cell, master, arrival - previous[2]))
        previous = (pin, master, arrival)
    return steps


def threshold(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "-"


def category(side, cell, master):
    if side == "trunk":
        return "trunk"
    if side == "bank":
        if "/" in cell:
            return "bank gate" if master.startswith("ICG") else "bank tree"
        return "bank branch delay" if "delay" in cell else "bank branch"
    if cell.startswith(("eco_clock", "tree_clock_delay")):
        return "top leaf delay"
    return "top gate" if master.startswith("ICG") else "top tree"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    slow_pins, slow_registers = read_corner(arguments.slow)
    fast_pins, fast_registers = read_corner(arguments.fast)
    if sorted(slow_registers) != sorted(fast_registers):
        sys.exit("stages: the two corners name different registers")

    # Sort the registers by bank and side
    top = collections.defaultdict(list)
    bank = collections.defaultdict(list)
    for side, owner, group, name in slow_registers:
        (top if side == "top" else bank)[owner].append((group, name))

    lines = []
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for owner in sorted(bank):
        clock_pin = f"{owner}/clk"
        branch = [pin for pin, master, arrival in trace(slow_pins, clock_pin)]

        # Mean arrival of the bank's registers and the common point of every
        # top register path with the bank's branch
        slow_mean = statistics.fmean(slow_pins[name][2] for group, name in bank[owner])
        fast_mean = statistics.fmean(fast_pins[name][2] for group, name in bank[owner])

        # Bank side: the branch, then every bank register's path from the pin on
        bank_steps = collections.defaultdict(lambda: [0.0, 0.0, ""])
        for group, name in bank[owner]:
            slow_path = trace(slow_pins, name)
            fast_path = trace(fast_pins, name)
            for slow_step, fast_step in zip(stages(slow_path), stages(fast_path)):
                kind, cell, master, delay = slow_step
                key = (kind, cell if not "/" in cell else "inside:" + ("gate" if master.startswith("ICG") else "tree"), master)
                bank_steps[key][0] += delay / len(bank[owner])
                bank_steps[key][1] += fast_step[3] / len(bank[owner])

        worst = None
        for group, name in top[owner]:
            slow_path = trace(slow_pins, name)
            fast_path = trace(fast_pins, name)
            slow_offset = slow_pins[name][2] - slow_mean
            fast_offset = fast_pins[name][2] - fast_mean
            if worst is None or abs(fast_offset) + abs(slow_offset) > worst[0]:
                worst = (abs(fast_offset) + abs(slow_offset), group, name, slow_offset, fast_offset, slow_path, fast_path)

        # Stage table of the register worst off at both corners together
        score, group, name, slow_offset, fast_offset, slow_path, fast_path = worst
        common = [pin for pin, master, arrival in slow_path if pin in branch]
        split = common[-1]
        trunk_slow = slow_pins[split][2]
        trunk_fast = fast_pins[split][2]
        ratio = trunk_fast / trunk_slow
        lines.append(f"{owner}: top register {name} at {group}*, offset from the bank mean {slow_offset:+.1f} ps slow, "
                     f"{fast_offset:+.1f} ps fast; paths split at {split} ({trunk_slow:.1f} / {trunk_fast:.1f} ps, ratio {ratio:.3f})")
        lines.append(f"  {'side':5} {'stage':6} {'cell':34} {'master':22} {'Vt':5} {'slow':>7} {'fast':>7} {'ratio':>6} {'excess':>7}")
        rows = []
        after = False
        for slow_step, fast_step in zip(stages(slow_path), stages(fast_path)):
            kind, cell, master, delay = slow_step
            if after:
                rows.append(("top", kind, cell, master, delay, fast_step[3]))
            if cell == split.rsplit("/", 1)[0] and kind == "cell":
                after = True
        for (kind, cell, master), (slow_delay, fast_delay, unused) in bank_steps.items():
            if cell in (s.rsplit("/", 1)[0] for s in common[:-1]) or cell == split.rsplit("/", 1)[0]:
                continue
            rows.append(("bank", kind, cell, master, slow_delay, fast_delay))
        # Measure each stage against the top side's own scaling, so that the
        # top's stages share nothing in sum and the bank's carry the swing
        top_slow = sum(row[4] for row in rows if row[0] == "top")
        top_fast = sum(row[5] for row in rows if row[0] == "top")
        ratio = top_fast / top_slow
        lines.append(f"  top side from the split {top_slow:.1f} ps slow, {top_fast:.1f} ps fast, ratio {ratio:.3f}")
        share = 0.0
        for side, kind, cell, master, slow_delay, fast_delay in rows:
            excess = fast_delay - ratio * slow_delay
            share += excess if side == "top" else -excess
            lines.append(f"  {side:5} {kind:6} {cell[:34]:34} {master[:22]:22} {threshold(master):5} {slow_delay:7.1f} {fast_delay:7.1f} "
                         f"{fast_delay / slow_delay if slow_delay > 0.5 else float('nan'):6.2f} {excess if side == 'top' else -excess:+7.1f}")
            name_of = category("top" if side == "top" else "bank", cell.replace("inside:", "u_bank/"), master)
            totals[(side, name_of, kind)][0] += slow_delay / len(bank)
            totals[(side, name_of, kind)][1] += fast_delay / len(bank)
            totals[(side, name_of, kind)][2] += (excess if side == "top" else -excess) / len(bank)
        lines.append(f"  swing {fast_offset - slow_offset:+.1f} ps; fast offset less the top ratio times the slow offset "
                     f"{fast_offset - ratio * slow_offset:+.1f} ps; sum of excesses {share:+.1f} ps")
        lines.append("")

    # Stages by kind, averaged over the four banks' worst registers, with the
    # share of each in the fast offset beyond the top side's own scaling
    lines.append("Stages by kind, mean of the four banks' worst registers (ps)")
    lines.append(f"  {'side':5} {'kind':20} {'stage':6} {'slow':>8} {'fast':>8} {'ratio':>6} {'share':>7}")
    for (side, name_of, kind), (slow_delay, fast_delay, share) in sorted(totals.items()):
        lines.append(f"  {side:5} {name_of:20} {kind:6} {slow_delay:8.1f} {fast_delay:8.1f} "
                     f"{fast_delay / slow_delay if slow_delay > 0.5 else float('nan'):6.2f} {share:+7.1f}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

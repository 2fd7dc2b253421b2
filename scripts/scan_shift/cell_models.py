#!/usr/bin/env python3
# Cell library for netlist simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b[^\n]*\n", re.MULTILINE | re.DOTALL)
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Collect the kit's cell models that netlists use into one file")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models, which take precedence")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # List the cells that the netlists use
    defined = set()
    used = set()
    for path in arguments.netlists:
        for module in netlist.read_netlist(path):
            defined.add(module.name)
            used.update(cell for cell, _ in module.instances.values())
    for path in arguments.models:
        defined.update(netlist.read_models(path))
    wanted = sorted(used - defined)

    # Read the kit's modules and primitives. The kit repeats its primitives
    # in every file, and dff.v redefines a flop for another simulator, so
    # the first definition of each name from the Liberate files is kept.
    modules = {}
    primitives = {}
    kit_files = sorted(name for name in os.listdir(arguments.kit) if name.endswith(".v") and name != "dff.v")
    if not kit_files:
        sys.exit(f"cells: no models in {arguments.kit}")
    for name in kit_files:
        text = open(os.path.join(arguments.kit, name)).read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            store = modules if kind == "module" else primitives
            store.setdefault(block_name, match.group(0))

    # Take each cell from the kit, and a Vt variant from its RVT model
    blocks = []
    missing = []
    renamed = 0
    for cell in wanted:
        if cell in modules:
            blocks.append(modules[cell])
            continue
        variant = THRESHOLD.match(cell)
        source = variant.group(1) + "R" if variant else None
        if source in modules:
            text = re.sub(rf"\bmodule\s+{source}\b", f"module {cell}", modules[source], count=1)
            blocks.append(text)
            renamed += 1
            continue
        missing.append(cell)
    if missing:
        sys.exit(f"cells: no model for {', '.join(missing)}")

    # Write the library with the primitives first
    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for name in sorted(primitives):
            out.write(primitives[name] + "\n")
        out.write("`celldefine\n")
        for block in blocks:
            out.write(block + "\n")
        out.write("`endcelldefine\n")
    print(f"cells: {len(wanted)} cells, {renamed} of them as Vt variants of the RVT models, in {arguments.out}")


if __name__ == "__main__":
    main()

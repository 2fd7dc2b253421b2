#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import display  # noqa: E402

STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops$")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PRIMITIVE = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*;", re.MULTILINE)


class TraceError(Exception):
    pass


def classify(model):
    """Sort a cell model into the kinds that the tracer follows."""
    ports = model.ports
    outputs = [port for port, (direction, _, _) in ports.items() if direction == "output"]
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", model.body, flags=re.DOTALL)
    if "GCLK" in outputs and "CLK" in ports and "ENA" in ports:
        return "clock_gate"
    storage = re.search(r"\baltos_dff\w*\s*\(", body)
    if storage and "SI" in ports and "SE" in ports:
        return "scan_flop"
    if storage:
        return "flop"
    if re.search(r"\baltos_latch\w*\s*\(", body):
        return "latch"
    gates = [(kind, [pin.strip() for pin in pins.split(",")]) for kind, pins in PRIMITIVE.findall(body)
             if kind not in ("input", "output", "wire", "reg", "inout")]
    if len(gates) == 1 and sorted(ports) == ["A", "Y"] and gates[0][1] == ["Y", "A"]:
        if gates[0][0] in ("buf", "not"):
            return "buffer" if gates[0][0] == "buf" else "inverter"
    return "logic"


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.kinds = {}
        self.drivers = {}
        self.segments = {}
        self.clock_roots = {}
        self.names = {}

    def kind(self, cell):
        if cell in self.modules:
            return "block"
        if cell not in self.kinds:
            if cell not in self.models:
                raise TraceError(f"no model for cell {cell}")
            self.kinds[cell] = classify(self.models[cell])
        return self.kinds[cell]

    def definition(self, cell):
        return self.modules.get(cell) or self.models.get(cell)

    def pin_bits(self, module, instance):
        """Pair each pin bit of an instance with the net bit that it connects."""
        cell, pins = module.instances[instance]
        definition = self.definition(cell)
        if definition is None:
            raise TraceError(f"no model for cell {cell} ({display(instance)})")
        pairs = []
        for pin, bits in pins.items():
            if pin not in definition.ports:
                raise TraceError(f"{display(instance)} connects pin {pin}, which {cell} lacks")
            if not bits:
                continue
            pin_bits = definition.port_bits(pin)
            if len(pin_bits) != len(bits):
                raise TraceError(f"{display(instance)}.{pin} has {len(bits)} bits for {len(pin_bits)}")
            pairs += [(pin_bit, definition.ports[pin][0], bit) for pin_bit, bit in zip(pin_bits, bits)]
        return pairs

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(bit, source):
            if bit in drivers:
                drivers[bit] = ("conflict", None)
            else:
                drivers[bit] = source

        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances:
            for pin_bit, direction, bit in self.pin_bits(module, instance):
                if direction == "output" and not bit.startswith(("1'b", "'b")):
                    add(bit, ("cell", instance, pin_bit))
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, module, instance, pin_bit):
        for candidate, _, bit in self.pin_bits(module, instance):
            if candidate == pin_bit:
                return bit
        return None

    def segment(self, module_name, out_bit):
        """Follow a scan output back to the input port that feeds it."""
        key = (module_name, out_bit)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        elements = []
        own = 0
        inverters = 0
        buffers = 0
        blocks = []
        seen = set()
        bit = out_bit
        where = f"{module_name}.{out_bit}"
        while True:
            if bit in seen:
                raise TraceError(f"{where}: the chain loops back on net {display(bit)}")
            seen.add(bit)
            if bit.startswith("1'b"):
                raise TraceError(f"{where}: the scan path into {self.describe(elements, where)} is tied to {bit}")
            source = drivers.get(bit)
            if source is None:
                raise TraceError(f"{where}: net {display(bit)} on the scan path into {self.describe(elements, where)} "
                                 "has no driver")
            if source[0] == "conflict":
                raise TraceError(f"{where}: net {display(bit)} has more than one driver")
            if source[0] == "port":
                start = source[1]
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin_bit = source
            cell = module.instances[instance][0]
            kind = self.kind(cell)
            if kind == "block":
                inner = self.segment(cell, pin_bit)
                if inner["start"] != pin_bit.replace("scan_out", "scan_in") or not pin_bit.startswith("scan_out"):
                    raise TraceError(f"{where}: the chain leaves {display(instance)} through {pin_bit} "
                                     f"but enters it through {inner['start']}")
                for name, element_cell, element_kind in reversed(inner["elements"]):
                    elements.append((f"{display(instance)}/{name}", element_cell, element_kind))
                inverters += inner["inverters"]
                buffers += inner["buffers"]
                blocks.append((display(instance), pin_bit, inner["start"]))
                bit = self.connection(module, instance, inner["start"])
                if bit is None:
                    raise TraceError(f"{where}: {display(instance)}.{inner['start']} is unconnected")
                continue
            if kind in ("buffer", "inverter"):
                if kind == "inverter":
                    inverters += 1
                else:
                    buffers += 1
                bit = self.connection(module, instance, "A")
            elif kind in ("scan_flop", "flop"):
                elements.append((display(instance), cell, kind))
                own += 1
                if pin_bit == "QN":
                    inverters += 1
                elif pin_bit != "Q":
                    raise TraceError(f"{where}: the chain leaves {display(instance)} through pin {pin_bit}")
                bit = self.connection(module, instance, "SI" if kind == "scan_flop" else "D")
            else:
                raise TraceError(f"{where}: the chain passes through {cell} {display(instance)} "
                                 f"(pin {pin_bit}), which is neither a buffer, an inverter nor a flop")
            if bit is None:
                raise TraceError(f"{where}: an input of {display(instance)} is unconnected")
        elements.reverse()
        blocks.reverse()
        result = {"start": start, "elements": elements, "own": own, "inverters": inverters,
                  "buffers": buffers, "blocks": blocks}
        self.segments[key] = result
        return result

    def describe(self, elements, where):
        if not elements:
            return where
        return f"flop {elements[-1][0]}"

    def storage(self, module_name, prefix=""):
        """List every flop and latch under a module, with hierarchical names."""
        module = self.modules[module_name]
        found = []
        for instance, (cell, _) in module.instances.items():
            kind = self.kind(cell)
            if kind == "block":
                found += self.storage(cell, f"{prefix}{display(instance)}/")
            elif kind in ("scan_flop", "flop", "latch"):
                found.append((f"{prefix}{display(instance)}", cell, kind))
        return found

    def clock_root(self, module_name, bit):
        """Follow a clock net back through buffers and clock gates inside one module."""
        key = (module_name, bit)
        if key in self.clock_roots:
            return self.clock_roots[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        seen = set()
        root = None
        while root is None:
            if bit in seen or bit.startswith("1'b"):
                root = ("net", bit)
                break
            seen.add(bit)
            source = drivers.get(bit)
            if source is None or source[0] == "conflict":
                root = ("net", bit)
            elif source[0] == "port":
                root = ("port", source[1])
            elif source[0] == "assign":
                bit = source[1]
            else:
                _, instance, pin_bit = source
                cell = module.instances[instance][0]
                kind = self.kind(cell)
                if kind in ("buffer", "inverter"):
                    bit = self.connection(module, instance, "A")
                elif kind == "clock_gate":
                    bit = self.connection(module, instance, "CLK")
                else:
                    root = ("cell", f"{display(instance)}.{pin_bit}")
                if bit is None:
                    root = ("cell", f"{display(instance)}.{pin_bit}")
        self.clock_roots[key] = root
        return root

    def raw_name(self, module, name):
        if module.name not in self.names:
            self.names[module.name] = {display(raw): raw for raw in module.instances}
        return self.names[module.name][name]

    def flop_clock(self, top, path):
        """Name the clock port or other source that reaches a flop's clock pin."""
        names = path.split("/")
        chain = []
        module = self.modules[top]
        for name in names[:-1]:
            raw = self.raw_name(module, name)
            chain.append((module, raw))
            module = self.modules[module.instances[raw][0]]
        raw = self.raw_name(module, names[-1])
        bit = self.connection(module, raw, "CLK")
        if bit is None:
            return "unconnected"
        root = self.clock_root(module.name, bit)
        while root[0] == "port" and chain:
            parent, instance = chain.pop()
            bit = self.connection(parent, instance, root[1])
            if bit is None:
                return f"{display(instance)}.{root[1]} unconnected"
            root = self.clock_root(parent.name, bit)
        prefix = "/".join(display(instance) for _, instance in chain)
        if root[0] == "port" and not chain:
            return root[1]
        return f"{prefix + '/' if prefix else ''}{display(root[1])}"


def stitched_lengths(path):
    lengths = {}
    for line in open(path):
        match = STITCH_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = (int(match.group(3)), match.group(2))
    if not lengths:
        raise TraceError(f"{path} has no line of the form 'scan: chain N on CLOCK, M flops'")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_out back to scan_in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="layout log whose chain lengths a module's own part of each chain must reach")
    parser.add_argument("--json", required=True, help="chain summary for the testbench")
    parser.add_argument("--report", required=True, help="every chain, flop by flop")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    started = time.time()
    failures = []

    # Read the netlists and the cell models
    modules = {}
    models = {}
    try:
        for path in arguments.netlists:
            print(f"trace: reading {path}", flush=True)
            for module in netlist.read_netlist(path):
                if module.name in modules:
                    raise TraceError(f"module {module.name} is defined twice")
                modules[module.name] = module
        for path in arguments.models:
            models.update(netlist.read_models(path))
    except (netlist.NetlistError, TraceError, OSError) as error:
        print(f"scan: FAIL, {error}")
        sys.exit(1)
    if arguments.top not in modules:
        print(f"scan: FAIL, no module {arguments.top} in the netlists")
        sys.exit(1)
    design = Design(modules, models)
    top = modules[arguments.top]

    # Read the chain lengths that the layout stitched
    expected = {}
    for entry in arguments.stitch_log:
        module_name, _, path = entry.partition("=")
        try:
            expected[module_name] = stitched_lengths(path)
        except (OSError, TraceError) as error:
            failures.append(str(error))

    # Number the chains by the scan ports
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"scan: FAIL, {arguments.top} has no scan_in or scan_out port")
        sys.exit(1)
    outputs = top.port_bits("scan_out")
    indices = sorted(int(PORT_BIT.match(bit).group(2)) if PORT_BIT.match(bit) else 0 for bit in outputs)

    # Trace each chain and check its ends
    chains = []
    owner = {}
    for index in indices:
        out_bit = f"scan_out[{index}]" if top.ports["scan_out"][1] is not None else "scan_out"
        in_bit = out_bit.replace("scan_out", "scan_in")
        try:
            segment = design.segment(top.name, out_bit)
        except TraceError as error:
            failures.append(f"chain {index} cannot be traced: {error}")
            continue
        elements = segment["elements"]
        shared = [name for name, _, _ in elements if name in owner]
        if shared:
            failures.append(f"{len(shared)} flops are on chains {owner[shared[0]]} and {index}, "
                            f"first {shared[0]}")
        for name, _, _ in elements:
            owner.setdefault(name, index)
        if segment["start"] != in_bit:
            failures.append(f"chain {index} starts at {segment['start']}, not at {in_bit}")
            continue
        if not elements:
            failures.append(f"chain {index} holds no flop")
            continue
        for module_name, module_segment, label in checks_of(design, top.name, out_bit):
            lengths = expected.get(module_name)
            if lengths is None:
                continue
            chain_number = int(PORT_BIT.match(label).group(2)) if PORT_BIT.match(label) else 0
            own = module_segment["own"]
            if chain_number in lengths:
                stitched = lengths[chain_number][0]
                if own < stitched:
                    failures.append(f"chain {index}: {own} flops of {module_name} chain {chain_number}, "
                                    f"fewer than the {stitched} that the layout stitched")
                elif own > stitched:
                    failures.append(f"chain {index}: {own} flops of {module_name} chain {chain_number}, "
                                    f"more than the {stitched} that the layout stitched")
        clocks = sorted({design.flop_clock(top.name, name) for name, _, _ in elements})
        chain = {
            "index": index,
            "length": len(elements),
            "inverted": segment["inverters"] % 2,
            "inverters": segment["inverters"],
            "buffers": segment["buffers"],
            "plain_flops": [name for name, _, kind in elements if kind == "flop"],
            "clocks": clocks,
            "blocks": [f"{instance} {pin} from {start}" for instance, pin, start in segment["blocks"]],
            "first": elements[0][0],
            "last": elements[-1][0],
            "flops": [name for name, _, _ in elements],
        }
        chains.append(chain)
        passing = f", through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"trace: chain {index}: {chain['length']} flops, {chain['inverters']} inversions "
              f"({'inverted' if chain['inverted'] else 'true'}), clock {'+'.join(clocks)}{passing}", flush=True)
        if len(clocks) > 1:
            print(f"trace: note: chain {index} holds flops of {len(clocks)} clocks ({', '.join(clocks)})")

    # Every flop must be on a chain
    try:
        storage = design.storage(top.name)
    except TraceError as error:
        print(f"scan: FAIL, {error}")
        sys.exit(1)
    latches = [name for name, _, kind in storage if kind == "latch"]
    unchained = [name for name, _, kind in storage if name not in owner]
    if latches:
        failures.append(f"{len(latches)} latches are not scannable, first {latches[0]}")
    if unchained:
        listed = ", ".join(unchained[:10])
        failures.append(f"{len(unchained)} of {len(storage)} flops are on no traced chain: {listed}"
                        f"{' and more' if len(unchained) > 10 else ''}")

    # Write the report and the summary
    with open(arguments.report, "w") as report:
        report.write(f"Scan chains of {arguments.top}\n\n")
        for chain in chains:
            report.write(f"chain {chain['index']}: {chain['length']} flops, {chain['inverters']} inversions, "
                         f"clock {'+'.join(chain['clocks'])}\n")
            for position, name in enumerate(chain["flops"]):
                report.write(f"  {position:5d} {name}\n")
        if unchained:
            report.write(f"\nflops on no chain: {len(unchained)}\n")
            for name in unchained:
                report.write(f"  {name}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    ports = [{"name": name, "direction": direction, "msb": msb, "lsb": lsb}
             for name in top.port_order for direction, msb, lsb in [top.ports[name]]]
    clock_ports = sorted({clock for chain in chains for clock in chain["clocks"] if clock in top.ports})
    summary = {"top": top.name, "ports": ports, "clocks": clock_ports, "flops": len(storage),
               "chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]}
    with open(arguments.json, "w") as out:
        json.dump(summary, out, indent=1)

    lengths = [chain["length"] for chain in chains]
    print(f"trace: {len(chains)} of {len(indices)} chains complete, {sum(lengths)} flops on them "
          f"of {len(storage)} in the netlist, "
          f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
          f"{time.time() - started:.0f} s", flush=True)
    if failures:
        for failure in failures[:20]:
            print(f"trace: {failure}")
        print(f"scan: FAIL, {failures[0]}")
        sys.exit(1)


def checks_of(design, module_name, out_bit):
    """List the part of a chain inside each module it passes, for the length check."""
    segment = design.segment(module_name, out_bit)
    found = [(module_name, segment, out_bit)]
    module = design.modules[module_name]
    for instance_name, pin_bit, _ in segment["blocks"]:
        raw = design.raw_name(module, instance_name)
        found += checks_of(design, module.instances[raw][0], pin_bit)
    return found


if __name__ == "__main__":
    main()

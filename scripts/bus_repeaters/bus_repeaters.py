#!/usr/bin/env python3
"""Repeaters of the top's buses, read from the final netlist and DEF.

A repeater is a buffer, inverter or delay cell that sits on a bus bit's wire
between the bus's end (a port or a bank pin) and the first cell that is not a
repeater. From a driving end the bits are followed forward through every
repeater that they reach; towards a receiving end they are followed backward
from its pin to the first cell that is not a repeater. Clock nets are not
buses. For each bus the script prints the bits, the repeaters, the most on
one bit, and their mean spacing along the chain (Manhattan distance between
the centres of consecutive cells, from the end to the last repeater).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

REPEATER = re.compile(r"^(BUF|INV|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BANK_OUTPUTS = re.compile(r"^(ret_|cmd_credit|scan_out)")
SRAM_OUTPUTS = re.compile(r"^rd_out")

# Bus: name, then ends as (kind, pattern, direction). A port or bank pin that
# the bus drives into the top is followed forward; one that takes the bus out
# of the top is followed backward.
BUSES = [
    ("L2 request", [("port", r"^l2_req_", "forward")]),
    ("L2 response", [("port", r"^l2_rsp_", "backward")]),
    ("scheduler miss", [("port", r"^sch_miss_", "backward")]),
    ("scheduler fill", [("port", r"^sch_fill_", "forward")]),
    ("scheduler eviction", [("port", r"^sch_evict_", "backward")]),
    ("bank command, four banks", [("bank", r"^(cmd_(?!credit)|rst_n$)", "backward")]),
    ("bank return, four banks", [("bank", r"^(ret_|cmd_credit$)", "forward")]),
    ("passing bus, into station one", [("port", r"^pass_in", "forward")]),
    ("passing bus, between stations", [("register", r"^u_pass_south\.bus_q", "forward")]),
    ("passing bus, out of station two", [("port", r"^pass_out", "backward")]),
    ("AXI4-Lite", [("port", r"^s_axil_", "forward"), ("port", r"^s_axil_", "backward")]),
    ("scan chains 8 to 39, ports", [("scan", r"^scan_in\[([89]|[1-3]\d)\]$", "forward"),
                                    ("scan", r"^scan_out\[([89]|[1-3]\d)\]$", "backward")]),
]


class BusError(Exception):
    pass


def read_placement(path):
    """Cell centres and port locations in um from the DEF's COMPONENTS and PINS."""
    cells = {}
    ports = {}
    section = None
    units = None
    pending_pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    cells[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                if stripped.startswith("- "):
                    pending_pin = stripped.split()[1].replace("\\", "")
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and pending_pin and pending_pin not in ports:
                    ports[pending_pin] = (int(match.group(1)), int(match.group(2)))
    if units is None:
        raise BusError(f"{path}: no UNITS DISTANCE MICRONS")
    if not cells or not ports:
        raise BusError(f"{path}: no placed components or pins")
    scale = 1.0 / units
    return ({name: (x * scale, y * scale) for name, (x, y) in cells.items()},
            {name: (x * scale, y * scale) for name, (x, y) in ports.items()})


def is_output(cell, pin):
    if cell.startswith("clb_bank"):
        return bool(BANK_OUTPUTS.match(pin))
    if cell.startswith("fakeram"):
        return bool(SRAM_OUTPUTS.match(pin))
    return pin in OUTPUT_PINS


class Design:
    def __init__(self, netlist_path, def_path):
        modules = netlist.read_netlist(netlist_path)
        tops = [module for module in modules if module.name == "clb_top"]
        if not tops:
            raise BusError(f"{netlist_path}: no module clb_top")
        self.top = tops[0]
        self.cells, self.port_places = read_placement(def_path)
        self.driver = {}
        self.loads = {}
        self.cell_of = {}
        self.pins_of = {}
        for raw_name, (cell, pins) in self.top.instances.items():
            name = netlist.display(raw_name)
            self.cell_of[name] = cell
            self.pins_of[name] = {}
            for pin, bits in pins.items():
                # A vector pin lists its bits from the most significant down
                if len(bits) == 1:
                    pin_bits = [(pin, bits[0])]
                else:
                    pin_bits = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for pin_bit, net in pin_bits:
                    self.pins_of[name][pin_bit] = net
                    if is_output(cell, pin_bit):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_bits = {}
        for port, (direction, msb, lsb) in self.top.ports.items():
            for bit in self.top.port_bits(port):
                self.port_bits[bit] = direction
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads.setdefault(bit, []).append((None, bit))

    def place(self, name, pin):
        if name is None:
            if pin not in self.port_places:
                raise BusError(f"port {pin} has no place in the DEF")
            return self.port_places[pin]
        if name not in self.cells:
            raise BusError(f"cell {name} has no place in the DEF")
        return self.cells[name]

    def is_repeater(self, name):
        return name is not None and bool(REPEATER.match(self.cell_of[name]))

    def chains_forward(self, net):
        """Every chain of repeaters from the start, as lists of cell names."""
        chains = []

        def walk(current, chain):
            extended = False
            for name, pin in self.loads.get(current, []):
                if self.is_repeater(name):
                    extended = True
                    walk(self.pins_of[name]["Y"], chain + [name])
            if not extended:
                chains.append(chain)
        walk(net, [])
        return chains

    def chain_backward(self, net):
        chain = []
        seen = set()
        while net in self.driver:
            name, pin = self.driver[net]
            if not self.is_repeater(name) or name in seen:
                break
            seen.add(name)
            chain.append(name)
            net = self.pins_of[name].get("A")
            if net is None:
                raise BusError(f"repeater {name} has no input A")
        return chain


def ends(design, kind, pattern, direction):
    """Nets and places of one end of a bus."""
    expression = re.compile(pattern)
    found = []
    if kind in ("port", "scan"):
        for bit, port_direction in design.port_bits.items():
            if not expression.match(bit):
                continue
            if direction == "forward" and port_direction != "input":
                continue
            if direction == "backward" and port_direction != "output":
                continue
            found.append((bit, design.place(None, bit)))
    elif kind == "bank":
        for name, cell in design.cell_of.items():
            if not cell.startswith("clb_bank"):
                continue
            for pin, net in design.pins_of[name].items():
                if not expression.match(pin):
                    continue
                if (direction == "forward") != is_output(cell, pin):
                    continue
                found.append((net, design.place(name, pin)))
    elif kind == "register":
        for name, cell in design.cell_of.items():
            if not expression.match(name) or not cell.startswith(("SDF", "DFF")):
                continue
            for pin in ("QN", "Q"):
                if pin in design.pins_of[name]:
                    found.append((design.pins_of[name][pin], design.place(name, pin)))
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def measure(design, bus_ends):
    bits = 0
    repeaters = set()
    most = 0
    gaps = []
    for kind, pattern, direction in bus_ends:
        points = ends(design, kind, pattern, direction)
        if not points:
            raise BusError(f"no {kind} end matches {pattern} ({direction})")
        for net, place in points:
            bits += 1
            if direction == "forward":
                chains = design.chains_forward(net)
            else:
                chains = [design.chain_backward(net)]
            for chain in chains:
                most = max(most, len(chain))
                previous = place
                for name in chain:
                    repeaters.add(name)
                    here = design.place(name, None)
                    gaps.append(distance(previous, here))
                    previous = here
    spacing = sum(gaps) / len(gaps) if gaps else 0.0
    return bits, len(repeaters), most, spacing


def main():
    parser = argparse.ArgumentParser(description="Repeaters of the top's buses in the final layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist, arguments.def_path)
        print(f"{'bus':32} {'ends':>6} {'repeaters':>10} {'most':>5} {'spacing um':>11}")
        for name, bus_ends in BUSES:
            bits, count, most, spacing = measure(design, bus_ends)
            print(f"{name:32} {bits:6d} {count:10d} {most:5d} {spacing:11.1f}")
    except (BusError, netlist.NetlistError, OSError) as error:
        print(f"repeaters: FAIL {error}")
        return 1
    print("repeaters: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

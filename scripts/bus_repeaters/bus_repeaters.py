#!/usr/bin/env python3
"""Repeaters of the top's buses."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB\d)\w*_ASAP7_75t_(R|L|SL)$")

# Bus: name, then ends as (kind, pattern, direction). A port, bank pin or
# register output that drives the bus into the top is followed forward; a port
# or bank pin that takes the bus out of the top is followed backward.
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

# Scan pins of the registers: the far end of a scan chain, and of no other bus
SCAN_PINS = {"SI", "SE"}

FAR_KINDS = ("register", "bank", "sram", "port", "constant", "unconnected")


class BusError(Exception):
    pass


def plain(name):
    """A net or instance name without the escapes of the DEF and the netlist."""
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.directions = {}
        self.clocks = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


def read_lef(path, masters):
    """Size, class, and the direction and use of every signal pin of each MACRO."""
    master = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise BusError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                if master.size is None:
                    raise BusError(f"{path}:{line_number}: MACRO {master.name} without SIZE")
                master = None
            elif pin is None and words[0] == "CLASS":
                master.block = words[1] == "BLOCK"
            elif pin is None and words[0] == "SIZE":
                try:
                    master.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise BusError(f"{path}:{line_number}: unparsed SIZE")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                master.directions[pin] = words[1]
            elif pin is not None and words[0] == "USE":
                if words[1] in ("POWER", "GROUND"):
                    master.directions.pop(pin, None)
                elif words[1] == "CLOCK":
                    master.clocks.add(pin)
    if master is not None:
        raise BusError(f"{path}: MACRO {master.name} has no END")
    return masters


def route_length(words, units, line_number, path):
    """Length in um of one routing statement of a net: the layer, then points, vias and patches."""
    points = []
    length = 0.0
    position = 1
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            coords = words[position + 1:end]
            if len(coords) not in (2, 3):
                raise BusError(f"{path}:{line_number}: unparsed point {' '.join(coords)}")
            previous = points[-1] if points else None
            try:
                x = previous[0] if coords[0] == "*" else int(coords[0])
                y = previous[1] if coords[1] == "*" else int(coords[1])
            except (TypeError, ValueError):
                raise BusError(f"{path}:{line_number}: unparsed point {' '.join(coords)}")
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            points.append((x, y))
            position = end + 1
        elif word == "RECT":
            end = words.index(")", position)
            position = end + 1
        elif word in ("MASK", "STYLE"):
            position += 2
        elif word in ("TAPER", "VIRTUAL"):
            position += 1
        elif re.match(r"^[A-Za-z_][\w\[\]]*$", word):
            position += 1
        else:
            raise BusError(f"{path}:{line_number}: unparsed word '{word}' in a route")
    return length / units


def read_def(path):
    """Components with their master, origin and orientation, port places, and for every net its
    pins and routed length, from the DEF. Counts must match the section headers."""
    components = {}
    ports = {}
    nets = {}
    units = None
    section = None
    declared = {}
    pending_pin = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise BusError(f"cannot read {path}: {error.strerror}")

    def finish_statement(line_number):
        # A net's statement: its pins in ( ) pairs, then + ROUTED and NEW routes up to ;
        text = " ".join(statement)
        head, _, routes = text.partition(" + ROUTED ")
        name = plain(head.split()[1])
        pins = set()
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins.add((None if instance == "PIN" else plain(instance), plain(pin)))
        length = 0.0
        if routes:
            routes = routes.split(" + ")[0].rstrip(" ;")
            for part in routes.split(" NEW "):
                length += route_length(part.split(), units, line_number, path)
        nets[name] = (pins, length, bool(routes))

    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                if section == "NETS" and statement:
                    raise BusError(f"{path}:{line_number}: net {statement[1].split()[0]} without its ';'")
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise BusError(f"{path}:{line_number}: component {words[1]} without placement on its line")
                components[plain(words[1])] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    pending_pin = plain(words[1])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pending_pin is not None and pending_pin not in ports:
                    ports[pending_pin] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    if statement:
                        raise BusError(f"{path}:{line_number}: net {statement[1].split()[0]} without its ';'")
                    statement = ["-"]
                    words = words[1:]
                    statement.append(" ".join(words))
                elif statement:
                    statement.append(line.strip())
                else:
                    raise BusError(f"{path}:{line_number}: unparsed line in NETS")
                if statement and line.rstrip().endswith(";"):
                    finish_statement(line_number)
                    statement = []
    if units is None:
        raise BusError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components or not ports:
        raise BusError(f"{path}: no placed components or pins")
    if not nets:
        raise BusError(f"{path}: no NETS")
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section in declared and declared[section] != len(found):
            raise BusError(f"{path}: {section} declares {declared[section]}, read {len(found)}")
    return units, components, ports, nets


class Design:
    def __init__(self, netlist_path, def_path, lef_paths):
        self.masters = {}
        for path in lef_paths:
            read_lef(path, self.masters)
        try:
            modules = netlist.read_netlist(netlist_path)
        except OSError as error:
            raise BusError(f"cannot read {netlist_path}: {error.strerror}")
        tops = [module for module in modules if module.name == "clb_top"]
        if not tops:
            raise BusError(f"{netlist_path}: no module clb_top")
        self.top = tops[0]
        if self.top.assigns:
            raise BusError(f"{netlist_path}: {len(self.top.assigns)} assign statements in clb_top, which the count does not follow")
        self.units, self.components, self.port_places, self.nets = read_def(def_path)
        self.driver = {}
        self.loads = {}
        self.cell_of = {}
        self.pins_of = {}
        for raw_name, (cell, pins) in self.top.instances.items():
            name = netlist.display(raw_name)
            if cell not in self.masters:
                raise BusError(f"no LEF for {cell} of {name}")
            master = self.masters[cell]
            self.cell_of[name] = cell
            self.pins_of[name] = {}
            for pin, bits in pins.items():
                # A vector pin lists its bits from the most significant down
                if len(bits) == 1 and pin in master.directions:
                    pin_bits = [(pin, bits[0])]
                else:
                    pin_bits = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for pin_bit, net in pin_bits:
                    if pin_bit not in master.directions:
                        raise BusError(f"pin {pin_bit} of {name} is not a signal pin of {cell} in its LEF")
                    net = plain(net)
                    self.pins_of[name][pin_bit] = net
                    if master.directions[pin_bit] == "OUTPUT":
                        if net in self.driver:
                            raise BusError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_bits = {}
        for port, (direction, msb, lsb) in self.top.ports.items():
            for bit in self.top.port_bits(port):
                bit = plain(bit)
                self.port_bits[bit] = direction
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads.setdefault(bit, []).append((None, bit))
        self.checked = set()

    def kind(self, name):
        """What a cell is to a bus: repeater, logic, or the far end's kind."""
        if name is None:
            return "port"
        master = self.masters[self.cell_of[name]]
        if master.block:
            return "bank" if master.name == "clb_bank" else "sram"
        if master.clocks:
            return "register"
        if not master.inputs():
            return "constant"
        if REPEATER.match(master.name) and len(master.inputs()) == 1 and len(master.outputs()) == 1:
            return "repeater"
        return "logic"

    def net(self, net):
        """Check that the netlist and the DEF join the same pins on a net, and give its routed length."""
        if net not in self.nets:
            raise BusError(f"net {net} is not in the DEF")
        pins, length, routed = self.nets[net]
        if net not in self.checked:
            joined = set(self.loads.get(net, []))
            if net in self.driver:
                joined.add(self.driver[net])
            if joined != pins:
                missing = sorted(map(str, joined - pins))[:3]
                extra = sorted(map(str, pins - joined))[:3]
                raise BusError(f"net {net} joins other pins in the netlist and the DEF "
                               f"(netlist only {missing}, DEF only {extra})")
            if not routed and len(pins) > 1:
                raise BusError(f"net {net} has no route in the DEF")
            self.checked.add(net)
        return length

    def placed(self, name):
        """Check that a cell or port of the netlist is placed in the DEF as the same master."""
        if name is None:
            return
        if name not in self.components:
            raise BusError(f"cell {name} has no place in the DEF")
        cell = self.components[name][0]
        if cell != self.cell_of[name]:
            raise BusError(f"cell {name} is {self.cell_of[name]} in the netlist and {cell} in the DEF")

    def follow(self, net, direction, scan, tally):
        """Follow one bit from the net at its end to its far ends. Returns the most repeaters
        on the bit from its end to a far end."""
        # Each step: (net, repeaters on this segment so far, repeaters on the bit so far)
        far = 0
        most = 0
        # An end whose net joins nothing else (a port bit that the design does not use)
        if (direction == "forward" and not self.loads.get(net)) or (direction == "backward" and net not in self.driver):
            self.net(net)
            tally["far"]["unconnected"].add((None, net))
            return 1, 0
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, on_segment, on_bit = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            tally["length"][net] = self.net(net)
            if direction == "forward":
                steps = [(name, pin) for name, pin in self.loads.get(net, [])
                         if scan or pin not in SCAN_PINS or self.kind(name) != "register"]
            elif net in self.driver:
                steps = [self.driver[net]]
            else:
                raise BusError(f"net {net} has no driver")
            tally["most on a segment"] = max(tally["most on a segment"], on_segment)
            for name, pin in steps:
                self.placed(name)
                kind = self.kind(name)
                if kind == "repeater":
                    tally["repeaters"].add(name)
                    through = self.masters[self.cell_of[name]].outputs() if direction == "forward" else \
                        self.masters[self.cell_of[name]].inputs()
                    nets = [self.pins_of[name][pin] for pin in through if pin in self.pins_of[name]]
                    if not nets:
                        raise BusError(f"repeater {name} on net {net} has no {'output' if direction == 'forward' else 'input'} net")
                    for other in nets:
                        self.net(other)
                        if direction == "forward" and not self.loads.get(other):
                            raise BusError(f"repeater {name} drives net {other}, which has no load")
                        pending.append((other, on_segment + 1, on_bit + 1))
                elif kind == "logic":
                    tally["logic"].add(name)
                    through = self.masters[self.cell_of[name]].outputs() if direction == "forward" else \
                        self.masters[self.cell_of[name]].inputs()
                    for pin_name in through:
                        other = self.pins_of[name].get(pin_name)
                        if other is None or other.startswith("1'b"):
                            continue
                        pending.append((other, 0, on_bit))
                else:
                    far += 1
                    tally["far"][kind].add((name, pin))
                    most = max(most, on_bit)
        return far, most


def ends(design, kind, pattern, direction):
    """Nets of one end of a bus."""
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
            if bit not in design.port_places:
                raise BusError(f"port {bit} has no place in the DEF")
            found.append((bit, bit))
    elif kind == "bank":
        for name, cell in design.cell_of.items():
            if cell != "clb_bank":
                continue
            master = design.masters[cell]
            for pin, net in design.pins_of[name].items():
                if not expression.match(pin):
                    continue
                if (direction == "forward") != (master.directions[pin] == "OUTPUT"):
                    continue
                design.placed(name)
                found.append((f"{name}/{pin}", net))
    elif kind == "register":
        for name in design.cell_of:
            if not expression.match(name) or design.kind(name) != "register":
                continue
            for pin in design.masters[design.cell_of[name]].outputs():
                if pin in design.pins_of[name]:
                    design.placed(name)
                    found.append((f"{name}/{pin}", design.pins_of[name][pin]))
    return found


def measure(design, bus_ends):
    tally = {"repeaters": set(), "logic": set(), "most on a segment": 0,
             "far": {kind: set() for kind in FAR_KINDS}, "length": {}}
    bits = 0
    most = 0
    for kind, pattern, direction in bus_ends:
        points = ends(design, kind, pattern, direction)
        if not points:
            raise BusError(f"no {kind} end matches {pattern} ({direction})")
        for label, net in points:
            bits += 1
            far, bit_most = design.follow(net, direction, kind == "scan", tally)
            if far == 0:
                raise BusError(f"bit {label} reaches no register, bank pin, SRAM pin, port or tie cell ({direction})")
            most = max(most, bit_most)
    return bits, tally, most


def main():
    parser = argparse.ArgumentParser(description="Repeaters of the top's buses in the final layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and blocks")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist, arguments.def_path, arguments.lef)
        print(f"{'bus':32} {'bits':>5} {'repeaters':>9} {'logic':>6} {'most on':>10} {'wire':>8}  far ends")
        print(f"{'':32} {'':>5} {'':>9} {'cells':>6} {'seg, bit':>10} {'um':>8}")
        for name, bus_ends in BUSES:
            bits, tally, most = measure(design, bus_ends)
            far = ", ".join(f"{len(found)} {kind}" for kind, found in tally["far"].items() if found)
            length = sum(tally["length"].values())
            print(f"{name:32} {bits:5d} {len(tally['repeaters']):9d} {len(tally['logic']):6d} "
                  f"{tally['most on a segment']:5d},{most:4d} {length:8.0f}  {far}")
    except (BusError, netlist.NetlistError) as error:
        print(f"repeaters: FAIL {error}")
        return 1
    print("repeaters: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# IR drop split by layer

import argparse
import bisect
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

# Sign-off resistances of this kit: ohm a square on the metals, ohm a cut on the vias
OHMS_PER_SQUARE = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
                   "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
OHMS_PER_CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
                "V6": 8.2, "V7": 8.2, "V8": 6.3}
METALS = ["M%d" % level for level in range(1, 10)]
LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Shapes within this distance (um) of a node count as under it, for node points that the
# analysis moved when it merged close nodes
SNAP = 0.002

# Via pieces whose ends the analysis moved off the cut array by up to this much (um) still
# belong to it. On layout R11 the middle of one M8 to M9 piece in the south strip lay
# 0.114 um outside its 14 x 14 cut array.
VIA_REACH = 0.2

# A split whose summed drop is this far from the node's drop in the voltage file is refused
CLOSURE_LIMIT = 0.10


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise InputError("%s:%d: '%s' is not a number" % (path, line_number, text))
    if not math.isfinite(value):
        raise InputError("%s:%d: '%s' is not finite" % (path, line_number, text))
    return value


def read_rows(path, header, width):
    with open_input(path) as file:
        reader = csv.reader(file)
        first = next(reader, None)
        if first != header:
            raise InputError("%s:1: header is %s, expected %s" % (path, first, header))
        count = 0
        for row in reader:
            count += 1
            if len(row) != width or any(field == "" for field in row):
                raise InputError("%s:%d: expected %d fields, got %r" % (path, reader.line_num, width, row))
            yield reader.line_num, row
        if count == 0:
            raise InputError("%s: no rows" % path)


def read_log(path):
    figures = {}
    with open_input(path) as file:
        for line in file:
            match = re.match(r"(Supply voltage|Worstcase IR drop)\s*:\s*(\S+) V", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2 or "SCRIPT FINISHED" not in open_input(path).read():
        raise InputError("%s: no finished IR report (supply voltage and worst drop)" % path)
    return figures["Supply voltage"], figures["Worstcase IR drop"]


# Read the blocks' supply pins from their LEF
def read_lef_pins(path, nets):
    pins = {}
    macro = None
    pin = None
    layer = None
    with open_input(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pins[macro] = {net: {"size": None, "rects": []} for net in nets}
            elif words[0] == "SIZE" and macro:
                for net in nets:
                    pins[macro][net]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1] if words[1] in nets else None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[macro][pin]["rects"].append((layer, x0, y0, x1, y1))
    if not pins or any(not pins[m][n]["rects"] for m in pins for n in nets):
        raise InputError("%s: no MACRO with %s pins" % (path, " and ".join(nets)))
    return pins


# Read the fixed vias of the technology LEF
def read_lef_vias(path):
    vias = {}
    name = None
    layer = None
    with open_input(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and re.match(r"V\d$", layer):
                vias[name].append((layer, *(float(value) for value in words[1:5])))
    if not vias:
        raise InputError("%s: no VIA" % path)
    return {name: cuts for name, cuts in vias.items() if cuts}


def place_rect(rect, origin, orient, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise InputError("orientation %s of a block is not handled" % orient)
    return layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


class Layout:
    """Supply wires, vias and blocks of the supply nets, from the DEF."""

    BUCKET = 4.0

    def __init__(self, def_path, block_pins, tech_vias):
        self.rects = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.blocks = {}
        self.placements = []
        self.via_cuts = {}
        self.via_boxes = {}
        self.units = None
        for name, cuts in tech_vias.items():
            self.via_cuts[name] = (cuts[0][0], [((c[1] + c[3]) / 2, (c[2] + c[4]) / 2) for c in cuts])
            self.via_boxes[name] = (min(c[1] for c in cuts), min(c[2] for c in cuts),
                                    max(c[3] for c in cuts), max(c[4] for c in cuts))
        section = None
        net = None
        via_text = ""
        with open_input(def_path) as file:
            for line_number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "VIAS":
                    via_text += " " + line.strip()
                    if via_text.endswith(";"):
                        self.add_via_definition(via_text, def_path, line_number)
                        via_text = ""
                elif section == "COMPONENTS" and words[0] == "-" and words[2] in block_pins:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not match:
                        raise InputError("%s:%d: unparsed block placement" % (def_path, line_number))
                    origin = (int(match.group(1)) / self.units, int(match.group(2)) / self.units)
                    self.blocks[words[1].replace("\\", "")] = words[2]
                    self.placements.append((words[2], origin, match.group(3)))
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1]
                    elif words[0] == "NEW" or words[0] == "+" and words[1] == "ROUTED":
                        self.add_special_wire(net, words, def_path, line_number)
        if self.units is None or not self.rects or not self.vias:
            raise InputError("%s: no units, supply wires or vias" % def_path)

        # Add the blocks' supply pins as wires
        for master, origin, orient in self.placements:
            for net, pins in block_pins[master].items():
                for rect in pins["rects"]:
                    layer, x0, y0, x1, y1 = place_rect(rect, origin, orient, pins["size"])
                    self.rects[net][layer].append((x0, y0, x1, y1))
        self.rect_buckets = defaultdict(list)
        for net, layers in self.rects.items():
            for layer, rects in layers.items():
                for x0, y0, x1, y1 in rects:
                    for column in range(int(x0 // self.BUCKET), int(x1 // self.BUCKET) + 1):
                        for row in range(int(y0 // self.BUCKET), int(y1 // self.BUCKET) + 1):
                            self.rect_buckets[net, layer, column, row].append((x0, y0, x1, y1))

    def add_via_definition(self, text, path, line_number):
        name = text.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            cut_layer = layers.group(2)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
            if not (size and spacing):
                raise InputError("%s:%d: via %s without cut size" % (path, line_number, name))
            step_x = (int(size.group(1)) + int(spacing.group(1))) / self.units
            step_y = (int(size.group(2)) + int(spacing.group(2))) / self.units
            centres = [((column - (columns - 1) / 2) * step_x, (row - (rows - 1) / 2) * step_y)
                       for row in range(rows) for column in range(columns)]
            dx = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / self.units
            dy = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / self.units
            box = (-dx / 2, -dy / 2, dx / 2, dy / 2)
        else:
            found = re.findall(r"\+ RECT (V\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not found or len({item[0] for item in found}) != 1:
                raise InputError("%s:%d: via %s without cuts on one layer" % (path, line_number, name))
            cut_layer = found[0][0]
            values = [[int(value) / self.units for value in item[1:]] for item in found]
            centres = [((v[0] + v[2]) / 2, (v[1] + v[3]) / 2) for v in values]
            box = (min(v[0] for v in values), min(v[1] for v in values),
                   max(v[2] for v in values), max(v[3] for v in values))
        self.via_cuts[name] = (cut_layer, centres)
        self.via_boxes[name] = box

    def add_special_wire(self, net, words, path, line_number):
        index = 2 if words[1] in ("ROUTED", "NEW") else 1
        layer = words[index]
        try:
            width = int(words[index + 1]) / self.units
        except (IndexError, ValueError):
            raise InputError("%s:%d: unparsed special wire" % (path, line_number))
        points = []
        position = index + 2
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                coords = words[position + 1:end]
                previous = points[-1] if points else (None, None)
                x = previous[0] if coords[0] == "*" else int(coords[0]) / self.units
                y = previous[1] if coords[1] == "*" else int(coords[1]) / self.units
                points.append((x, y))
                position = end + 1
            elif word == "+":
                position += 3 if words[position + 1] == "SHAPE" else 2
            elif word in self.via_cuts and points:
                x, y = points[-1]
                cut_layer, centres = self.via_cuts[word]
                x0, y0, x1, y1 = self.via_boxes[word]
                self.vias[net][cut_layer].append((x + x0, y + y0, x + x1, y + y1, (x, y, centres)))
                position += 1
            elif word == ";":
                position += 1
            else:
                raise InputError("%s:%d: unparsed word '%s' in a special wire" % (path, line_number, word))
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            self.rects[net][layer].append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))

    def rects_at(self, net, layer, x, y):
        found = set()
        for column in (int((x - SNAP) // self.BUCKET), int((x + SNAP) // self.BUCKET)):
            for row in (int((y - SNAP) // self.BUCKET), int((y + SNAP) // self.BUCKET)):
                for rect in self.rect_buckets.get((net, layer, column, row), []):
                    if rect[0] - SNAP <= x <= rect[2] + SNAP and rect[1] - SNAP <= y <= rect[3] + SNAP:
                        found.add(rect)
        return found


class Grid:
    """Grid pieces and currents of one net, from the analysis' current file."""

    BUCKET = 2.0

    def __init__(self, path):
        self.index = {}
        self.nodes = []
        self.edges = defaultdict(list)
        self.buckets = defaultdict(list)
        for line_number, row in read_rows(path, CURRENT_HEADER, 7):
            ends = []
            for layer, x, y in (row[0:3], row[3:6]):
                if layer not in OHMS_PER_SQUARE:
                    raise InputError("%s:%d: unknown layer '%s'" % (path, line_number, layer))
                key = (layer, x, y)
                if key not in self.index:
                    node = len(self.nodes)
                    self.index[key] = node
                    point = (layer, number(x, path, line_number), number(y, path, line_number))
                    self.nodes.append(point)
                    self.buckets[layer, int(point[1] // self.BUCKET), int(point[2] // self.BUCKET)].append(node)
                ends.append(self.index[key])
            current = number(row[6], path, line_number)
            if current < 0:
                raise InputError("%s:%d: negative current" % (path, line_number))
            self.edges[ends[0]].append((ends[1], current))
            self.edges[ends[1]].append((ends[0], current))

    def inside(self, layer, x0, y0, x1, y1):
        found = []
        for column in range(int((x0 - SNAP) // self.BUCKET), int((x1 + SNAP) // self.BUCKET) + 1):
            for row in range(int((y0 - SNAP) // self.BUCKET), int((y1 + SNAP) // self.BUCKET) + 1):
                for node in self.buckets.get((layer, column, row), []):
                    _, x, y = self.nodes[node]
                    if x0 - SNAP <= x <= x1 + SNAP and y0 - SNAP <= y <= y1 + SNAP:
                        found.append(node)
        return found

    def nearest(self, layer, x, y):
        for reach in (1, 4, 16, 64):
            nodes = self.inside(layer, x - reach, y - reach, x + reach, y + reach)
            if nodes:
                return min(nodes, key=lambda node: abs(self.nodes[node][1] - x) + abs(self.nodes[node][2] - y))
        raise InputError("no %s node within 64 um of (%.3f, %.3f)" % (layer, x, y))


class Resistances:
    """Resistance of each grid piece as the analysis reads it: ohms a square times length over width
    on a metal, ohms a cut over the cuts on a via."""

    BUCKET = 4.0

    def __init__(self, layout, net, grid):
        self.layout = layout
        self.net = net
        self.grid = grid
        self.via_buckets = defaultdict(list)
        self.pieces = {}
        for cut_layer, vias in layout.vias[net].items():
            for via, (x0, y0, x1, y1, _) in enumerate(vias):
                for column in range(int((x0 - SNAP) // self.BUCKET), int((x1 + SNAP) // self.BUCKET) + 1):
                    for row in range(int((y0 - SNAP) // self.BUCKET), int((y1 + SNAP) // self.BUCKET) + 1):
                        self.via_buckets[cut_layer, column, row].append(via)

    def __call__(self, node, other):
        grid = self.grid
        layer, x, y = grid.nodes[node]
        other_layer, other_x, other_y = grid.nodes[other]
        if layer == other_layer:
            dx, dy = abs(other_x - x), abs(other_y - y)
            along_x = dx > dy
            widths = []
            for x0, y0, x1, y1 in self.layout.rects_at(self.net, layer, x, y):
                if x0 - SNAP <= other_x <= x1 + SNAP and y0 - SNAP <= other_y <= y1 + SNAP:
                    widths.append(y1 - y0 if along_x else x1 - x0)
            if not widths:
                raise InputError("no %s shape of %s under the piece (%.4f, %.4f) to (%.4f, %.4f)" % (
                    layer, self.net, x, y, other_x, other_y))
            return layer, OHMS_PER_SQUARE[layer] * max(dx, dy) / max(widths)

        low, high = sorted((layer, other_layer), key=METALS.index)
        if METALS.index(high) - METALS.index(low) != 1:
            raise InputError("via piece from %s to %s skips a level" % (low, high))
        cut_layer = "V" + low[1:]
        middle_x, middle_y = (x + other_x) / 2, (y + other_y) / 2
        vias = self.layout.vias[self.net][cut_layer]
        nearby = set()
        for column in (int((middle_x - VIA_REACH) // self.BUCKET), int((middle_x + VIA_REACH) // self.BUCKET)):
            for row in (int((middle_y - VIA_REACH) // self.BUCKET), int((middle_y + VIA_REACH) // self.BUCKET)):
                nearby.update(self.via_buckets.get((cut_layer, column, row), []))
        for reach in (SNAP, VIA_REACH):
            found = tuple(sorted(
                via for via in nearby
                if vias[via][0] - reach <= middle_x <= vias[via][2] + reach and vias[via][1] - reach <= middle_y <= vias[via][3] + reach))
            if found:
                break
        else:
            raise InputError("no %s via of %s under the piece at (%.4f, %.4f)" % (cut_layer, self.net, middle_x, middle_y))

        # Give each cut to the piece between the nodes nearest to it on either side, as the
        # analysis merges the nodes of every cut into the nearest node that it keeps
        key = (cut_layer, found)
        if key not in self.pieces:
            # The ends are the nodes of every piece whose middle lies on the array. A node that
            # the analysis merged off the array still counts: on run T7 the VDD node at the centre
            # of bank 3's pins lay 0.27 um beside its 28-cut V6 array, and without it the piece
            # over the array got a single cut, 8.2 instead of 0.29 ohm
            ends = {low: set(), high: set()}
            for via in found:
                x0, y0, x1, y1 = vias[via][:4]
                for candidate in grid.inside(low, x0 - VIA_REACH, y0 - VIA_REACH, x1 + VIA_REACH, y1 + VIA_REACH):
                    _, candidate_x, candidate_y = grid.nodes[candidate]
                    for neighbour, _ in grid.edges[candidate]:
                        neighbour_layer, neighbour_x, neighbour_y = grid.nodes[neighbour]
                        piece_x, piece_y = (candidate_x + neighbour_x) / 2, (candidate_y + neighbour_y) / 2
                        if neighbour_layer == high and x0 - reach <= piece_x <= x1 + reach and y0 - reach <= piece_y <= y1 + reach:
                            ends[low].add(candidate)
                            ends[high].add(neighbour)
            sorted_ends = {layer: sorted((grid.nodes[node][1], grid.nodes[node][2], node) for node in nodes)
                           for layer, nodes in ends.items()}
            counts = defaultdict(int)
            for via in found:
                origin_x, origin_y, centres = vias[via][4]
                for offset_x, offset_y in centres:
                    cut = (origin_x + offset_x, origin_y + offset_y)
                    counts[nearest_node(sorted_ends[low], cut), nearest_node(sorted_ends[high], cut)] += 1
            self.pieces[key] = counts
        # A piece that no cut falls to still holds at least one
        cuts = self.pieces[key].get((node, other) if layer == low else (other, node), 0)
        return cut_layer, OHMS_PER_CUT[cut_layer] / max(cuts, 1)


def nearest_node(points, target):
    x, y = target
    start = bisect.bisect_left(points, (x,))
    best = None
    for direction in (range(start, len(points)), range(start - 1, -1, -1)):
        for index in direction:
            point_x, point_y, node = points[index]
            if best is not None and abs(point_x - x) > best[0]:
                break
            distance = math.hypot(point_x - x, point_y - y)
            if best is None or distance < best[0]:
                best = (distance, node)
    return best[1] if best else None


# The strap levels, which the split solves as a network of their own
STRAPS = ("M5", "M6", "M7", "M8", "M9")

# The solve of the straps stops when its residual is this fraction of the injected current
SOLVE_TOLERANCE = 1e-9
SOLVE_STEPS = 20000


def least_drops(resistances, grid):
    """Least summed drop from the M9 supply straps to every node, each piece weighted by its
    current times its resistance.

    With exact resistances the least sum would be the node's drop, because the drop of a node is
    never more than the sum over any path and equals it on a path that runs downhill. With the
    resistances read from the layout it is not: at a node fed over several branches the least sum
    takes the branch whose resistances are most underestimated, and these errors add up. Run T7's
    worst VSS bank node shows it: its current leaves the node over two M6 branches, whose sums are
    5.50 and 6.21 mV, and the first turns onto an M7 strap whose sum is 0.74 mV under the M6 branch
    beside it. The resistance of a single via piece is least certain, because the analysis divides
    an array's cuts over the nodes that it keeps in a way that its files do not record. So the
    least sums only tell which way each piece's current runs."""
    drop = {}
    queue = [(0.0, node) for node, (layer, _, _) in enumerate(grid.nodes) if layer == "M9"]
    heapq.heapify(queue)
    while queue:
        distance, node = heapq.heappop(queue)
        if node in drop:
            continue
        drop[node] = distance
        for other, current in grid.edges[node]:
            if other not in drop and grid.nodes[other][0] != "M9":
                heapq.heappush(queue, (distance + current * resistances(node, other)[1], other))
    if len(drop) != len(grid.nodes):
        raise InputError("%d nodes have no path from M9" % (len(grid.nodes) - len(drop)))
    return drop


def solve_straps(resistances, grid, least):
    """Drop of every node of the straps (M5 to M9), solved as a resistor network with the M9
    straps at no drop. Each node takes the current that its strap pieces carry away from it in the
    analysis' current file, with the direction of each piece from the least sums: the current
    that comes to it from below the straps (the V4 pieces) and from a block's pins. In a solve an array's conductance counts as a whole, however its cuts are
    divided over its pieces, and the path along the solved drops sums exactly."""
    unknown = [node for node, (layer, _, _) in enumerate(grid.nodes) if layer in STRAPS and layer != "M9"]
    position = {node: index for index, node in enumerate(unknown)}
    injected = [0.0] * len(unknown)
    diagonal = [0.0] * len(unknown)
    neighbours = [[] for _ in unknown]
    for index, node in enumerate(unknown):
        for other, current in grid.edges[node]:
            if grid.nodes[other][0] not in STRAPS:
                continue
            injected[index] += current if least[other] < least[node] else -current
            ohms = resistances(node, other)[1]
            if ohms <= 0:
                raise InputError("piece %s to %s has no resistance" % (grid.nodes[node], grid.nodes[other]))
            diagonal[index] += 1 / ohms
            if other in position:
                neighbours[index].append((position[other], 1 / ohms))
    if any(value <= 0 for value in diagonal):
        raise InputError("a strap node has no strap piece")

    # Conjugate gradients, scaled by the diagonal
    def product(vector):
        return [diagonal[index] * vector[index] - sum(conductance * vector[other] for other, conductance in neighbours[index])
                for index in range(len(vector))]

    solution = [0.0] * len(unknown)
    residual = injected[:]
    scaled = [residual[index] / diagonal[index] for index in range(len(unknown))]
    direction = scaled[:]
    scaled_norm = sum(a * b for a, b in zip(residual, scaled))
    limit = SOLVE_TOLERANCE * math.sqrt(sum(value * value for value in injected))
    for step in range(SOLVE_STEPS):
        image = product(direction)
        alpha = scaled_norm / sum(a * b for a, b in zip(direction, image))
        solution = [a + alpha * b for a, b in zip(solution, direction)]
        residual = [a - alpha * b for a, b in zip(residual, image)]
        if math.sqrt(sum(value * value for value in residual)) < limit:
            break
        scaled = [residual[index] / diagonal[index] for index in range(len(unknown))]
        next_norm = sum(a * b for a, b in zip(residual, scaled))
        direction = [a + next_norm / scaled_norm * b for a, b in zip(scaled, direction)]
        scaled_norm = next_norm
    else:
        raise InputError("the solve of the straps did not converge in %d steps" % SOLVE_STEPS)
    solved = {node: solution[position[node]] for node in unknown}
    solved.update((node, 0.0) for node, (layer, _, _) in enumerate(grid.nodes) if layer == "M9")
    return solved, step + 1


def strap_path(resistances, grid, solved, least, start):
    """Split of a strap node's solved drop along its main path to M9: at each node the strap piece
    that carries the most current downhill in the solve. Each piece's drop is the difference of
    the solved drops of its ends, so the parts sum to the node's drop. A node that no strap piece
    leaves downhill (its current goes on below the straps) takes the strap piece towards M9 in the
    least sums that carries the most current, whose part is then negative."""
    split = defaultdict(float)
    steps = []
    node = start
    visited = {start}
    while grid.nodes[node][0] != "M9":
        choices = []
        for rule in (lambda other: solved[other] < solved[node], lambda other: least[other] < least[node]):
            for other, _ in grid.edges[node]:
                if other in solved and other not in visited and rule(other):
                    level, ohms = resistances(node, other)
                    choices.append(((solved[node] - solved[other]) / ohms, other, level, ohms))
            if choices:
                break
        if not choices:
            raise InputError("strap node %s has no strap piece towards M9" % (grid.nodes[node],))
        flow, other, level, ohms = max(choices, key=lambda choice: choice[0])
        split[level] += solved[node] - solved[other]
        steps.append((grid.nodes[node], grid.nodes[other], level, flow, ohms, solved[node] - solved[other]))
        node = other
        visited.add(node)
    return split, steps


def branch_split(resistances, grid, least, solved, target):
    """Drop of the target split by level. Below the straps the current leaves each node over its
    downstream pieces (those whose far node has the smaller least sum), and the node's drop is
    the mean over them, weighted by their currents, of the piece's drop plus that of its far node;
    the split is weighted the same way, so the levels sum to the drop. At a strap node the drop
    and its split are the solve's, along the main path to M9."""
    downstream = {}
    pending = [target]
    while pending:
        node = pending.pop()
        if node in downstream:
            continue
        pieces = []
        if grid.nodes[node][0] not in STRAPS:
            for other, current in grid.edges[node]:
                if current > 0 and least[other] < least[node]:
                    level, ohms = resistances(node, other)
                    pieces.append((other, current, level, ohms))
            if not pieces:
                raise InputError("node %s has no downstream piece with current" % (grid.nodes[node],))
        downstream[node] = pieces
        pending.extend(other for other, _, _, _ in pieces)

    drop = {}
    split = {}
    strap_steps = {}
    for node in sorted(downstream, key=least.get):
        pieces = downstream[node]
        if not pieces:
            drop[node] = solved[node]
            split[node], strap_steps[node] = strap_path(resistances, grid, solved, least, node)
            continue
        total = sum(current for _, current, _, _ in pieces)
        node_drop = 0.0
        node_split = defaultdict(float)
        for other, current, level, ohms in pieces:
            weight = current / total
            node_drop += weight * (current * ohms + drop[other])
            node_split[level] += weight * current * ohms
            for other_level, value in split[other].items():
                node_split[other_level] += weight * value
        drop[node] = node_drop
        split[node] = node_split

    # The main branch: the piece with the most current at each node, then the strap path
    steps = []
    node = target
    while downstream[node]:
        other, current, level, ohms = max(downstream[node], key=lambda piece: piece[1])
        steps.append((grid.nodes[node], grid.nodes[other], level, current, ohms, current * ohms))
        node = other
    steps += strap_steps[node]
    pieces = sum(len(found) for found in downstream.values())
    return drop[target], split[target], steps, pieces


def worst_nodes(path, net, blocks, supply):
    worst = {"bank": None, "cell": None}
    for line_number, row in read_rows(path, VOLTAGE_HEADER, 6):
        if row[1] != net:
            raise InputError("%s:%d: terminal %s is not %s" % (path, line_number, row[1], net))
        voltage = number(row[5], path, line_number)
        drop = supply - voltage if supply > 0 else voltage
        instance = row[0].replace("\\", "")
        kind = "bank" if blocks.get(instance) == "clb_bank" else None if instance in blocks else "cell"
        if kind and (worst[kind] is None or drop > worst[kind][0]):
            worst[kind] = (drop, instance, row[2], number(row[3], path, line_number), number(row[4], path, line_number))
    for kind, found in worst.items():
        if found is None:
            raise InputError("%s: no %s instance" % (path, kind))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of the worst nodes by layer and via level.")
    parser.add_argument("--ir", required=True, help="folder of the IR run (NET.voltage.csv, NET.current.csv, NET.log)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the supply special nets")
    parser.add_argument("--tech", required=True, help="technology LEF, for its fixed vias")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a block whose supply pins join the grid")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage that percentages refer to")
    parser.add_argument("--steps", action="store_true", help="also print every piece of each node's main branch")
    arguments = parser.parse_args()
    nets = arguments.net or ["VDD", "VSS"]

    # Check that every input is there before the long reads
    for net in nets:
        for suffix in ("log", "voltage.csv", "current.csv"):
            open_input("%s/%s.%s" % (arguments.ir, net, suffix)).close()
    block_pins = {}
    for path in arguments.lef:
        block_pins.update(read_lef_pins(path, nets))
    print("split: reading %s" % arguments.def_path, flush=True)
    layout = Layout(arguments.def_path, block_pins, read_lef_vias(arguments.tech))
    print("split: %d blocks, supply shapes %s" % (len(layout.blocks), ", ".join(
        "%s %d" % (net, sum(len(rects) for rects in layout.rects[net].values())) for net in nets)), flush=True)

    status = 0
    for net in nets:
        supply, reported = read_log("%s/%s.log" % (arguments.ir, net))
        grid = Grid("%s/%s.current.csv" % (arguments.ir, net))
        print("split: %s.current.csv has %d nodes" % (net, len(grid.nodes)), flush=True)
        resistances = Resistances(layout, net, grid)
        worst = worst_nodes("%s/%s.voltage.csv" % (arguments.ir, net), net, layout.blocks, supply)
        least = least_drops(resistances, grid)
        solved, steps_taken = solve_straps(resistances, grid, least)
        print("split: %s straps solved over %d nodes in %d steps" % (net, len(solved), steps_taken), flush=True)

        for kind in ("bank", "cell"):
            drop, instance, layer, x, y = worst[kind]
            start = grid.nearest("M6" if kind == "bank" else layer, x, y)
            total, split, steps, pieces = branch_split(resistances, grid, least, solved, start)
            closure = total / drop - 1
            node = grid.nodes[start]
            print()
            print("%s worst %s node: %s at (%.3f, %.3f), %.2f mV (%.2f%%); worst of the run %.2f mV" % (
                net, kind, instance, x, y, drop * 1e3, 100 * drop / arguments.supply, reported * 1e3))
            print("  grid node %s (%.3f, %.3f), split over its branches to the straps, then along the solved straps to M9" % node)
            print("  %-5s %9s %7s" % ("level", "drop mV", "share"))
            for level in LEVELS:
                if level in split:
                    print("  %-5s %9.3f %6.1f%%" % (level, split[level] * 1e3, 100 * split[level] / total))
            print("  %-5s %9.3f  %+.1f%% against the voltage file, over %d pieces below the straps" % (
                "sum", total * 1e3, 100 * closure, pieces))
            print("  %-5s %9.3f  least sum over a single path, %+.1f%% against the voltage file (not judged)" % (
                "", least[start] * 1e3, 100 * (least[start] / drop - 1)))
            if arguments.steps:
                print("  main branch, the piece with the most current at each node (on the straps, in the solve):")
                for node, other, level, current, ohms, piece in steps:
                    print("    %s %.3f,%.3f -> %s %.3f,%.3f %s %.3e A %.4f ohm %.4f mV" % (
                        node[0], node[1], node[2], other[0], other[1], other[2], level, current, ohms, piece * 1e3))
            if abs(closure) > CLOSURE_LIMIT:
                print("split: FAIL %s %s split sums to %.2f mV against %.2f mV in the voltage file" % (
                    net, kind, total * 1e3, drop * 1e3))
                status = 1
            print(flush=True)
    if status == 0:
        print("split: PASS")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("split: FAIL %s" % error, file=sys.stderr)
        sys.exit(2)

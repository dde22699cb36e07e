import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict

import odb

LOAD = 1.25
DERATE = 0.7
SUPPLY = ("POWER", "GROUND")
SRAM_PREFIX = "RM_IHPSG13_"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10000
VIA_ARRAY_MARGIN = 2.0
THROUGH_LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
COLUMNS = ["segments", "worst", "at (um)", "I (mA)"]
WIDTH = [*COLUMNS, "width", "over"]
CUTS = [*COLUMNS, "cuts", "over"]


class CheckError(Exception):
    pass


def tech_rules(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    rules = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if re.match(r"LAYER\s+\S+\s*$", line):
                layer = words[1]
                rules[layer] = {}
            elif layer is None:
                continue
            elif words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "TYPE":
                rules[layer]["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                rules[layer]["limit"] = float(words[2])
            elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                rules[layer]["ohms"] = float(words[2])
            elif words[0] == "RESISTANCE":
                rules[layer]["ohms"] = float(words[1])
    if not any("limit" in rule for rule in rules.values()):
        raise CheckError(f"no DCCURRENTDENSITY in {path}")
    return rules


def read_block(path, level=None):
    if not os.path.isfile(path):
        raise CheckError(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if level and block.getName() != level:
        raise CheckError(f"{path} holds {block.getName()}, not {level}")
    return block


def placed_rect(transform, x1, y1, x2, y2):
    points = [odb.Point(x1, y1), odb.Point(x2, y2)]
    for point in points:
        transform.apply(point)
    xs = [point.x() for point in points]
    ys = [point.y() for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def via_cuts(via):
    cuts = [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    if not cuts or len(set(cuts)) != 1:
        raise CheckError(f"via {via.getName()} has no single cut layer")
    metals = [(box.getTechLayer().getName(), *corners(box)) for box in via.getBoxes()
              if box.getTechLayer().getType() == "ROUTING"]
    return cuts[0], len(cuts), metals


class Bins:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, item):
        x1, y1, x2, y2 = item[:4]
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                self.bins[(bx, by)].append(item)

    def at(self, x, y):
        return [item for item in self.bins.get((x // BIN, y // BIN), ())
                if item[0] <= x <= item[2] and item[1] <= y <= item[3]]

    def touching(self, x1, y1, x2, y2):
        seen = {}
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for item in self.bins.get((bx, by), ()):
                    if item[0] <= x2 and x1 <= item[2] and item[1] <= y2 and y1 <= item[3]:
                        seen[item[4]] = item
        return list(seen.values())


class Grid:
    def __init__(self, block, rules):
        self.block = block
        self.tech = block.getDb().getTech()
        self.scale = block.getDbUnitsPerMicron()
        self.rules = rules
        self.nets = [net for net in block.getNets() if net.getSigType() in SUPPLY and net.getSWires()]
        self.shapes = defaultdict(Bins)
        self.pads = defaultdict(Bins)
        self.vias = defaultdict(Bins)
        self.via_list = []
        self.cut_cache = {}
        for net in self.nets:
            self.add_wires(net)
            self.add_pins(net)

    def add_via(self, name, via, x1, y1, x2, y2, center, kind, owner, place):
        key = via.getName()
        if key not in self.cut_cache:
            self.cut_cache[key] = via_cuts(via)
        cut, cuts, metals = self.cut_cache[key]
        item = (x1, y1, x2, y2, len(self.via_list), center, cut, cuts, kind, owner)
        self.via_list.append(item)
        self.vias[(name, cut)].add(item)

        # metal of via stacks
        for layer, *rect in metals:
            self.pads[(name, layer)].add((*place(*rect), kind.replace(" via", ""), owner))

    def add_wires(self, net):
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    center = tuple(box.getViaXY())

                    def place(x1, y1, x2, y2, dx=center[0], dy=center[1]):
                        return x1 + dx, y1 + dy, x2 + dx, y2 + dy

                    self.add_via(name, via, *corners(box), center, "grid", "", place)
                else:
                    layer = box.getTechLayer().getName()
                    self.shapes[(name, layer)].add((*corners(box), "grid", ""))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    self.shapes[(name, layer)].add((*corners(box), "grid", bterm.getName()))

    def add_pins(self, net):
        name = net.getName()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            owner = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if not master.isBlock():
                kind = "cell pin"
            elif master.getName().startswith(SRAM_PREFIX):
                kind = "SRAM pin"
            else:
                kind = "slice pin"
            for layer, rect in iterm.getGeometries():
                self.shapes[(name, layer.getName())].add((*corners(rect), kind, owner))
            if not master.isBlock():
                continue
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x1, y1, x2, y2 = placed_rect(transform, *corners(box))
                        dx, dy = box.getViaXY()

                        def place(x1, y1, x2, y2, dx=dx, dy=dy, transform=transform):
                            return placed_rect(transform, x1 + dx, y1 + dy, x2 + dx, y2 + dy)

                        self.add_via(name, via, x1, y1, x2, y2, ((x1 + x2) // 2, (y1 + y2) // 2), kind + " via", owner,
                                     place)

    def layer(self, name):
        layer = self.tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            return None
        return layer

    def cut_between(self, first, second):
        low, high = sorted((first, second), key=lambda layer: layer.getRoutingLevel())
        cut = low.getUpperLayer()
        if cut is None or cut.getType() != "CUT" or cut.getUpperLayer() != high:
            return None
        return cut.getName()

    # the metal of a via stack counts only where no wire or pin holds the segment, so a strap
    # keeps its own width where a via lands on it
    def wire(self, net, layer, start, end):
        shapes = [bins for bins in [self.shapes.get((net, layer))] if bins]
        found = self.hold(shapes, start, end)
        if found is None and (net, layer) in self.pads:
            found = self.hold([*shapes, self.pads[(net, layer)]], start, end)
        return found

    def lands(self, net, layer, point, via):
        return any(shape[0] <= via[2] and via[0] <= shape[2] and shape[1] <= via[3] and via[1] <= shape[3]
                   for bins in (self.shapes.get((net, layer)), self.pads.get((net, layer))) if bins
                   for shape in bins.at(*point))

    def hold(self, shapes, start, end):
        if not shapes:
            return None
        horizontal = start[1] == end[1] and start[0] != end[0]
        vertical = start[0] == end[0] and start[1] != end[1]

        def across(shape):
            x1, y1, x2, y2 = shape[:4]
            if horizontal:
                return y2 - y1
            if vertical:
                return x2 - x1
            return min(x2 - x1, y2 - y1)

        # where shapes overlap, a segment takes the widest shape it runs along, and only when it
        # runs along none (across a rail or inside a via pad) the narrowest that holds it
        def width(shapes):
            along = [shape for shape in shapes
                     if (horizontal and shape[2] - shape[0] >= shape[3] - shape[1])
                     or (vertical and shape[3] - shape[1] >= shape[2] - shape[0])]
            if along:
                return max(across(shape) for shape in along)
            return min(across(shape) for shape in shapes)

        first = [shape for bins in shapes for shape in bins.at(*start)]
        second = [shape for bins in shapes for shape in bins.at(*end)]
        holders = [shape for shape in first if shape in second]
        if holders:
            return width(holders) / self.scale, pick(holders)

        # a segment from a rail into a cell pin, or across the joint of two shapes
        touching = [(a, b) for a in first for b in second
                    if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]]
        if touching:
            narrowest = min(width([a for a, b in touching]), width([b for a, b in touching]))
            return narrowest / self.scale, pick([shape for pair in touching for shape in pair])

        # a link of the solver's network between two shapes that join only through others (a
        # strap's end, one part of a rail and the rail's next part): held where the chain of
        # touching shapes covers the whole link, at the narrowest of them
        chain = self.chain(shapes, first, second, start, end)
        if chain is None:
            return None
        return min(width([shape]) for shape in chain) / self.scale, pick(chain)

    def chain(self, shapes, first, second, start, end, hops=4):
        low = (min(start[0], end[0]), min(start[1], end[1]))
        high = (max(start[0], end[0]), max(start[1], end[1]))

        def near(shape):
            return shape[0] <= high[0] and low[0] <= shape[2] and shape[1] <= high[1] and low[1] <= shape[3]

        def joined(a, b):
            return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]

        candidates = []
        for bins in shapes:
            for key in {(bx, by) for bx in range(low[0] // BIN, high[0] // BIN + 1)
                        for by in range(low[1] // BIN, high[1] // BIN + 1)}:
                for shape in bins.bins.get(key, ()):
                    if near(shape) and shape not in candidates:
                        candidates.append(shape)
        if len(candidates) > 200:
            return None
        paths = [[shape] for shape in first if near(shape)]
        for _ in range(hops):
            grown = []
            for path in paths:
                for shape in candidates:
                    if shape in path or not joined(path[-1], shape):
                        continue
                    if shape in second:
                        if self.covers(path + [shape], start, end):
                            return path + [shape]
                        continue
                    grown.append(path + [shape])
            paths = grown
        return None

    @staticmethod
    def covers(chain, start, end, samples=400):
        for step in range(samples + 1):
            x = start[0] + (end[0] - start[0]) * step / samples
            y = start[1] + (end[1] - start[1]) * step / samples
            if not any(shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3] for shape in chain):
                return False
        return True

    def via(self, net, cut, start_layer, start, end_layer, end):
        bins = self.vias.get((net, cut))
        if bins is None:
            return None
        first = bins.at(*start)
        second = bins.at(*end)
        both = [via for via in first if via in second]
        found = both or first + second

        # the solver joins a via to the nearest node on the metal it lands on, which can lie off
        # the via, so a via between the nodes is taken when each node lies on metal under or over it
        if not found:
            found = [via for via in bins.touching(min(start[0], end[0]), min(start[1], end[1]),
                                                  max(start[0], end[0]), max(start[1], end[1]))
                     if self.lands(net, start_layer, start, via) and self.lands(net, end_layer, end, via)]
        # The solver also merges an array of single-cut vias into one node at the array's
        # centre, which can lie in the space between the cuts (the top's band strap joins, a
        # 2 x n array of TopVia2 at 1.96 um, run 19). A via within one cut pitch of the segment
        # is then taken, and its own cut count keeps the figure on the safe side.
        if not found:
            margin = round(VIA_ARRAY_MARGIN * self.scale)
            found = [via for via in bins.touching(min(start[0], end[0]) - margin, min(start[1], end[1]) - margin,
                                                  max(start[0], end[0]) + margin, max(start[1], end[1]) + margin)
                     if self.lands(net, start_layer, start, via) and self.lands(net, end_layer, end, via)]
        if not found:
            return None
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        return min(found, key=lambda via: (math.dist(via[5], middle), via[7]))


def pick(shapes):
    order = ("SRAM pin", "slice pin", "grid", "cell pin")
    return min(shapes, key=lambda shape: order.index(shape[4]))


class Tally:
    def __init__(self):
        self.rows = {}

    def add(self, key, ratio, where, current, size):
        row = self.rows.setdefault(key, [0, -1.0, None, 0.0, None, 0, 0.0])
        row[0] += 1
        row[6] += current
        if ratio > 1.0:
            row[5] += 1
        if ratio > row[1]:
            row[1:5] = [ratio, where, current, size]

    def print(self, title, names):
        lines = [names]
        for key in sorted(self.rows):
            count, ratio, where, current, size, over, total = self.rows[key]
            place = f"({where[0]:.3f}, {where[1]:.3f})"
            lines.append([*key, str(count), f"{ratio:.3f}", place, f"{current:.4f}", size, str(over)])
        widths = [max(len(line[column]) for line in lines) for column in range(len(names))]
        print(f"\n{title}")
        for line in lines:
            print("  ".join(text.ljust(width) if column < len(names) - 6 else text.rjust(width)
                            for column, (text, width) in enumerate(zip(line, widths))))

    def over(self):
        return sum(row[5] for row in self.rows.values())


def read_segments(path, scale):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    problems = []
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                start = (round(float(row[1]) * scale), round(float(row[2]) * scale))
                end = (round(float(row[4]) * scale), round(float(row[5]) * scale))
                current = abs(float(row[6])) * 1000.0
                if not math.isfinite(current):
                    raise ValueError("current is not finite")
            except ValueError as error:
                problems.append(f"{path}:{number}: unreadable line ({error}): {','.join(row)}")
                continue
            segments.append((number, row[0], start, row[3], end, current))
    if not segments and not problems:
        raise CheckError(f"{path} holds no segment")
    return segments, problems


class Check:
    def __init__(self, grid, rules, through):
        self.grid = grid
        self.rules = rules
        self.through = through
        self.scale = grid.scale
        self.problems = []
        self.layers = Tally()
        self.srams = Tally()
        self.cells = Tally()
        self.slices = Tally()
        self.sram_vias = Tally()
        self.edges = defaultdict(list)
        self.crossings = defaultdict(list)

    def problem(self, text):
        self.problems.append(text)

    # the kit gives cut-layer limits per cut, not per square micron as LEF defines them
    def limit(self, layer):
        rule = self.rules.get(layer, {})
        if "limit" not in rule:
            return None
        return DERATE * rule["limit"]

    def run(self, net, path):
        try:
            segments, problems = read_segments(path, self.scale)
        except CheckError as error:
            self.problem(str(error))
            return
        for text in problems:
            self.problem(text)
        matched = 0
        for number, first, start, second, end, current in segments:
            where = f"{os.path.basename(path)}:{number}"
            layer_a = self.grid.layer(first)
            layer_b = self.grid.layer(second)
            if layer_a is None or layer_b is None:
                self.problem(f"{where}: unknown routing layer {first if layer_a is None else second}")
                continue
            if first == second:
                matched += self.wire(net, first, start, end, current, where)
            else:
                matched += self.via(net, layer_a, layer_b, start, end, current, where)
        print(f"{net}: {len(segments) + len(problems)} lines, {matched} segments matched to shapes")

    def wire(self, net, layer, start, end, current, where):
        found = self.grid.wire(net, layer, start, end)
        limit = self.limit(layer)
        if found is None or limit is None or found[0] <= 0:
            reason = "no limit for the layer" if limit is None else "no supply shape of the net holds it"
            self.problem(f"{where}: {layer} segment {self.um(start)} to {self.um(end)}: {reason}")
            return 0
        width, shape = found
        ratio = LOAD * current / (limit * width)
        middle = self.um(((start[0] + end[0]) / 2, (start[1] + end[1]) / 2))
        size = f"{width:.3f} um"
        kind, owner = shape[4], shape[5]
        if kind == "SRAM pin":
            self.srams.add((net, owner, layer), ratio, middle, current, size)
        elif kind == "cell pin":
            self.cells.add((net, layer), ratio, middle, current, size)
        elif kind == "slice pin":
            self.slices.add((net, owner.split("/")[0], layer), ratio, middle, current, size)
        else:
            self.layers.add((net, layer), ratio, middle, current, size)
        if self.through and layer in THROUGH_LAYERS:
            ohms = self.rules[layer]["ohms"] * math.dist(start, end) / self.scale / width
            self.edge((layer, start), (layer, end), current * ohms / 1000.0)
        return 1

    def via(self, net, layer_a, layer_b, start, end, current, where):
        cut = self.grid.cut_between(layer_a, layer_b)
        if cut is None:
            self.problem(f"{where}: {layer_a.getName()} and {layer_b.getName()} are not joined by one cut layer")
            return 0
        found = self.grid.via(net, cut, layer_a.getName(), start, layer_b.getName(), end)
        limit = self.limit(cut)
        if found is None or limit is None:
            reason = "no limit for the layer" if limit is None else "no via of the net at that point"
            self.problem(f"{where}: {cut} segment at {self.um(start)}: {reason}")
            return 0
        cuts = found[7]
        ratio = LOAD * current / cuts / limit
        center = self.um(found[5])
        self.layers.add((net, cut), ratio, center, current, f"{cuts} cuts")
        low = layer_a if layer_a.getRoutingLevel() < layer_b.getRoutingLevel() else layer_b
        below = [shape for shape in self.grid.shapes[(net, low.getName())].at(*found[5]) if shape[4] == "SRAM pin"]
        if below:
            self.sram_vias.add((net, below[0][5], cut), ratio, center, current, f"{cuts} cuts")
        if self.through and cut in THROUGH_LAYERS:
            ohms = self.rules[cut]["ohms"] / cuts
            self.edge((layer_a.getName(), start), (layer_b.getName(), end), current * ohms / 1000.0)
            upper = (layer_a.getName(), start) if low is layer_b else (layer_b.getName(), end)
            self.crossings[found[4]].append((upper, current))
        return 1

    def edge(self, first, second, volts):
        self.edges[first].append((second, volts))
        self.edges[second].append((first, volts))

    def um(self, point):
        return round(point[0] / self.scale, 3), round(point[1] / self.scale, 3)

    def shortest(self, source, target):
        # the current files give no direction, so the least sum of |I| R over a path joining
        # two nodes bounds their voltage difference
        done = set()
        heap = [(0.0, source)]
        best = {source: 0.0}
        while heap:
            volts, node = heapq.heappop(heap)
            if node == target:
                return volts
            if node in done:
                continue
            done.add(node)
            for other, step in self.edges.get(node, ()):
                total = volts + step
                if total < best.get(other, math.inf):
                    best[other] = total
                    heapq.heappush(heap, (total, other))
        return None


# the slice's own ir analysis feeds every TopMetal1 strap as an ideal source, so its strap segments
# carry no current, and the current drawn through a strap's TopVia1 arrays bounds it instead
def strap_currents(block, ir_dir, problems):
    straps = []
    index = defaultdict(Bins)
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal1":
                    rect = corners(box)
                    index[net.getName()].add(rect + (len(straps),))
                    straps.append({"net": net.getName(), "rect": rect, "worst": 0.0, "drawn": 0.0})

    for net in sorted(index):
        path = os.path.join(ir_dir, f"{net}.current.csv")
        try:
            segments, unread = read_segments(path, block.getDbUnitsPerMicron())
        except CheckError as error:
            problems.append(str(error))
            continue
        problems.extend(unread)
        for number, first, start, second, end, current in segments:
            if "TopMetal1" not in (first, second):
                continue
            points = [start, end] if first == second else [start if first == "TopMetal1" else end]
            holders = [item for item in index[net].at(*points[0])
                       if all(item[0] <= x <= item[2] and item[1] <= y <= item[3] for x, y in points)]
            if not holders:
                problems.append(f"{path}:{number}: TopMetal1 node {points[0]} lies on no slice strap")
                continue
            strap = straps[holders[0][4]]
            if first == second:
                strap["worst"] = max(strap["worst"], current)
            else:
                strap["drawn"] += current
    return straps


def slice_pins(inst):
    pins = defaultdict(set)
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY and iterm.getNet() is not None:
            for layer, rect in iterm.getGeometries():
                if layer.getName() == "TopMetal1":
                    pins[iterm.getNet().getName()].add(corners(rect))
    return pins


def through_current(check, top, slice_path, slice_ir, rules):
    slice_block = read_block(slice_path)
    problems = check.problems
    straps = strap_currents(slice_block, slice_ir, problems)
    die = slice_block.getDieArea()
    metal = rules["TopMetal1"]
    strap_limit = DERATE * metal["limit"]
    via_limit = DERATE * rules["TopVia2"]["limit"]
    scale = check.scale
    table = Tally()
    vias = Tally()
    bounds = {}
    instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == slice_block.getName()]
    if not instances:
        problems.append(f"{top.getName()} has no instance of {slice_block.getName()}")

    for inst in instances:
        name = inst.getName()
        pins = slice_pins(inst)
        unfed = 0
        for strap in straps:
            net = strap["net"]
            x1, y1, x2, y2 = strap["rect"]
            rect = placed_rect(inst.getTransform(), x1 - die.xMin(), y1 - die.yMin(), x2 - die.xMin(), y2 - die.yMin())
            if rect not in pins[net]:
                problems.append(f"{name}: slice {net} strap at {check.um(rect[:2])} is not a pin of the instance")
                continue
            vertical = rect[3] - rect[1] > rect[2] - rect[0]
            width = ((rect[2] - rect[0]) if vertical else (rect[3] - rect[1])) / scale
            crossings = []
            for via in overlapping(check.grid.vias[(net, "TopVia2")], rect):
                segments = check.crossings.get(via[4])
                if not segments:
                    problems.append(f"{name}: TopVia2 at {check.um(via[5])} on a slice {net} strap has no segment")
                    continue
                crossings.append((via[5][1 if vertical else 0], via, segments[0][0], sum(item[1] for item in segments)))
            crossings.sort(key=lambda item: item[0])
            unfed += len(crossings) < 2
            own = max(strap["worst"], strap["drawn"])

            for first, second in zip(crossings, crossings[1:]):
                place_a, via_a, node_a, current_a = first
                place_b, via_b, node_b, current_b = second
                volts = check.shortest(node_a, node_b)
                if volts is None:
                    problems.append(f"{name}: TopVia2 at {check.um(via_a[5])} and {check.um(via_b[5])} "
                                    "are not joined in the current file")
                    continue
                through = volts / (metal["ohms"] * (place_b - place_a) / scale / width) * 1000.0
                middle = check.um(((via_a[5][0] + via_b[5][0]) / 2, (via_a[5][1] + via_b[5][1]) / 2))
                count, largest, where = bounds.get((net, name), (0, -1.0, None))
                bounds[(net, name)] = (count + 1, *max((largest, where), (through, middle)))
                ratio = LOAD * (own + through) / (strap_limit * width)
                table.add((net, name), ratio, middle, own + through, f"{width:.2f} um")
                for via, current in ((via_a, current_a), (via_b, current_b)):
                    ratio = LOAD * (current + through) / via[7] / via_limit
                    vias.add((net, name), ratio, check.um(via[5]), current + through, f"{via[7]} cuts")
        if unfed:
            print(f"{name}: {unfed} slice straps with fewer than two TopVia2 crossings")
    return table, vias, bounds


def overlapping(bins, rect):
    seen = {}
    x1, y1, x2, y2 = rect
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for item in bins.bins.get((bx, by), ()):
                if item[0] < x2 and x1 < item[2] and item[1] < y2 and y1 < item[3]:
                    seen[item[4]] = item
    return list(seen.values())


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (3, 5):
        sys.exit("usage: openroad -python current_density.py LEVEL DATABASE IR_DIR [SLICE_DATABASE SLICE_IR_DIR]")
    level, database, ir_dir = arguments[:3]
    lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    try:
        rules = tech_rules(lef)
        block = read_block(database, level)
    except CheckError as error:
        print(f"current_density {level}: {error}")
        sys.exit(1)
    slices = sorted({inst.getName() for inst in block.getInsts()
                     if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(SRAM_PREFIX)})
    through = len(arguments) == 5
    grid = Grid(block, rules)
    check = Check(grid, rules, through)
    if slices and not through:
        check.problem(f"{', '.join(slices)}: the slice database and ir files are needed for the through-current bound")
    if not grid.nets:
        check.problem(f"{database} has no supply net with special wires")

    print(f"current density of {level}: {LOAD} x current against {DERATE} x DCCURRENTDENSITY AVERAGE of {lef}")
    for net in grid.nets:
        check.run(net.getName(), os.path.join(ir_dir, f"{net.getName()}.current.csv"))

    tables = [("supply straps and vias", check.layers, ["net", "layer", *WIDTH]),
              ("SRAM supply pins", check.srams, ["net", "pin", "layer", *WIDTH]),
              ("vias on SRAM supply pins", check.sram_vias, ["net", "pin", "layer", *CUTS]),
              ("standard-cell supply pins", check.cells, ["net", "layer", *WIDTH])]
    if check.slices.rows:
        tables.append(("slice pins in the current file", check.slices, ["net", "instance", "layer", *WIDTH]))
    for title, tally, names in tables:
        tally.print(title, names)
    print("\ncurrent drawn at 1x through the vias on each SRAM pin")
    for key, row in sorted(check.sram_vias.rows.items()):
        print(f"{key[1]:<32}  {row[6]:.4f} mA")

    if through:
        try:
            straps, vias, bounds = through_current(check, block, arguments[3], arguments[4], rules)
        except CheckError as error:
            check.problem(str(error))
        else:
            print("\nlargest through-current bound in a slice strap, at 1x")
            for (net, name), (count, largest, where) in sorted(bounds.items()):
                print(f"{net:<4} {name:<10} {count:>5} crossing pairs  {largest:8.4f} mA at {where}")
            for title, tally, names in (
                    ("slice straps, own current and through-current bound", straps, ["net", "instance", *WIDTH]),
                    ("TopVia2 on slice straps, with the through-current bound", vias, ["net", "instance", *CUTS])):
                tally.print(title, names)
                tables.append((title, tally, names))

    print()
    over = 0
    for title, tally, names in tables:
        for key, row in sorted(tally.rows.items()):
            if row[5]:
                over += row[5]
                print(f"FAIL {title}, {' '.join(key)}: {row[5]} over the limit, worst {row[1]:.3f} at {row[2]}")
    for text in check.problems[:20]:
        print("FAIL " + text)
    if len(check.problems) > 20:
        print(f"FAIL ... and {len(check.problems) - 20} more")
    failed = over + len(check.problems)
    print(f"current_density {level}: {over} over the limit, {len(check.problems)} unchecked, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

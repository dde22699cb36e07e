#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

SUPPLY = 1.2
TOP_SHARE = 0.008
LOAD = 1.25
DERATE = 0.7

TOP2_OHMS = 0.0145
TOP1_OHMS = 0.021
TOP2_LIMIT = 16.0
TOP1_LIMIT = 15.0
CUT_LIMIT = 10.0
CUT_OHMS = 2.2
CUT_SIZE = 0.9
CUT_PITCH = 1.96
CUT_ENCLOSURE = 0.55
JOIN_STEP = 5.88

DIE_WIDTH = 4265.76
DIE_HEIGHT = 3413.34
CORE_Y1 = 102.06
CORE_Y2 = 3311.28
EDGE = 4.0
RAIL_GAP = 5.0
NOTCH_GAP = 5.0
CORE_CLEARANCE = 5.0
KEEPOUT = (3865.76, 0.0, 4265.76, 400.0)
SOUTH_RAIL_END = 3860.76

STRAP_PITCH = 75.6
BAND_STRAP_WIDTH = 4.0
PIN_WIDTH = 2.2
PIN_OFFSET = {"VDD": 60.38 + 1.1, "VSS": 22.58 + 1.1}
PIN_COUNT = {"VDD": 22, "VSS": 23}
PIN_SPAN = {False: (11.12, 1274.08), True: (12.22, 1275.18)}
STRAP_FIRST = {"VDD": (265.00, -3, 52), "VSS": (227.20, -2, 53)}

SLICES = {
    "NW": (203.52, 2024.98, False),
    "SW": (203.52, 102.06, True),
    "NE": (1942.32, 2024.98, False),
    "SE": (1942.32, 102.06, True),
}
BANDS = {
    "middle": (203.52, 1388.36, 3662.00, 2024.98),
    "east": (3662.00, 102.06, 4062.24, 3311.28),
}

TAPS = [
    ("N1", "north", "VDD", 426.58),
    ("N2", "north", "VSS", 1279.73),
    ("N3", "north", "VDD", 2132.88),
    ("N4", "north", "VSS", 2986.03),
    ("N5", "north", "VDD", 3839.18),
    ("S1", "south", "VSS", 386.58),
    ("S2", "south", "VDD", 1159.73),
    ("S3", "south", "VSS", 1932.88),
    ("S4", "south", "VDD", 2706.03),
    ("S5", "south", "VSS", 3479.18),
]
OUTER = {"north": "VDD", "south": "VSS"}

# element classes: label, group, limit per um or per cut, per cut
KINDS = {
    "strap": ("TopMetal2 strap", "straps", TOP2_LIMIT, False),
    "band": ("TopMetal1 band strap", "straps", TOP1_LIMIT, False),
    "band_join": ("TopVia2 band join", "straps", CUT_LIMIT, True),
    "pin": ("slice TopMetal1 strap", "straps", TOP1_LIMIT, False),
    "pin_join": ("TopVia2 slice join", "straps", CUT_LIMIT, True),
    "rail2": ("TopMetal2 rail", "rails", TOP2_LIMIT, False),
    "rail1": ("TopMetal1 rail", "rails", TOP1_LIMIT, False),
    "drop": ("TopVia2 rail drop", "rails", CUT_LIMIT, True),
    "pad": ("TopMetal2 tap pad", "taps", TOP2_LIMIT, False),
    "tap_spread": ("TopMetal1 under tap", "taps", TOP1_LIMIT, False),
    "tap_drop": ("TopVia2 tap drop", "taps", CUT_LIMIT, True),
}
GROUPS = ["straps", "rails", "taps"]


class GeometryError(Exception):
    pass


def cuts_across(length):
    room = length - 2 * CUT_ENCLOSURE - CUT_SIZE
    if room < 0:
        return 0
    return int(math.floor(room / CUT_PITCH + 1e-9)) + 1


def steps(points, step):
    points = sorted(set(round(p, 4) for p in points))
    grid = [points[0]]
    for low, high in zip(points, points[1:]):
        parts = max(1, math.ceil((high - low) / step - 1e-9))
        grid.extend(low + (high - low) * i / parts for i in range(1, parts + 1))
    return np.array(grid)


def tributary(grid):
    half = np.diff(grid) / 2
    share = np.zeros(len(grid))
    share[:-1] += half
    share[1:] += half
    return share


def overlap(low, high, span_low, span_high):
    return max(0.0, min(high, span_high) - max(low, span_low))


class Network:
    def __init__(self):
        self.x = []
        self.y = []
        self.load = []
        self.a = []
        self.b = []
        self.g = []
        self.kind = []
        self.size = []
        self.tap = []

    def node(self, x, y, load=0.0):
        self.x.append(x)
        self.y.append(y)
        self.load.append(load)
        return len(self.x) - 1

    def branch(self, a, b, conductance, kind, size, tap=""):
        if conductance <= 0 or size <= 0:
            raise GeometryError(f"{KINDS[kind][0]} at ({self.x[a]:.2f}, {self.y[a]:.2f}) has no width")
        self.a.append(a)
        self.b.append(b)
        self.g.append(conductance)
        self.kind.append(kind)
        self.size.append(size)
        self.tap.append(tap)

    def chain(self, x, grid, low, high, ohms, width, kind, load_per_um=0.0):
        ys = grid[(grid >= low - 1e-6) & (grid <= high + 1e-6)]
        share = tributary(ys)
        nodes = [self.node(x, y, load_per_um * s) for y, s in zip(ys, share)]
        for i in range(len(nodes) - 1):
            length = ys[i + 1] - ys[i]
            self.branch(nodes[i], nodes[i + 1], width / (ohms * length), kind, width)
        return dict(zip(np.round(ys, 4), nodes)), share

    def join(self, upper, lower, share_by_y, columns, kind):
        for y, node in lower.items():
            cuts = columns * share_by_y[y] / JOIN_STEP
            self.branch(upper[y], node, cuts / CUT_OHMS, kind, cuts)


def from_edge(edge, distance):
    return DIE_HEIGHT - distance if edge == "north" else distance


def span_shares(xs, low, high):
    for i, x in enumerate(xs):
        left = (x + xs[i - 1]) / 2 if i else x
        right = (x + xs[i + 1]) / 2 if i + 1 < len(xs) else x
        width = overlap(left, right, low, high)
        if width > 0:
            yield i, width


def build(net, args):
    outer_rail = args.outer_rail
    landing = args.landing
    strap_width = args.strap_width
    tap_width = args.tap_width
    tap_depth = args.tap_depth

    neck = outer_rail - tap_depth - NOTCH_GAP + EDGE
    if neck <= 0:
        raise GeometryError(f"the tap notch ({tap_depth} + {NOTCH_GAP} um) cuts through the {outer_rail} um outer rail")
    if cuts_across(tap_depth - EDGE) == 0 or cuts_across(tap_width) == 0:
        raise GeometryError("the tap pad holds no TopVia2 cut over the TopMetal1 rail")
    if cuts_across(landing) == 0 or cuts_across(min(args.drop_width, strap_width)) == 0:
        raise GeometryError("the rail drop holds no TopVia2 cut")
    margin = EDGE + outer_rail + RAIL_GAP + landing + CORE_CLEARANCE
    if margin > CORE_Y1 + 1e-9:
        raise GeometryError(f"the rails need {margin:.2f} um of the {CORE_Y1:.2f} um margin")

    network = Network()
    slice_current = args.slice_power / SUPPLY * 1e-3
    band_current = (args.top_power - 4 * args.slice_power) / SUPPLY * 1e-3

    # strap positions
    first, k_low, k_high = STRAP_FIRST[net]
    straps = [first + STRAP_PITCH * k for k in range(k_low, k_high + 1)]

    # strap ends by edge
    ends = {}
    for edge in ("north", "south"):
        if OUTER[edge] == net:
            ends[edge] = ("rail", from_edge(edge, EDGE + outer_rail))
        else:
            ends[edge] = ("drop", from_edge(edge, EDGE + outer_rail + RAIL_GAP + landing / 2))

    # vertical grid
    points = [CORE_Y1, CORE_Y2, KEEPOUT[3]]
    for edge in ("north", "south"):
        for distance in (EDGE + outer_rail, EDGE + outer_rail + RAIL_GAP,
                         EDGE + outer_rail + RAIL_GAP + landing / 2,
                         EDGE + outer_rail + RAIL_GAP + landing):
            points.append(from_edge(edge, distance))
    for x0, y0, mirrored in SLICES.values():
        points.extend(y0 + y for y in PIN_SPAN[mirrored])
    for x1, y1, x2, y2 in BANDS.values():
        points.extend((y1, y2))
    grid = steps(points, args.step)

    # band load density by area
    band_area = 0.0
    for x1, y1, x2, y2 in BANDS.values():
        band_area += (x2 - x1) * (y2 - y1)
        band_area -= overlap(x1, x2, KEEPOUT[0], KEEPOUT[2]) * overlap(y1, y2, KEEPOUT[1], KEEPOUT[3])
    density = band_current / band_area

    # straps with their slice pins and band straps
    strap_top = {}
    strap_bottom = {}
    band_nodes = []
    for x in straps:
        bottom = ends["south"][1]
        if ends["south"][0] == "drop" and x > SOUTH_RAIL_END:
            bottom = from_edge("south", EDGE + outer_rail + RAIL_GAP)
        top = ends["north"][1]
        upper, _ = network.chain(x, grid, bottom, top, TOP2_OHMS, strap_width, "strap")
        strap_top[x] = upper[round(top, 4)]
        strap_bottom[x] = upper[round(bottom, 4)]

        for x0, y0, mirrored in SLICES.values():
            offsets = [x0 + PIN_OFFSET[net] + STRAP_PITCH * k for k in range(PIN_COUNT[net])]
            if not any(abs(x - pin) < 0.01 for pin in offsets):
                continue
            low, high = (y0 + y for y in PIN_SPAN[mirrored])
            per_um = slice_current / PIN_COUNT[net] / (high - low)
            lower, share = network.chain(x, grid, low, high, TOP1_OHMS, PIN_WIDTH, "pin", per_um)
            network.join(upper, lower, dict(zip(lower, share)), 1, "pin_join")

        for x1, y1, x2, y2 in BANDS.values():
            if not x1 <= x <= x2:
                continue
            if KEEPOUT[0] < x + BAND_STRAP_WIDTH / 2 and y1 < KEEPOUT[3]:
                y1 = KEEPOUT[3]
            lower, share = network.chain(x, grid, y1, y2, TOP1_OHMS, BAND_STRAP_WIDTH, "band")
            strip = (x - STRAP_PITCH / 2, x + STRAP_PITCH / 2)
            for (y, node), length in zip(lower.items(), share):
                width = sum(overlap(*strip, bx1, bx2) for bx1, by1, bx2, by2 in BANDS.values()
                            if by1 <= y <= by2)
                if y < KEEPOUT[3]:
                    width -= overlap(*strip, KEEPOUT[0], KEEPOUT[2])
                network.load[node] = density * max(width, 0.0) * length
                band_nodes.append(node)
            network.join(upper, lower, dict(zip(lower, share)), 2, "band_join")

    # the band's load is spread by area, and the strips that fall outside
    # every band strap are shared out over the rest
    placed = sum(network.load[node] for node in band_nodes)
    for node in band_nodes:
        network.load[node] *= band_current / placed

    # rails and taps by edge
    taps = [tap for tap in TAPS if tap[2] == net]
    for edge in ("north", "south"):
        edge_taps = [tap for tap in taps if tap[1] == edge]
        other_taps = [tap for tap in TAPS if tap[1] == edge and tap[2] != net]
        outer = OUTER[edge] == net
        rail_end = DIE_WIDTH - EDGE
        if not outer and edge == "south":
            rail_end = SOUTH_RAIL_END
        breaks = [EDGE, rail_end] + [x for x in straps if EDGE <= x <= rail_end]
        half = tap_width / 2
        for name, _, _, x in edge_taps + other_taps:
            breaks.extend((x - half, x, x + half, x - half - NOTCH_GAP, x + half + NOTCH_GAP))
        xs = steps([b for b in breaks if EDGE <= b <= rail_end], args.rail_step)
        share = tributary(xs)

        if outer:
            middle = from_edge(edge, EDGE + outer_rail / 2)
            rail = [network.node(x, middle) for x in xs]
            for i in range(len(xs) - 1):
                centre = (xs[i] + xs[i + 1]) / 2
                width = outer_rail
                if any(abs(centre - tap[3]) < tap_width / 2 + NOTCH_GAP for tap in other_taps):
                    width = neck
                network.branch(rail[i], rail[i + 1], width / (TOP2_OHMS * (xs[i + 1] - xs[i])), "rail2", width)
            index = {round(x, 4): i for i, x in enumerate(xs)}
            for x in straps:
                node = rail[index[round(x, 4)]]
                network.branch(strap_top[x] if edge == "north" else strap_bottom[x], node,
                               strap_width / (TOP2_OHMS * outer_rail / 2), "rail2", strap_width)
            # The ring holds a pad's whole die edge at the supply, whereas
            # signoff feeds it at one point, which the drop limit leaves room for.
            for name, _, _, x in edge_taps:
                for i, width in span_shares(xs, x - half, x + half):
                    network.branch(rail[i], -1, width / (TOP2_OHMS * (EDGE + outer_rail / 2)),
                                   "pad", width, name)
            continue

        # inner rail on TopMetal1: a row under the outer rail and a landing row
        upper_width = outer_rail + RAIL_GAP
        rows = []
        for distance, width in ((EDGE + upper_width / 2, upper_width),
                                (EDGE + upper_width + landing / 2, landing)):
            row = [network.node(x, from_edge(edge, distance)) for x in xs]
            for i in range(len(xs) - 1):
                network.branch(row[i], row[i + 1], width / (TOP1_OHMS * (xs[i + 1] - xs[i])), "rail1", width)
            rows.append(row)
        rise = (upper_width + landing) / 2
        for i, length in enumerate(share):
            network.branch(rows[0][i], rows[1][i], length / (TOP1_OHMS * rise), "rail1", length)

        index = {round(x, 4): i for i, x in enumerate(xs)}
        drop_cuts = cuts_across(min(args.drop_width, strap_width)) * cuts_across(landing)
        for x in straps:
            if round(x, 4) not in index:
                continue
            node = strap_top[x] if edge == "north" else strap_bottom[x]
            network.branch(node, rows[1][index[round(x, 4)]], drop_cuts / CUT_OHMS, "drop", drop_cuts)

        tap_cuts = cuts_across(tap_width) * cuts_across(tap_depth - EDGE)
        spread = (EDGE + upper_width - tap_depth) / 2
        for name, _, _, x in edge_taps:
            pad = network.node(x, from_edge(edge, (EDGE + tap_depth) / 2))
            array = network.node(x, from_edge(edge, (EDGE + tap_depth) / 2))
            network.branch(pad, -1, tap_width / (TOP2_OHMS * (EDGE + tap_depth) / 2), "pad", tap_width, name)
            network.branch(pad, array, tap_cuts / CUT_OHMS, "tap_drop", tap_cuts)
            for i, width in span_shares(xs, x - half, x + half):
                network.branch(array, rows[0][i], width / (TOP1_OHMS * max(spread, 0.5)),
                               "tap_spread", width)
    return network


# Nodes are ordered by x, which keeps every branch within two neighbouring
# blocks, so the nodal matrix is solved as a block-tridiagonal one.
class BlockSolver:
    def __init__(self, network):
        count = len(network.x)
        order = np.lexsort((np.array(network.y), np.array(network.x)))
        position = np.empty(count, dtype=int)
        position[order] = np.arange(count)
        a = position[np.array(network.a)]
        b_raw = np.array(network.b)
        internal = b_raw >= 0
        b = np.where(internal, position[np.maximum(b_raw, 0)], -1)
        g = np.array(network.g)

        band = int(np.max(np.abs(a[internal] - b[internal]))) if internal.any() else 1
        size = max(band, 64)
        blocks = -(-count // size)
        rows = np.concatenate([a, b[internal], a[internal], b[internal]])
        cols = np.concatenate([a, b[internal], b[internal], a[internal]])
        values = np.concatenate([g, g[internal], -g[internal], -g[internal]])

        diagonal = np.zeros((blocks, size, size))
        upper = np.zeros((max(blocks - 1, 1), size, size))
        row_block, col_block = rows // size, cols // size
        same = row_block == col_block
        np.add.at(diagonal, (row_block[same], rows[same] % size, cols[same] % size), values[same])
        above = col_block == row_block + 1
        np.add.at(upper, (row_block[above], rows[above] % size, cols[above] % size), values[above])
        for i in range(count, blocks * size):
            diagonal[-1, i % size, i % size] = 1.0

        self.inverse = np.empty_like(diagonal)
        self.factor = np.empty_like(upper)
        self.inverse[0] = np.linalg.inv(diagonal[0])
        for i in range(1, blocks):
            self.factor[i - 1] = upper[i - 1].T @ self.inverse[i - 1]
            self.inverse[i] = np.linalg.inv(diagonal[i] - self.factor[i - 1] @ upper[i - 1])
        self.upper = upper
        self.size = size
        self.blocks = blocks
        self.count = count
        self.position = position

    def solve(self, currents):
        currents = np.atleast_2d(np.asarray(currents, dtype=float).T).T
        padded = np.zeros((self.blocks * self.size, currents.shape[1]))
        padded[self.position] = currents
        work = padded.reshape(self.blocks, self.size, -1).copy()
        for i in range(1, self.blocks):
            work[i] -= self.factor[i - 1] @ work[i - 1]
        result = np.empty_like(work)
        result[-1] = self.inverse[-1] @ work[-1]
        for i in range(self.blocks - 2, -1, -1):
            result[i] = self.inverse[i] @ (work[i] - self.upper[i] @ result[i + 1])
        return result.reshape(-1, currents.shape[1])[self.position]


def analyse(net, args):
    network = build(net, args)
    solver = BlockSolver(network)
    load = np.array(network.load)
    volts = solver.solve(load)[:, 0]
    if not np.all(np.isfinite(volts)):
        raise GeometryError(f"{net} network has no finite solution")

    a = np.array(network.a)
    b = np.array(network.b)
    g = np.array(network.g)
    far = np.where(b >= 0, volts[np.maximum(b, 0)], 0.0)
    current = g * (volts[a] - far)
    kinds = np.array(network.kind)
    sizes = np.array(network.size)
    taps = np.array(network.tap)

    balance = current[b < 0].sum() - load.sum()
    if abs(balance) > 1e-6 * load.sum():
        raise GeometryError(f"{net} network does not balance ({balance * 1e3:.3f} mA)")

    # worst slice pin and band node
    pin_nodes = set(a[kinds == "pin"]) | set(b[kinds == "pin"])
    band_nodes = set(a[kinds == "band"]) | set(b[kinds == "band"])
    worst = {}
    for label, nodes in (("slice pins", pin_nodes), ("band cells", band_nodes)):
        nodes = np.array(sorted(nodes))
        node = int(nodes[np.argmax(volts[nodes])])
        # A unit current drawn at the worst node weights each branch's share
        # of its drop, so the shares of all branches add up to the drop.
        unit = np.zeros(len(volts))
        unit[node] = 1.0
        adjoint = solver.solve(unit)[:, 0]
        adjoint_far = np.where(b >= 0, adjoint[np.maximum(b, 0)], 0.0)
        part = g * (adjoint[a] - adjoint_far) * (volts[a] - far)
        shares = {group: 0.0 for group in GROUPS}
        for kind, (_, group, _, _) in KINDS.items():
            shares[group] += part[kinds == kind].sum()
        worst[label] = (volts[node], network.x[node], network.y[node], shares)

    tap_current = {}
    for name, edge, tap_net, x in TAPS:
        if tap_net == net:
            tap_current[name] = current[(taps == name) & (b < 0)].sum()

    density = {}
    for kind, (label, group, limit, per_cut) in KINDS.items():
        mask = kinds == kind
        if not mask.any():
            continue
        load_ratio = np.abs(current[mask]) * 1e3 * LOAD / sizes[mask] / limit
        i = int(np.argmax(load_ratio))
        index = np.flatnonzero(mask)[i]
        density[kind] = (load_ratio[i], abs(current[index]) * LOAD, sizes[index],
                         network.x[a[index]], network.y[a[index]])
    return {"worst": worst, "taps": tap_current, "density": density,
            "nodes": len(volts), "total": load.sum()}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def report(results, args):
    share = TOP_SHARE * SUPPLY * 1e3
    failed = []
    print(f"grid network: strap {args.strap_width:g} um, outer rail {args.outer_rail:g} um, "
          f"landing {args.landing:g} um, drop {args.drop_width:g} um, tap {args.tap_width:g} x {args.tap_depth:g} um")
    print(f"workload {args.top_power:g} mW ({args.slice_power:g} mW a slice), {SUPPLY:g} V, "
          f"limits {share:.1f} mV and {DERATE:.0%} of the LEF at {LOAD:g} times")
    print()

    rows = []
    for net, result in results.items():
        for label, (drop, x, y, shares) in result["worst"].items():
            drop_mv = drop * 1e3
            parts = [f"{shares[group] * 1e3:.2f}" for group in GROUPS]
            rows.append([net, label, f"{drop_mv:.2f}", f"{drop_mv / SUPPLY / 10:.3f}",
                         f"({x:.0f}, {y:.0f})", *parts, "over" if drop_mv > share else "ok"])
            if drop_mv > share:
                failed.append(f"{net} drop at the {label}")
    print(table(["net", "worst at", "mV", "% of 1.2 V", "at (um)", "straps", "rails", "taps", ""], rows))
    print()

    rows = []
    for net, result in results.items():
        for name, edge, tap_net, x in TAPS:
            if tap_net == net:
                current = result["taps"][name] * 1e3
                rows.append([name, edge, net, f"{x:.1f}", f"{current:.1f}", f"{current * LOAD:.1f}"])
    print(table(["tap", "edge", "net", "x (um)", "mA at 1x", f"mA at {LOAD:g}x"], rows))
    print()

    rows = []
    for kind, (label, group, limit, per_cut) in KINDS.items():
        for net, result in results.items():
            if kind not in result["density"]:
                continue
            ratio, current, size, x, y = result["density"][kind]
            unit = "cuts" if per_cut else "um"
            value = current * 1e3 / size
            rows.append([label, net, f"{current * 1e3:.2f}", f"{size:.1f} {unit}",
                         f"{value:.2f}", f"{ratio:.1%}", f"({x:.0f}, {y:.0f})",
                         "over" if ratio > DERATE else "ok"])
            if ratio > DERATE:
                failed.append(f"{net} {label}")
    print(table(["element", "net", f"mA at {LOAD:g}x", "width", "mA/um or cut", "of LEF",
                 "at (um)", ""], rows))
    print()

    nodes = ", ".join(f"{net} {result['nodes']} nodes, {result['total'] * 1e3:.1f} mA"
                      for net, result in results.items())
    print(f"network: {nodes}")
    if failed:
        print("GRID NETWORK FAIL: " + "; ".join(failed))
        return 1
    print("GRID NETWORK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static drop and current density of the top grid "
                                     "from a resistor network of its straps, rails and taps.")
    parser.add_argument("--strap-width", type=float, default=20.0, help="TopMetal2 strap width (um)")
    parser.add_argument("--outer-rail", type=float, default=30.0, help="TopMetal2 edge rail width (um)")
    parser.add_argument("--landing", type=float, default=15.0, help="TopMetal1 rail beyond the outer rail (um)")
    parser.add_argument("--drop-width", type=float, default=12.0,
                        help="width of a strap's cuts onto its TopMetal1 rail, on the strap's centre line (um)")
    parser.add_argument("--tap-width", type=float, default=30.0, help="tap pad width (um)")
    parser.add_argument("--tap-depth", type=float, default=20.0, help="inner tap pad depth (um)")
    parser.add_argument("--slice-power", type=float, default=54.98, help="workload power of a slice (mW)")
    parser.add_argument("--top-power", type=float, default=250.08, help="workload power of trk_top (mW)")
    parser.add_argument("--step", type=float, default=25.0, help="strap segment length (um)")
    parser.add_argument("--rail-step", type=float, default=9.45, help="rail segment length (um)")
    args = parser.parse_args()

    try:
        results = {net: analyse(net, args) for net in ("VDD", "VSS")}
    except GeometryError as error:
        print(f"GRID NETWORK FAIL: {error}")
        return 2
    return report(results, args)


if __name__ == "__main__":
    sys.exit(main())

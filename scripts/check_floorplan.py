import os
import re
import sys

import odb
from openroad import Design, Tech

KEEPOUT = 400.0
CHANNEL = 40.0
PLAN_CHANNEL = 19.12
ASPECT = 1.25
MARGIN = 203.52
TAP_WIDTH = 10.0
TOP_SIDES = {
    "west": ("dump_*", "nco_*", "clk_core", "rst_core_n"),
    "north": ("ahb_*", "clk_fab", "rst_fab_n"),
    "south": ("scan_*", "test_mode", "tap_*"),
}
ROUTING = {"trk_slice": ("Metal5", "TopMetal1"), "trk_top": ("TopMetal1", "TopMetal2")}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class Checker:
    def __init__(self, block, legalized):
        self.block = block
        self.legalized = legalized
        self.placed = any(i.isPlaced() for i in block.getInsts() if not i.getMaster().isBlock())
        self.routed = os.environ.get("TRK_ROUTED") == "1"
        self.scale = block.getDbUnitsPerMicron()
        self.problems = 0

    def um(self, value):
        return value / self.scale

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def expect(self, condition, text):
        if condition:
            print("ok   " + text)
        else:
            print("FAIL " + text)
            self.problems += 1

    def macro(self, pattern):
        found = [i for i in self.block.getInsts() if i.getMaster().isBlock() and re.search(pattern, i.getName())]
        if len(found) != 1:
            self.expect(False, f"exactly one macro matches {pattern} ({len(found)})")
            return None
        return found[0]

    def cells_in(self, region):
        x1, y1, x2, y2 = region
        count = 0
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            a, b, c, d = self.box(inst.getBBox())
            count += a < x2 and x1 < c and b < y2 and y1 < d
        return count

    # Global placement leaves some cells over hard blockages, which
    # legalization then moves out, so only a legalized database is held to it.
    def empty(self, region):
        count = self.cells_in(region)
        if not self.legalized:
            print(f"     {count} cells over {tuple(round(v, 1) for v in region)} before legalization")
            return True
        return count == 0

    def blocked(self, region):
        x1, y1, x2, y2 = region
        for blockage in self.block.getBlockages():
            a, b, c, d = self.box(blockage.getBBox())
            if not blockage.isSoft() and a <= x1 + 0.01 and b <= y1 + 0.01 and c >= x2 - 0.01 and d >= y2 - 0.01:
                return True
        return False

    def rows_in(self, region):
        x1, y1, x2, y2 = region
        count = 0
        for row in self.block.getRows():
            a, b, c, d = self.box(row.getBBox())
            count += a < x2 and x1 < c and b < y2 and y1 < d
        return count

    def pin_side(self, bterm):
        die = self.box(self.block.getDieArea())
        sides = set()
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                a, b, c, d = self.box(shape)
                if a <= die[0] + 0.01:
                    sides.add("west")
                if c >= die[2] - 0.01:
                    sides.add("east")
                if b <= die[1] + 0.01:
                    sides.add("south")
                if d >= die[3] - 0.01:
                    sides.add("north")
        return sides

    def pins_face(self, inst):
        ys = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                ys.append(self.um(y))
        if not ys:
            return None
        a, b, c, d = self.box(inst.getBBox())
        return "south" if sum(ys) / len(ys) < (b + d) / 2 else "north"

    def scan(self):
        flops = scan = 0
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if re.match(r"sg13g2_s?df", name):
                flops += 1
                scan += name.startswith("sg13g2_sdf")
        self.expect(flops > 0 and scan == flops, f"every flop is a scan flop ({scan} of {flops})")

    def layers(self, level):
        signal_top, supply_top = ROUTING[level]
        order = {name: index for index, name in enumerate(LAYERS)}
        config = os.path.join(os.path.dirname(__file__), "..", "flow", level, "config.mk")
        with open(config) as text:
            setting = re.search(r"^export MAX_ROUTING_LAYER = (\S+)", text.read(), re.MULTILINE)
        self.expect(setting is not None and setting.group(1) == signal_top,
                    f"flow routes signals up to {signal_top} ({setting.group(1) if setting else 'unset'})")
        high = set()
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    if order.get(shape.getTechLayer().getName(), 0) > order[signal_top]:
                        high.add(bterm.getName())
        self.expect(not high, f"signal pins no higher than {signal_top} ({len(high)} above)")
        used = set()
        above = {}
        for net in self.block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia():
                        used.add(sbox.getTechLayer().getName())
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            if not self.routed:
                self.expect(False, f"no signal wiring yet on {net.getName()}")
                continue
            for name in wire_layers(net.getWire()):
                if order.get(name, 0) > order[signal_top]:
                    above.setdefault(name, []).append(net.getName())
        self.expect(used and max(order[name] for name in used) <= order[supply_top],
                    f"grid no higher than {supply_top} ({sorted(used)})")
        if self.routed:
            for name, nets in sorted(above.items()):
                self.expect(False, f"signal wires on {name} ({len(nets)} nets, first {nets[0]})")
            self.expect(not above, f"signal wires no higher than {signal_top}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_slice(check):
    die = check.box(check.block.getDieArea())
    core = check.box(check.block.getCoreArea())
    macros = {name: check.macro(name) for name in ("u_bank_even", "u_bank_odd", "u_state")}
    if None in macros.values():
        return
    even, odd, state = (check.box(macros[n].getBBox()) for n in ("u_bank_even", "u_bank_odd", "u_state"))

    # outline and utilization
    area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (even, odd, state))
    placed = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in check.block.getInsts()
                 if not i.getMaster().isBlock()) / check.scale ** 2
    start = float(os.environ.get("TRK_START_CELLS") or "nan")
    if start == start:
        check.expect(abs((start + macro_area) / area - 0.52) < 0.005,
                     f"starting utilization {100 * (start + macro_area) / area:.1f}% is 52%")
    else:
        check.expect(False, "starting cell area given (TRK_START_CELLS)")
    print(f"     placed utilization {100 * (placed + macro_area) / area:.1f}%")

    # macros: bank even and state on the outer edge, bank odd on the port edge
    check.expect(abs(even[3] - core[3]) < 0.01 and abs(state[3] - core[3]) < 0.01,
                 "bank even and the state sram sit on the outer (north) edge")
    check.expect(abs(odd[1] - core[1]) < 0.01, "bank odd sits on the port (south) edge")
    check.expect(macros["u_bank_even"].getOrient() == "R0" and macros["u_state"].getOrient() == "R0",
                 "bank even and the state sram are R0")
    check.expect(macros["u_bank_odd"].getOrient() == "MX", "bank odd is mirrored (MX)")
    check.expect(check.pins_face(macros["u_bank_even"]) == "south" and check.pins_face(macros["u_state"]) == "south",
                 "outer edge sram pins face inward")
    check.expect(check.pins_face(macros["u_bank_odd"]) == "north", "bank odd pins face inward")

    # channels beside the macros
    for name, box in (("u_bank_even", even), ("u_bank_odd", odd), ("u_state", state)):
        for region in ((box[0] - CHANNEL, box[1], box[0], box[3]), (box[2], box[1], box[2] + CHANNEL, box[3])):
            if region[0] < core[0] - 0.01 or region[2] > core[2] + 0.01:
                continue
            check.expect(check.empty(region) and check.blocked(region),
                         f"{CHANNEL:.0f} um channel beside {name} at x {region[0]:.1f} is blocked and empty")

    # ports in the free span of the port edge
    wrong = [b.getName() for b in check.block.getBTerms()
             if b.getSigType() not in ("POWER", "GROUND") and
             (check.pin_side(b) != {"south"} or
              any(check.box(s)[2] > odd[0] - CHANNEL for p in b.getBPins() for s in p.getBoxes()))]
    check.expect(not wrong, f"signal ports on the south edge west of bank odd ({len(wrong)} elsewhere)")
    supply = [b for b in check.block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    layers = {s.getTechLayer().getName() for b in supply for p in b.getBPins() for s in p.getBoxes()}
    check.expect(supply and layers == {"TopMetal1"}, f"supply pins on TopMetal1 ({sorted(layers)})")


def check_top(check):
    die = check.box(check.block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - ASPECT) < 0.005 and width > height,
                 f"outline {width:.1f} x {height:.1f} um is 1.25:1, wide side horizontal")

    # slices: 2x2, port edges facing the band, the plan's channel between columns
    slices = [i for i in check.block.getInsts() if i.getMaster().getName() == "trk_slice"]
    check.expect(len(slices) == 4, f"four slices ({len(slices)})")
    if len(slices) == 4:
        boxes = {i.getName(): check.box(i.getBBox()) for i in slices}
        xs = sorted({round(b[0], 2) for b in boxes.values()})
        ys = sorted({round(b[1], 2) for b in boxes.values()})
        check.expect(len(xs) == 2 and len(ys) == 2, "slices in two columns and two rows")
        if len(xs) == 2 and len(ys) == 2:
            west = [b for b in boxes.values() if round(b[0], 2) == xs[0]][0]
            gap = xs[1] - west[2]
            check.expect(abs(gap - PLAN_CHANNEL) < 0.01 and gap <= CHANNEL,
                         f"channel between the columns is {gap:.2f} um (plan {PLAN_CHANNEL}, at most {CHANNEL:.0f})")
            for inst in slices:
                box = boxes[inst.getName()]
                want = "R0" if round(box[1], 2) == ys[1] else "MX"
                check.expect(inst.getOrient() == want,
                             f"{inst.getName()} is {inst.getOrient()}, port edge facing the band")
            se = [b for b in boxes.values() if round(b[0], 2) == xs[1] and round(b[1], 2) == ys[0]][0]
            check.expect(se[2] <= die[2] - KEEPOUT, "south east slice clear of the keep-out")

    # keep-out at the south east corner
    keepout = (die[2] - KEEPOUT, die[1], die[2], die[1] + KEEPOUT)
    check.expect(check.empty(keepout), "no cells in the keep-out")
    check.expect(check.rows_in(keepout) == 0, f"no rows over the keep-out ({check.rows_in(keepout)})")
    macros_in = [i.getName() for i in check.block.getInsts() if i.getMaster().isBlock()
                 and check.box(i.getBBox())[0] < keepout[2] and check.box(i.getBBox())[2] > keepout[0]
                 and check.box(i.getBBox())[1] < keepout[3] and check.box(i.getBBox())[3] > keepout[1]]
    check.expect(not macros_in, f"no macros in the keep-out ({macros_in})")
    low = 0
    for net in check.block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                if layer is not None and layer.getName() == "TopMetal2":
                    continue
                a, b, c, d = check.box(sbox)
                if a < keepout[2] and keepout[0] < c and b < keepout[3] and keepout[1] < d:
                    low += 1
    check.expect(low == 0, f"nothing below TopMetal2 in the keep-out ({low} shapes)")
    obstructed = {o.getBBox().getTechLayer().getName() for o in check.block.getObstructions()
                  if check.box(o.getBBox()) == tuple(round(v * check.scale) / check.scale for v in keepout)}
    check.expect(len(obstructed) >= 6 and "TopMetal2" not in obstructed,
                 f"routing obstruction below TopMetal2 over the keep-out ({len(obstructed)} layers)")

    # pins on their edges
    for side, patterns in TOP_SIDES.items():
        names = [b for b in check.block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                 and any(re.fullmatch(p.replace("*", ".*"), b.getName()) for p in patterns)]
        wrong = [b.getName() for b in names if check.pin_side(b) != {side}]
        check.expect(names and not wrong, f"{len(names)} pins on the {side} edge ({len(wrong)} elsewhere)")

    # supply taps at the plan's positions
    plan = []
    for index, net in enumerate(("VDD", "VSS", "VDD", "VSS", "VDD")):
        plan.append((net, "north", die[0] + (index + 0.5) * width / 5))
    for index, net in enumerate(("VSS", "VDD", "VSS", "VDD", "VSS")):
        plan.append((net, "south", die[0] + (index + 0.5) * (width - KEEPOUT) / 5))
    taps = []
    for bterm in check.block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                a, b, c, d = check.box(shape)
                taps.append((bterm.getNet().getName(), shape.getTechLayer().getName(), (a + c) / 2, b, d))
    for net, side, x in plan:
        hits = [t for t in taps if t[0] == net and t[1] == "TopMetal2" and abs(t[2] - x) <= TAP_WIDTH / 2
                and ((side == "north" and t[4] >= die[3] - 0.01) or (side == "south" and t[3] <= die[1] + 0.01))]
        check.expect(len(hits) == 1, f"{net} tap on TopMetal2 at x {x:.1f} on the {side} edge")
    check.expect(len(taps) == 10, f"ten supply taps ({len(taps)})")
    check.expect(all(t[2] < keepout[0] or t[4] > keepout[3] for t in taps), "no tap in the keep-out")

    # every slice supply pin under a TopMetal2 strap of its own net
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        for swire in check.block.findNet(name).getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName() == "TopMetal2":
                    straps[name].append(check.box(sbox))
    uncovered = 0
    pins = 0
    for inst in slices:
        placed = check.box(inst.getBBox())
        height = check.um(inst.getMaster().getHeight())
        mirrored = inst.getOrient() == "MX"
        for mterm in inst.getMaster().getMTerms():
            if mterm.getName() not in straps:
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "TopMetal1":
                        continue
                    a, b, c, d = check.box(geometry)
                    if mirrored:
                        b, d = height - d, height - b
                    a, b, c, d = a + placed[0], b + placed[1], c + placed[0], d + placed[1]
                    pins += 1
                    if not any(s[0] <= a and c <= s[2] and s[1] <= b and d <= s[3] for s in straps[mterm.getName()]):
                        uncovered += 1
    check.expect(pins > 0 and uncovered == 0,
                 f"slice supply pins under a TopMetal2 strap of their net ({uncovered} of {pins} not)")

    # snapshot srams at the east end of the middle band
    for name in ("u_snap_0", "u_snap_1"):
        inst = check.macro(name)
        if inst is not None and len(slices) == 4:
            box = check.box(inst.getBBox())
            band = (ys[0] + (boxes[slices[0].getName()][3] - boxes[slices[0].getName()][1]), ys[1])
            check.expect(band[0] - 0.01 <= box[1] and box[3] <= band[1] + 0.01 and box[2] >= xs[1],
                         f"{name} in the east half of the middle band")
    if len(slices) == 4 and check.placed:
        check_units(check, die, band)


def centroid(check, prefix):
    xs, ys = [], []
    for inst in check.block.getInsts():
        if inst.getName().startswith(prefix) and not inst.getMaster().isBlock():
            a, b, c, d = check.box(inst.getBBox())
            xs.append((a + c) / 2)
            ys.append((b + d) / 2)
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys)


def check_units(check, die, band):
    east_band = (die[2] - MARGIN - 400.0, die[2] - MARGIN)
    for prefix in ("u_dump_dist.", "u_nco_merge."):
        spot = centroid(check, prefix)
        check.expect(spot is not None and spot[0] < die[0] + (die[2] - die[0]) / 3 and band[0] <= spot[1] <= band[1],
                     f"{prefix[:-1]} in the west third of the band ({spot})")
    spot = centroid(check, "u_ahb_regs.")
    check.expect(spot is not None and east_band[0] <= spot[0] <= east_band[1],
                 f"u_ahb_regs in the east band ({spot})")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ROUTING:
        sys.exit("usage: openroad -python check_floorplan.py trk_slice|trk_top DATABASE")
    level, path = sys.argv[1:]
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    check = Checker(design.getBlock(), os.environ.get("TRK_GLOBAL_PLACEMENT") != "1")
    if check.block.getName() != level:
        sys.exit(f"check_floorplan: {path} holds {check.block.getName()}, not {level}")
    check.scan()
    check.layers(level)
    if level == "trk_slice":
        check_slice(check)
    else:
        check_top(check)
    print(f"check_floorplan {level}: {check.problems} failed")
    sys.exit(1 if check.problems else 0)


if __name__ == "__main__":
    main()

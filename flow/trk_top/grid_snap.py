"""Route-stage ECO of trk_top: supply shapes onto the manufacturing grid.

The tap pads, the notches of the outer rails around them and the tap pins
were drawn at the taps' computed x positions, which fall between the
kit's 5 nm manufacturing grid, and the back-end deck flagged 48 TopMetal2
edges and 32 pin edges off the grid (run 19). grid.tcl now puts the taps
on the grid. This ECO moves every off-grid edge of a supply shape or
supply pin of a routed database outward to the grid, so that no cut or
enclosure shrinks, and writes the database again.

usage: openroad -python grid_snap.py IN.odb OUT.odb
"""
import sys

import odb
from openroad import Design, Tech


def outward(box, grid):
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return (x1 - x1 % grid, y1 - y1 % grid, x2 + (-x2) % grid, y2 + (-y2) % grid)


def off_grid(box, grid):
    return any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grid_snap.py IN.odb OUT.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    grid = block.getDb().getTech().getManufacturingGrid()
    if grid <= 0:
        sys.exit("grid_snap: the technology gives no manufacturing grid")
    shapes = pins = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if box.isVia():
                    x, y = box.getViaXY()
                    if x % grid or y % grid:
                        sys.exit(f"grid_snap: via of {net.getName()} at ({x}, {y}) is off the grid")
                    continue
                if not off_grid(box, grid):
                    continue
                layer = box.getTechLayer()
                kind = box.getWireShapeType()
                rect = outward(box, grid)
                odb.dbSBox.destroy(box)
                odb.dbSBox_create(swire, layer, *rect, kind)
                shapes += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in list(bpin.getBoxes()):
                    if not off_grid(box, grid):
                        continue
                    layer = box.getTechLayer()
                    rect = outward(box, grid)
                    odb.dbBox.destroy(box)
                    odb.dbBox_create(bpin, layer, *rect)
                    pins += 1
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and off_grid(box, grid):
                    sys.exit(f"grid_snap: a shape of {net.getName()} is still off the grid")
    print(f"grid_snap: {shapes} supply shapes and {pins} pin boxes moved onto the {grid} dbu grid")
    design.writeDb(sys.argv[2])


if __name__ == "__main__":
    main()

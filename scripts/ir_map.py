"""Static IR drop map of one level from signoff's node voltages.

Reads signoff's ir/VDD.voltage.csv and ir/VSS.voltage.csv of a run and
writes a PNG with two panels, VDD on the left and VSS on the right. The
files hold the supply pins of the placed instances (cells, fill, and one
node for each macro), not the grid's own nodes, so the map shows where the
cells sit. Each pixel shows the worst drop of the pins under it, from white
(no drop) through yellow and red to black at the scale's top, which is the
level's share of 0.8% of the supply unless --scale-mv gives another. A
pixel with no node stays grey. A bar under the panels shows the scale, and
a pixel over the scale is drawn blue.

usage: ir_map.py IR_DIR PNG [--supply 1.2] [--scale-mv 9.6] [--width 400]

The script fails on a missing file, a header without the x, y and voltage
columns, an unreadable line, or a net with no node.
"""
import argparse
import csv
import math
import os
import struct
import sys
import zlib


class MapError(Exception):
    pass


def columns(header):
    names = [name.strip().lower() for name in header]
    found = {}
    for key, words in (("x", ("x",)), ("y", ("y",)), ("v", ("voltage",))):
        for index, name in enumerate(names):
            if any(word in name.split() for word in words):
                found[key] = index
                break
    if len(found) != 3:
        raise MapError(f"header {header} lacks an x, y or voltage column")
    return found


def read_nodes(path):
    if not os.path.isfile(path):
        raise MapError(f"no voltage file {path}")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise MapError(f"{path} is empty")
        index = columns(header)
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                x = float(row[index["x"]])
                y = float(row[index["y"]])
                volts = float(row[index["v"]])
            except (ValueError, IndexError) as error:
                raise MapError(f"{path}:{number}: unreadable line ({error}): {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{path}:{number}: value not finite")
            nodes.append((x, y, volts))
    if not nodes:
        raise MapError(f"{path} holds no node")
    return nodes


def colour(fraction):
    # white, yellow, red, black; blue over the scale
    if fraction > 1.0:
        return (40, 80, 255)
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 230, 0)), (0.66, (220, 0, 0)), (1.0, (0, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def panel(nodes, drop_of, box, width, height, scale):
    x1, y1, x2, y2 = box
    worst = [[None] * width for _ in range(height)]
    for x, y, volts in nodes:
        col = min(width - 1, max(0, int((x - x1) / (x2 - x1) * width)))
        row = min(height - 1, max(0, int((y2 - y) / (y2 - y1) * height)))
        drop = drop_of(volts)
        if worst[row][col] is None or drop > worst[row][col]:
            worst[row][col] = drop
    return [[(160, 160, 160) if d is None else colour(max(0.0, d) / scale) for d in line]
            for line in worst]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(c for p in line for c in p) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("ir_dir")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale-mv", type=float, default=None)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()
    try:
        vdd = read_nodes(os.path.join(args.ir_dir, "VDD.voltage.csv"))
        vss = read_nodes(os.path.join(args.ir_dir, "VSS.voltage.csv"))
        scale = (args.scale_mv if args.scale_mv else 0.008 * args.supply * 1000.0) / 1000.0
        points = vdd + vss
        box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))
        if box[2] <= box[0] or box[3] <= box[1]:
            raise MapError(f"nodes span no area: {box}")
        width = args.width
        height = max(1, round(width * (box[3] - box[1]) / (box[2] - box[0])))
        left = panel(vdd, lambda v: args.supply - v, box, width, height, scale)
        right = panel(vss, lambda v: v, box, width, height, scale)
        gap = [(255, 255, 255)] * 8
        pixels = [l + gap + r for l, r in zip(left, right)]
        full = len(pixels[0])
        bar = [colour(i / (full - 1)) for i in range(full)]
        pixels += [[(255, 255, 255)] * full] * 4 + [bar] * 12
        write_png(args.png, pixels)
        worst_vdd = max(args.supply - v for _, _, v in vdd)
        worst_vss = max(v for _, _, v in vss)
    except MapError as error:
        sys.exit(f"ir_map: FAIL: {error}")
    print(f"ir_map: {len(vdd)} VDD and {len(vss)} VSS nodes, worst drop "
          f"{worst_vdd * 1000:.2f} mV on VDD and {worst_vss * 1000:.2f} mV on VSS, "
          f"scale {scale * 1000:.2f} mV, {args.png}")


if __name__ == "__main__":
    main()

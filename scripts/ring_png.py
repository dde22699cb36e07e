"""A picture of the top's supply ring in one window of the GDS: TopMetal1
filled, TopMetal2 outlined and TopVia2 cuts in white.

    $PYTHON_EXE scripts/ring_png.py GDS OUT.png X1,Y1,X2,Y2 [--size W,H]
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ((126, 0x2850c8, 0, "TopMetal1"), (134, 0xff9020, 1, "TopMetal2"), (133, 0xffffff, 0, "TopVia2"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("box", help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--size", default="800,400", help="W,H in pixels")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"ring_png: no GDS: {args.gds}")
    x1, y1, x2, y2 = (float(v) for v in args.box.split(","))
    width, height = (int(v) for v in args.size.split(","))
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    for layer, color, dither, name in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = node.frame_color = color
        node.dither_pattern = dither
        node.width = 2
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.out, width, height)
    print(f"ring_png: {args.out}, {x1:g},{y1:g} to {x2:g},{y2:g} um")


if __name__ == "__main__":
    main()

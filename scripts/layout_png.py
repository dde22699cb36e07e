import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    # --hide=NAME,... leaves out those layers, so that a top's TopMetal2
    # grid and its TopVia2 do not cover the rest
    # --frame=CELL,... outlines every instance of those cells, so that
    # abutting blocks such as the top's slices can be told apart
    args = [arg for arg in sys.argv[1:] if not arg.startswith(("--hide=", "--frame="))]
    framed = set()
    for arg in sys.argv[1:]:
        if arg.startswith("--frame="):
            framed.update(arg[len("--frame="):].split(","))
    hidden = set()
    for arg in sys.argv[1:]:
        if arg.startswith("--hide="):
            hidden.update(arg[len("--hide="):].split(","))
    if len(args) < 2:
        sys.exit("usage: layout_png.py [--hide=N,...] DEF PNG [LEF ...]")
    def_path, png_path = args[0], args[1]
    if not os.path.isfile(def_path):
        sys.exit(f"layout_png: no such DEF: {def_path}")

    # technology, cells, kit srams, then any block abstracts
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_tech.lef"),
            os.path.join(platform, "lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*_bm_bist.lef")))
    lefs += args[2:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.set_config("text-visible", "false")
    # the DEF reader numbers its layers itself, so they are matched by name
    layout = view.cellview(0).layout()
    numbers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] in hidden:
            numbers.add((info.layer, info.datatype))
    if len(hidden) and not numbers:
        sys.exit(f"layout_png: no layer named {sorted(hidden)}")
    if framed:
        top = layout.top_cell()
        # drawn on the outline layer, which the view shows as the die's edge
        frame_layer = None
        for index in layout.layer_indexes():
            if layout.get_info(index).name == "OUTLINE":
                frame_layer = index
        if frame_layer is None:
            sys.exit("layout_png: the layout has no OUTLINE layer to draw frames on")
        # a block's abstract may give no shape to measure, so each frame
        # comes from the DEF's placement and the LEF's SIZE
        sizes = {}
        for lef in lefs:
            name = None
            with open(lef) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                    elif name in framed and len(words) >= 4 and words[0] == "SIZE":
                        sizes[name] = (float(words[1]), float(words[3]))
        count = 0
        units = None
        in_components = False
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components and len(words) >= 3 and words[0] == "-" and words[2] in framed:
                    if words[2] not in sizes or units is None:
                        sys.exit(f"layout_png: no SIZE or DEF units for {words[2]}")
                    at = words.index("(")
                    x, y = int(words[at + 1]), int(words[at + 2])
                    orient = words[at + 4]
                    w, h = sizes[words[2]]
                    if orient in ("R90", "R270", "MXR90", "MYR90"):
                        w, h = h, w
                    dbu = 1.0 / layout.dbu
                    box = db.Box(round(x / units * dbu), round(y / units * dbu),
                                 round((x / units + w) * dbu), round((y / units + h) * dbu))
                    width = max(1, min(box.width(), box.height()) // 60)
                    top.shapes(frame_layer).insert(db.Region(box) - db.Region(box.enlarged(-width, -width)))
                    count += 1
        if not count:
            sys.exit(f"layout_png: no instance of {sorted(framed)}")
        print(f"layout_png: {count} frames")
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        if (props.source_layer, props.source_datatype) in numbers:
            props.visible = False
            view.set_layer_properties(node, props)
        node.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 960)
    if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
        sys.exit(f"layout_png: no picture written to {png_path}")


if __name__ == "__main__":
    main()

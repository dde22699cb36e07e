import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_png.py DEF PNG [LEF ...]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(def_path):
        sys.exit(f"layout_png: no such DEF: {def_path}")

    # technology, cells, kit srams, then any block abstracts
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_tech.lef"),
            os.path.join(platform, "lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*_bm_bist.lef")))
    lefs += sys.argv[3:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 960)
    if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
        sys.exit(f"layout_png: no picture written to {png_path}")


if __name__ == "__main__":
    main()

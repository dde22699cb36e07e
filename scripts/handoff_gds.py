import os
import re
import sys

import klayout.db as db

# the kit's SRAM streams leave their bit-cell placeholders empty
KIT_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")


# A cell's own shapes are compared as merged regions, because the flow's
# streams carry the kit's cells two and three times over.
def cell_geometry(layout, cell):
    regions = {}
    texts = set()
    for layer in layout.layer_indexes():
        region = db.Region(cell.shapes(layer))
        if not region.is_empty():
            regions[str(layout.get_info(layer))] = region
        texts.update((str(layout.get_info(layer)), str(shape.text))
                     for shape in cell.shapes(layer).each(db.Shapes.STexts))
    children = {(layout.cell(inst.cell_index).name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
                for inst in cell.each_inst()}
    return regions, texts, children


def same_cell(layout, cell, other_layout, other):
    regions, texts, children = cell_geometry(layout, cell)
    other_regions, other_texts, other_children = cell_geometry(other_layout, other)
    if texts != other_texts or children != other_children or regions.keys() != other_regions.keys():
        return False
    return all((regions[name] ^ other_regions[name]).is_empty() for name in regions)


def read_single(path, name):
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [name]:
        sys.exit(f"handoff_gds: {path} has top cells {names}, not {name} alone")
    return layout


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_gds.py TOP_GDS SLICE_GDS OUT_GDS")
    top_path, slice_path, out_path = sys.argv[1:]
    for path in (top_path, slice_path):
        if not os.path.isfile(path):
            sys.exit(f"handoff_gds: no such GDS: {path}")

    layout = read_single(top_path, "trk_top")
    top = layout.cell("trk_top")
    slice_cell = layout.cell("trk_slice")
    if slice_cell is None:
        sys.exit(f"handoff_gds: {top_path} holds no trk_slice cell")
    copies = sum(1 for inst in top.each_inst() if inst.cell_index == slice_cell.cell_index())
    if copies == 0:
        sys.exit(f"handoff_gds: trk_top in {top_path} places no trk_slice")

    slice_layout = read_single(slice_path, "trk_slice")
    if slice_layout.dbu != layout.dbu:
        sys.exit(f"handoff_gds: {slice_path} is in {slice_layout.dbu} um units, {top_path} in {layout.dbu}")

    # The slice's own final stream replaces whatever the top's stream holds
    # under that name. Cells of both streams keep the top's copy, so they
    # must be the same.
    slice_cell.prune_subcells()
    slice_cell.clear()
    slice_cell.ghost_cell = True
    for cell in slice_layout.each_cell():
        if cell.name == "trk_slice":
            continue
        mine = layout.cell(cell.name)
        if mine is not None and not same_cell(layout, mine, slice_layout, cell):
            sys.exit(f"handoff_gds: cell {cell.name} differs between {top_path} and {slice_path}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(slice_path, options)

    names = [cell.name for cell in layout.top_cells()]
    if names != ["trk_top"]:
        sys.exit(f"handoff_gds: the merged layout has top cells {names}")
    merged = layout.cell("trk_slice")
    if merged.dbbox() != slice_layout.cell("trk_slice").dbbox():
        sys.exit(f"handoff_gds: trk_slice is {merged.dbbox()} after the merge, {slice_path} gives "
                 f"{slice_layout.cell('trk_slice').dbbox()}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not KIT_EMPTY.match(cell.name)]
    if empty:
        sys.exit(f"handoff_gds: empty cells after the merge: {' '.join(sorted(empty))}")

    layout.write(out_path)
    print(f"handoff_gds: {out_path}, trk_top with {copies} trk_slice from {slice_path}")


if __name__ == "__main__":
    main()

"""The own check of the kit's main and extra rules on windows cut out of a
GDS, on small inputs drawn here: TopMetal1 and TopMetal2 plates, wide or
slotted. Each run takes both decks with KLayout, a few seconds each.
"""
import os
import shutil
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..")
CHECK = os.path.join(ROOT, "scripts", "extra_rules.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import extra_rules  # noqa: E402

TOP1, TOP2 = (126, 0), (134, 0)


def draw(path, boxes, placed=()):
    """boxes: (layer, x1, y1, x2, y2) in um; placed: (x, y, boxes) of a
    cell SUB placed at x, y, whose boxes are in its own coordinates"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for layer, *box in boxes:
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    for number, (x, y, sub_boxes) in enumerate(placed):
        sub = layout.create_cell(f"SUB{number}")
        for layer, *box in sub_boxes:
            sub.shapes(layout.layer(*layer)).insert(db.DBox(*box))
        top.insert(db.DCellInstArray(sub.cell_index(), db.DTrans(db.DVector(x, y))))
    layout.write(str(path))


def run(tmp_path, gds, *extra):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, CHECK, str(gds), "TOP", str(out), "--threads", "1", *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def slotted(layer, x1, y1, length):
    """a 50 um rail as two 22.5 um strips with a 5 um slot and 20 um bridges"""
    boxes = [(layer, x1, y1, x1 + length, y1 + 22.5), (layer, x1, y1 + 27.5, x1 + length, y1 + 50.0)]
    for x in range(int(x1) + 20, int(x1 + length) - 20, 75):
        boxes.append((layer, x, y1, x + 20.0, y1 + 50.0))
    return boxes


def test_tools_present():
    assert shutil.which("klayout"), "klayout is needed by the extra rules check"
    for deck, _, _ in extra_rules.RUNS.values():
        assert os.path.isfile(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), extra_rules.DECKS, deck))


def test_wide_plates_fail(tmp_path):
    # the rails as drawn before they were slotted: 75 um of TopMetal1, 50 um of TopMetal2
    draw(tmp_path / "a.gds", [(TOP1, 0, 0, 300, 75), (TOP2, 0, 25, 300, 75)])
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "all:0,0,300,75")
    assert code == 1 and "extra rules check failed: 2 markers" in out
    assert "Slt.c.TM1: 1" in out and "Slt.c.TM2: 1" in out


def test_slotted_rails_pass(tmp_path):
    draw(tmp_path / "a.gds", slotted(TOP1, 0, 0, 300) + slotted(TOP2, 0, 0, 300))
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "all:0,0,300,50")
    assert code == 0 and "extra rules check passed: no marker in 1 windows" in out


def test_bridge_beside_a_bridge_fails(tmp_path):
    # a second bridge over the first one's edge makes a plate 35 um wide
    boxes = slotted(TOP2, 0, 0, 300) + [(TOP2, 35, 0, 55, 50)]
    draw(tmp_path / "a.gds", boxes)
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "all:0,0,300,50")
    assert code == 1 and "Slt.c.TM2: 1" in out


def test_margins_and_halo(tmp_path):
    # a wide plate in the middle of a 1 mm cell lies outside the 100 um
    # margin windows but inside their halo: it is left alone; with a wider
    # margin it counts
    draw(tmp_path / "a.gds", [(TOP1, 0, 0, 2, 2), (TOP1, 998, 998, 1000, 1000), (TOP1, 450, 150, 550, 200)])
    code, out = run(tmp_path, tmp_path / "a.gds", "--margins", "100,100,100,100", "--halo", "60", "--jobs", "4")
    assert code == 0 and "no marker in 4 windows" in out
    assert [line.split(":")[0] for line in out.split("\n") if line.startswith("window")] == \
        ["window north", "window south", "window east", "window west"]
    code, out = run(tmp_path, tmp_path / "a.gds", "--margins", "100,160,100,100", "--halo", "60", "--jobs", "4")
    assert code == 1 and "Slt.c.TM1: 1" in out


def test_markers_in_placed_cells_are_placed(tmp_path):
    # a wide plate inside a placed cell is reported where it lies on the
    # top cell, not at its own cell's coordinates: placed 500 um up it is
    # outside a window at the origin, and inside one at 500 um
    plate = [(TOP1, 0, 0, 100, 50)]
    draw(tmp_path / "a.gds", [(TOP1, 0, 0, 2, 2)], placed=[(0, 500, plate)])
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "low:0,0,100,50", "--halo", "10")
    assert code == 0 and "no marker in 1 windows" in out
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "high:0,500,100,550", "--halo", "10")
    assert code == 1 and "Slt.c.TM1: 1, first at 0.000,500.000" in out


def test_missing_inputs_fail(tmp_path):
    code, out = run(tmp_path, tmp_path / "none.gds", "--window", "a:0,0,1,1")
    assert code == 1 and "no GDS" in out
    draw(tmp_path / "a.gds", [(TOP1, 0, 0, 10, 10)])
    code, out = run(tmp_path, tmp_path / "a.gds")
    assert code == 1 and "no window given" in out
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "a:0,0,10")
    assert code == 1 and "NAME:X1,Y1,X2,Y2" in out
    code, out = run(tmp_path, tmp_path / "a.gds", "--window", "a:100,100,200,200", "--halo", "1")
    assert code == 1 and "holds no shape" in out
    result = subprocess.run([sys.executable, CHECK, str(tmp_path / "a.gds"), "OTHER", str(tmp_path / "o"),
                             "--window", "a:0,0,10,10"], capture_output=True, text=True)
    assert result.returncode == 1 and "no cell OTHER" in result.stdout


def test_broken_reports_fail(tmp_path):
    draw(tmp_path / "a.gds", [(TOP1, 0, 0, 300, 75)])
    code, _ = run(tmp_path, tmp_path / "a.gds", "--window", "all:0,0,300,75")
    report = (tmp_path / "out" / "all" / "extra.lyrdb").read_text()
    assert extra_rules.read_report(str(tmp_path / "out" / "all" / "extra.lyrdb"), "TOP_all")
    cases = {
        "unparsed": report.replace("polygon: (", "shape: (", 1),
        "truncated": report[: len(report) // 2],
        "no items": report.replace("<items>", "<things>").replace("</items>", "</things>"),
        "other cell": report.replace("<cell>TOP_all</cell>", "<cell>SUB</cell>", 1),
    }
    for name, text in cases.items():
        path = tmp_path / f"{name}.lyrdb"
        path.write_text(text)
        with pytest.raises(extra_rules.Fail):
            extra_rules.read_report(str(path), "TOP_all")
    with pytest.raises(extra_rules.Fail):
        extra_rules.read_report(str(tmp_path / "out" / "all" / "extra.lyrdb"), "OTHER")
    with pytest.raises(extra_rules.Fail):
        extra_rules.read_report(str(tmp_path / "none.lyrdb"), "TOP_all")

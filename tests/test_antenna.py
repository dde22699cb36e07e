"""The own antenna check and the SRAM LEF copies, on small inputs.

The GDS cases are drawn here: one n-transistor whose gate (0.2 um2) a
Metal1 plate joins, with or without a diffusion that protects it. Each
runs the stricter deck with KLayout in a few seconds.
"""
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..")
CHECK = os.path.join(ROOT, "scripts", "antenna_check.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import sram_antenna_lef  # noqa: E402

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")


def draw(path, m1_area, diode=None):
    """diode: None, 'metal1' (joined on Metal1) or 'metal2' (joined only through Metal2)"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))
    activ, poly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
    box(activ, 0, 0, 2, 1)
    box(poly, 0.9, -0.5, 1.1, 2.5)
    box(cont, 0.93, 2.1, 1.07, 2.24)
    height = m1_area / 10.0
    box(metal1, 0.5, 2.0, 10.5, 2.0 + height)
    if diode:
        # an n-diffusion of 1 um2 some way off, with a contact and its own Metal1
        box(activ, 20, 0, 21, 1)
        box(cont, 20.43, 0.43, 20.57, 0.57)
        if diode == "metal1":
            box(metal1, 10.0, 0.3, 20.7, 0.7)
            box(metal1, 10.0, 0.3, 10.5, 2.5)
        else:
            box(metal1, 20.3, 0.3, 20.7, 0.7)
            box(via1, 20.4, 0.4, 20.6, 0.6)
            box(via1, 10.2, 2.2, 10.4, 2.4)
            box(metal2, 10.1, 0.3, 20.7, 0.7)
            box(metal2, 10.1, 0.3, 10.5, 2.5)
    layout.write(path)


def run(tmp_path, gds, *extra):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, CHECK, str(gds), "TOP", str(out), "--threads", "1", *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_tools_present():
    assert shutil.which("klayout"), "klayout is needed by the antenna check"
    assert os.path.isdir(SRAM_LEF), "the kit's SRAM LEFs are needed"


def test_gate_over_the_ratio_fails(tmp_path):
    draw(tmp_path / "a.gds", 60.0)
    code, out = run(tmp_path, tmp_path / "a.gds")
    assert code == 1 and "ANTENNA FAIL" in out
    assert "cumulative ratio 300.0, first over at Ant.b_Metal1" in out


def test_gate_under_the_ratio_passes(tmp_path):
    draw(tmp_path / "a.gds", 30.0)
    code, out = run(tmp_path, tmp_path / "a.gds")
    assert code == 0 and "ANTENNA PASS" in out and "0 gates over" in out


def test_diode_on_metal1_protects(tmp_path):
    draw(tmp_path / "a.gds", 60.0, diode="metal1")
    code, out = run(tmp_path, tmp_path / "a.gds")
    assert code == 0 and "ANTENNA PASS" in out


def test_diode_joined_only_above_does_not_protect(tmp_path):
    # the kit's own deck passes this gate; the stricter copy marks it
    draw(tmp_path / "a.gds", 60.0, diode="metal2")
    code, out = run(tmp_path, tmp_path / "a.gds")
    assert code == 1 and "first over at Ant.b_Metal1" in out


def test_allowed_gate_stands_only_up_to_220(tmp_path):
    draw(tmp_path / "a.gds", 42.0)  # ratio 210
    allow = tmp_path / "allow.txt"
    allow.write_text("TOP 1.0 0.5 drawn for this test\n")
    code, out = run(tmp_path, tmp_path / "a.gds", "--allow", str(allow))
    assert code == 0 and "stands" in out and "210.0" in out
    draw(tmp_path / "b.gds", 46.0)  # ratio 230
    code, out = run(tmp_path, tmp_path / "b.gds", "--allow", str(allow))
    assert code == 1


def test_relative_paths(tmp_path):
    # KLayout reads a relative report path from the GDS's folder
    (tmp_path / "gds").mkdir()
    draw(tmp_path / "gds" / "a.gds", 60.0)
    result = subprocess.run([sys.executable, CHECK, "gds/a.gds", "TOP", "out", "--threads", "1"],
                            capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode == 1 and "cumulative ratio 300.0" in result.stdout
    assert (tmp_path / "out" / "antenna.lyrdb").is_file()


def test_missing_gds_fails(tmp_path):
    code, out = run(tmp_path, tmp_path / "none.gds")
    assert code == 1 and "no GDS" in out


def test_broken_reports_fail(tmp_path):
    draw(tmp_path / "a.gds", 60.0)
    code, _ = run(tmp_path, tmp_path / "a.gds")
    report = (tmp_path / "out" / "antenna.lyrdb").read_text()
    cases = {
        "unparsed": report.replace("float: 300", "text: '300'", 1),
        "truncated": report[: len(report) // 2],
        "no category": report.replace("<name>Ant.b_Metal3</name>", "<name>Ant.x</name>"),
    }
    for name, text in cases.items():
        path = tmp_path / f"{name}.lyrdb"
        path.write_text(text)
        code, out = run(tmp_path, tmp_path / "a.gds", "--report", str(path))
        assert code == 1 and "ANTENNA FAIL" in out, name
    code, out = run(tmp_path, tmp_path / "a.gds", "--report", str(tmp_path / "none.lyrdb"))
    assert code == 1 and "no report" in out


def test_sram_lef_copy_scales_inputs_only(tmp_path):
    name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
    with open(os.path.join(SRAM_LEF, f"{name}.lef")) as f:
        text = f.read()
    converted, factors = sram_antenna_lef.convert(text, "test", 190.0)
    assert factors["A_ADDR[7]"] == pytest.approx((190.0 - 62.724919) / 200.0)
    pin = re.search(r"  PIN A_ADDR\[7\]\n(.*?)  END A_ADDR\[7\]", converted, re.S).group(1)
    assert "ANTENNAGATEAREA %.6f LAYER Metal2" % (0.20085 * factors["A_ADDR[7]"]) in pin
    assert "A_DOUT[0]" not in factors and "VDD!" not in factors
    # nothing but the gate areas and the header changes
    original = [line for line in text.split("\n") if "ANTENNAGATEAREA" not in line]
    kept = [line for line in converted.split("\n")[3:] if "ANTENNAGATEAREA" not in line]
    assert original == kept


def test_sram_lef_copy_refuses_a_pin_over_the_target():
    with open(os.path.join(SRAM_LEF, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")) as f:
        text = f.read()
    with pytest.raises(SystemExit):
        sram_antenna_lef.convert(text, "test", 80.0)

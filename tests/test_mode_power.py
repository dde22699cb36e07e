import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import mode_power  # noqa: E402

VCD = """$timescale 1ps $end
$scope module bench $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 2 " data [1:0] $end
$var wire 1 # \\u_bank.u_macro_clock $end
$upscope $end
$var wire 1 $ outside $end
$upscope $end
$enddefinitions $end
#1000
$dumpvars
0!
b10 "
1#
1$
$end
#2000
1!
b11 "
#3000
0!
#4000
1!
b0 "
#5000
0!
0#
0$
1$
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_vcd_activity(tmp_path):
    found = mode_power.read_vcd(write(tmp_path, "a.vcd", VCD), ["bench.dut"], 1.0, 5.0)
    nets = found["bench.dut"].nets
    assert found["bench.dut"].duration_ns == pytest.approx(4.0)
    assert nets["clk"] == pytest.approx((1.0, 0.5))
    assert nets["data[1]"] == pytest.approx((0.25, 0.75))
    assert nets["data[0]"] == pytest.approx((0.5, 0.5))
    assert nets["u_bank.u_macro_clock"] == pytest.approx((0.25, 1.0))
    assert "outside" not in nets


def test_vcd_failures(tmp_path):
    with pytest.raises(mode_power.PowerError, match="missing or empty"):
        mode_power.read_vcd(write(tmp_path, "empty.vcd", ""), ["bench.dut"], 1.0, 5.0)
    header = VCD[:VCD.index("#1000")]
    with pytest.raises(mode_power.PowerError, match="no value changes"):
        mode_power.read_vcd(write(tmp_path, "header.vcd", header), ["bench.dut"], 1.0, 5.0)
    with pytest.raises(mode_power.PowerError, match="no nets of scope"):
        mode_power.read_vcd(write(tmp_path, "a.vcd", VCD), ["bench.other"], 1.0, 5.0)
    with pytest.raises(mode_power.PowerError, match="before the window's end"):
        mode_power.read_vcd(write(tmp_path, "a.vcd", VCD), ["bench.dut"], 1.0, 9.0)
    with pytest.raises(mode_power.PowerError, match="no \\$enddefinitions"):
        mode_power.read_vcd(write(tmp_path, "cut.vcd", VCD[:200]), ["bench.dut"], 1.0, 5.0)


REPORT = "pins idle 208000 208902\npower idle 0.0428 0.0085 1.5e-05 0.051315\n"


def test_power_report():
    figures = mode_power.parse_power(REPORT, "idle")
    assert figures["total_mw"] == pytest.approx(51.315)
    mode_power.check_annotation(figures, "trk_slice", "idle")


def test_power_report_failures():
    with pytest.raises(mode_power.PowerError, match="cannot be parsed"):
        mode_power.parse_power("Error: STA-0820\n", "idle")
    with pytest.raises(mode_power.PowerError, match="cannot be parsed"):
        mode_power.parse_power(REPORT, "mbist")
    with pytest.raises(mode_power.PowerError, match="add up"):
        mode_power.parse_power(REPORT.replace("0.051315", "0.06"), "idle")
    figures = mode_power.parse_power(REPORT.replace("208000", "190000"), "idle")
    with pytest.raises(mode_power.PowerError, match="at least 95"):
        mode_power.check_annotation(figures, "trk_slice", "idle")


def test_bench_checks():
    mode_power.check_bench("WINDOW 1000.000 ns from 5.000 ns\nPOWER BENCH PASS\n", "idle", 0)
    assert mode_power.window_line("WINDOW 1000.000 ns from 5.000 ns\n", "idle") == (5.0, 1005.0)
    with pytest.raises(mode_power.PowerError, match="mismatch"):
        mode_power.check_bench("mismatch on scan_out[3] at shift 4000\n", "shift", 0)
    with pytest.raises(mode_power.PowerError, match="exit code 1"):
        mode_power.check_bench("", "idle", 1)
    with pytest.raises(mode_power.PowerError, match="before its activity window closed"):
        mode_power.window_line("vvp: timeout\n", "mbist")


def test_workload_figure(tmp_path):
    good = write(tmp_path, "good.json", json.dumps({"figures": {"power_mw": 54.98}}))
    assert mode_power.workload_power(good) == pytest.approx(54.98)
    assert mode_power.workload_power(tmp_path / "absent.json") is None
    with pytest.raises(mode_power.PowerError, match="power_mw"):
        mode_power.workload_power(write(tmp_path, "bad.json", json.dumps({"figures": {}})))


def test_limit_warning():
    slice_figures = {"internal_mw": 50.0, "switching_mw": 20.0, "leakage_mw": 0.02, "total_mw": 70.02}
    figures = {(level, mode): dict(slice_figures) for level in mode_power.LEVELS for mode in mode_power.MODES}
    lines, warnings = mode_power.summarize(figures, {"trk_slice": 54.98, "trk_top": None})
    assert len(lines) == 7
    assert len(warnings) == 3
    assert all("trk_slice" in warning for warning in warnings)


def test_missing_tool():
    with pytest.raises(mode_power.PowerError, match="not installed"):
        mode_power.require_tools(["no_such_simulator_here"])

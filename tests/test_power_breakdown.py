import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import power_breakdown  # noqa: E402

LIBERTY = """
library (cases) {
  cell (sg13g2_buf_16) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_dlygate4sd3_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE", "int_GATE") { table : "L L : - : L"; }
    pin (CLK) { clock : true; direction : input; }
    pin (GATE) { direction : input; }
    pin (GCLK) { direction : output; function : "CLK*int_GATE"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sg13g2_fill_2) { }
}
"""

NETLIST = r"""
module trk_slice (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire clknet_0_clk_core;
 sg13g2_buf_16 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_slgcp_1 \u_first.u_gate.u_cell  (.CLK(clknet_0_clk_core),
    .GATE(\u_first.enable ),
    .GCLK(\u_first.gated_clk ));
 sg13g2_sdfrbpq_1 \u_first.enable$_DFF_  (.CLK(clknet_0_clk_core),
    .D(data_in),
    .Q(\u_first.enable ));
 sg13g2_sdfrbpq_1 \u_first.value$_DFF_  (.CLK(\u_first.gated_clk ),
    .D(_001_),
    .Q(\u_first.value ));
 sg13g2_sdfrbpq_1 \u_second.value$_DFF_  (.CLK(clknet_0_clk_core),
    .D(_002_),
    .Q(data_out));
 sg13g2_nand2_1 _003_ (.A(data_in),
    .B(\u_first.value ),
    .Y(_000_));
 sg13g2_buf_16 _004_ (.A(_000_),
    .X(_001_));
 sg13g2_dlygate4sd3_1 hold1 (.A(_000_),
    .X(_002_));
endmodule
"""

RTL = """
module trk_slice (input logic clk_core);
  trk_first u_first (
    .clk (clk_core)
  );

  trk_second u_second (
    .clk (clk_core)
  );
endmodule
"""

# watts: internal, switching, leakage, total
POWER = {
    "clkbuf_0_clk_core": ("sg13g2_buf_16", 4e-3),
    "u_first.u_gate.u_cell": ("sg13g2_slgcp_1", 1e-4),
    "u_first.enable$_DFF_": ("sg13g2_sdfrbpq_1", 3e-3),
    "u_first.value$_DFF_": ("sg13g2_sdfrbpq_1", 1e-3),
    "u_second.value$_DFF_": ("sg13g2_sdfrbpq_1", 3e-3),
    "_003_": ("sg13g2_nand2_1", 2e-3),
    "_004_": ("sg13g2_buf_16", 1e-3),
    "hold1": ("sg13g2_dlygate4sd3_1", 5e-4),
    "FILLER_0": ("sg13g2_fill_2", 0.0),
}


def build(folder, power_lines=None, total_mw=None):
    run = folder / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    (folder / "rtl").mkdir()
    (folder / "cells.lib").write_text(LIBERTY)
    (folder / "trk_slice.v").write_text(NETLIST)
    (folder / "rtl" / "trk_slice.sv").write_text(RTL)
    if power_lines is None:
        power_lines = [f"{name}\t{cell}\t{0.75 * watts}\t{0.25 * watts}\t0.0\t{watts}"
                       for name, (cell, watts) in POWER.items()]
    (run / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(power_lines) + "\n")
    total = sum(watts for _, watts in POWER.values()) * 1e3
    figures = {"power_mw": total if total_mw is None else total_mw, "internal_power_mw": 0.75 * total,
               "switching_power_mw": 0.25 * total, "leakage_power_mw": 0.0, "clock_power_mw": 4.1,
               "sequential_power_mw": 7.0, "combinational_power_mw": 3.5, "macro_power_mw": 0.0}
    report = {"checks": {"power": {"figures": {name: {"value": value} for name, value in figures.items()}}}}
    (run / "report.json").write_text(json.dumps(report))
    (run / "activity" / "activity.tcl").write_text(
        'set "::so::activity(u_first.u_gate.u_cell.CLK)" {2.4e+08 0.5}\n'
        'set "::so::activity(u_first.u_gate.u_cell.GCLK)" {6e+07 0.125}\n')
    return ["--levels", "slice", "--slice-run", str(run), "--slice-netlist", str(folder / "trk_slice.v"),
            "--cell-liberty", str(folder / "cells.lib"), "--rtl", str(folder / "rtl")]


def table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def test_groups_add_up(tmp_path):
    options = build(tmp_path)
    assert power_breakdown.main([str(tmp_path / "out")] + options) == 0

    groups = {row["module"]: row for row in table(tmp_path / "out" / "power_groups.tsv")}
    assert float(groups["clock tree"]["total_mw"]) == pytest.approx(4.0)
    # the nand reaches both units, so each gets half of it; the hold buffer feeds u_second alone
    assert float(groups["trk_first"]["total_mw"]) == pytest.approx(0.1 + 3.0 + 1.0 + 1.0 + 1.0)
    assert float(groups["trk_second"]["total_mw"]) == pytest.approx(3.0 + 1.0 + 0.5)
    assert float(groups["trk_second"]["hold_mw"]) == pytest.approx(0.5)

    gates = table(tmp_path / "out" / "clock_gates.tsv")
    assert gates[0]["registers"] == "1"
    assert float(gates[0]["open_share"]) == pytest.approx(0.25)
    registers = {row["module"]: row for row in table(tmp_path / "out" / "registers.tsv")}
    assert (registers["trk_first"]["free_running"], registers["trk_first"]["gated"]) == ("1", "1")
    assert "trk_first" in (tmp_path / "out" / "power_breakdown.rst").read_text()


def test_malformed_power_line_fails(tmp_path, capsys):
    lines = [f"{name}\t{cell}\t0.0\t0.0\t0.0\t{watts}" for name, (cell, watts) in POWER.items()]
    lines[3] = "u_first.value$_DFF_\tsg13g2_sdfrbpq_1\t1e-3 0.0\t0.0\t1e-3"
    options = build(tmp_path, power_lines=lines)
    assert power_breakdown.main([str(tmp_path / "out")] + options) == 1
    assert "instances.tsv:5: cannot parse" in capsys.readouterr().err


def test_total_off_the_report_fails(tmp_path, capsys):
    options = build(tmp_path, total_mw=16.0)
    assert power_breakdown.main([str(tmp_path / "out")] + options) == 1
    assert "groups add up to" in capsys.readouterr().err

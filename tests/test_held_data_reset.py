import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "held_data_reset.py"

NETLIST = """module trk_top (clk_fab, rst_fab_n);
  input clk_fab;
  input rst_fab_n;
  wire tie;
  wire \\u_cfg_bridge.held_addr[0] ;
  (* src = "rtl/trk_cfg_bridge.sv:94.3" *)
  sg13g2_tiehi _100_ (
    .L_HI(tie)
  );
  sg13g2_dfrbpq_1 \\u_cfg_bridge.held_addr[0]$_DFFE_PP_  (
    .CLK(clk_fab),
    .D(_1_),
    .Q(\\u_cfg_bridge.held_addr[0] ),
    .RESET_B(@NET@)
  );
  sg13g2_dfrbpq_1 \\u_cfg_bridge.req$_DFF_PN0_  (
    .CLK(clk_fab),
    .D(_2_),
    .Q(\\u_cfg_bridge.req ),
    .RESET_B(rst_fab_n)
  );
endmodule
"""


def run(tmp_path, reset_net, *registers):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST.replace("@NET@", reset_net))
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), *registers],
                          capture_output=True, text=True)


def test_tied_reset_passes(tmp_path):
    result = run(tmp_path, "tie", "u_cfg_bridge.held_addr")
    assert result.returncode == 0, result.stdout
    assert "HELD DATA RESET PASS" in result.stdout


def test_reset_net_fails(tmp_path):
    result = run(tmp_path, "rst_fab_n", "u_cfg_bridge.held_addr")
    assert result.returncode == 1
    assert "1 of 1 registers have an asynchronous reset" in result.stdout


def test_other_registers_are_not_judged(tmp_path):
    result = run(tmp_path, "tie", "u_cfg_bridge.held_*")
    assert result.returncode == 0, result.stdout


def test_unmatched_name_fails(tmp_path):
    result = run(tmp_path, "tie", "u_cfg_bridge.held_wdata")
    assert result.returncode == 1
    assert "no register in the netlist" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.v"), "u_x.y"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout

include = "signoff/trk_top.limits.toml"
design = "design.json"
# the decks and proofs of four 62,000-cell slices and 14 SRAMs in one GDS outlast the default time-outs
patience = 6

# workload power of release 1.2, against release 1.1's 250.6 mW
[[goal]]
figure = "power_mw"
max = 225

[files]
synth = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/1_2_yosys.v"
odb = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/6_final.odb"
gds = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/6_final.gds"

# The extra rules took over three hours on the flat top in run 11. The
# release bars leave them out above 10,000 cells, and each slice's own run
# keeps them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["sdc/trk_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trk_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/trk_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trk_slice"
lef = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/trk_slice.lef"
gds = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/6_final.gds"
lib = { slow = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/trk_slice_slow.lib", typical = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/trk_slice_typ.lib", fast = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/trk_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells a sequential beat from a non-sequential one, and the slave treats both as single transfers"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_rst_core_sync.stage*", "u_rst_fab_sync.stage*"]
modes = ["func"]
reason = "release only: each domain's reset is released through its own two-flop reset synchronizer, whose stages alone take the pin"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "the TAP reset is released through the TAP's own two-flop synchronizer in every mode"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift", "mbist"]
reason = "test_mode bypasses the core and fabric reset synchronizers, so the tester drives the resets from the pins and holds them static while clocks run"

# handshakes between clk_fab, clk_core and tap_tck
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req", "u_cfg_bridge.ack", "u_snapshot.handed", "u_snapshot.released", "u_snapshot.core_alive", "u_snapshot.waiting_core", "u_mbist_ctrl.running", "u_mbist_ctrl.done", "u_mbist_ctrl.slice_start[0]", "u_tap.mbist_start"]
reason = "request, acknowledge, buffer ownership and MBIST start and status levels, each through a two-flop synchronizer (trk_sync); u_mbist_ctrl.slice_start[0] is the MBIST active level, because synthesis merges the register active with the slice start bits, which are set and cleared with it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_addr", "u_cfg_bridge.reg_wdata", "u_cfg_bridge.reg_we"]
reason = "register access: address, write data and direction are written only with the request low and have no reset, so they stay stable from before the synchronized request rises until the core has taken them, across a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.resp_rdata", "u_cfg_bridge.resp_error"]
reason = "access done: read data and error are written only before the acknowledge rises and have no reset, so they stay stable until the fabric has taken them, across a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail"]
reason = "MBIST fail bits are written only while the run is in progress and have no reset, so they stay stable while the synchronized done is high, which is the only time that the TAP captures them"

[[crossing]]
scheme = "static"
from = ["u_mbist_ctrl.u_snap0_b.*", "u_mbist_ctrl.u_snap1_b.*"]
modes = ["func"]
reason = "port B's BIST inputs act only with B_BIST_EN high, which mbist mode alone sets, and then the clock mux gives port B clk_core; in functional mode the engine holds them idle"

[[crossing]]
scheme = "other"
from = ["u_slice_*.nco_data"]
reason = "the slice's timing view gives its registered NCO outputs a clear arc from rst_core_n; the word itself is launched by clk_core inside the slice, whose own run checks its reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# ports and modes that the locked limits leave open, as in the constraints
[[timing.port]]
name = ["clk_core", "clk_fab", "tap_tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_core_n", "rst_fab_n", "tap_trst_n", "test_mode"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["dump_*", "nco_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

# the ten supply taps of the chip ring, on TopMetal2 at the die's north and
# south edges; x follows the die of 4265.76 x 3413.34 um (floorplan log of run 17)
[power]
sources.VDD = [["TopMetal2", 426.58, 3411.84], ["TopMetal2", 2132.88, 3411.84], ["TopMetal2", 3839.18, 3411.84], ["TopMetal2", 1159.73, 1.50], ["TopMetal2", 2706.03, 1.50]]
sources.VSS = [["TopMetal2", 1279.73, 3411.84], ["TopMetal2", 2986.03, 3411.84], ["TopMetal2", 386.58, 1.50], ["TopMetal2", 1932.88, 1.50], ["TopMetal2", 3479.18, 1.50]]

include = "signoff/trk_slice.limits.toml"
design = "designs/trk_slice.json"
# the decks and proofs of about 62,000 placed cells and three SRAMs outlast the default time-outs
patience = 3

[files]
synth = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/1_2_yosys.v"
odb = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/6_final.odb"
gds = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trk_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trk_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/trk_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the slice is tested where it stands, so its bench builds the top's
# snapshot buffers too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "mbist"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset from the pin and holds it static while clocks run"

[[allow]]
what = "constant_output"
names = ["nco_data[56]"]
reason = "bit 2 of the NCO word's kind field; only kinds 0 to 3 are defined and sent"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# slice boundary budgets, as in the constraints
[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

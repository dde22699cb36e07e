include = "signoff/trk_top.limits.toml"
design = "design.json"
# the decks and proofs of four 62,000-cell slices and 14 SRAMs in one GDS outlast the default time-outs
patience = 6

[files]
synth = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/1_2_yosys.v"
odb = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/6_final.odb"
gds = "build/flow/trk_top/results/ihp-sg13g2/trk_top/base/6_final.gds"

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
what = "constant_output"
names = ["nco_data[56]"]
reason = "bit 2 of the NCO word's kind field; only kinds 0 to 3 are defined and sent"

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
# south edges; x follows the die of 4117.44 x 3296.16 um (floorplan log)
[power]
sources.VDD = [["TopMetal2", 411.7, 3294.66], ["TopMetal2", 2058.7, 3294.66], ["TopMetal2", 3705.7, 3294.66], ["TopMetal2", 1115.2, 1.5], ["TopMetal2", 2602.2, 1.5]]
sources.VSS = [["TopMetal2", 1235.2, 3294.66], ["TopMetal2", 2882.2, 3294.66], ["TopMetal2", 371.7, 1.5], ["TopMetal2", 1858.7, 1.5], ["TopMetal2", 3345.7, 1.5]]

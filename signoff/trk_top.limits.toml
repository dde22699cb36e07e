# trk_top: the tracker top level with four trk_slice partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                    # ceiling: twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 0.8                # top share of 2% at 1.25x peak power (1.6% at 1x), fed at the ten taps

[routing]
top_layer = "TopMetal1"          # top signals up to TopMetal1
top_supply_layer = "TopMetal2"   # TopMetal2 for power only

[timing]
max_delay_ns = 8.333             # no crossing or asynchronous input bound looser than one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.333                # 120 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "mbist"]
period_ns = 16.667               # 60 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "mbist"]
period_ns = 40.0                 # TAP at the tester's 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# correlator bank, abutting the west edge
[[timing.port]]
name = ["dump_*", "nco_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15.0

# fabric bridge across the die, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

# tester, south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# aid latency: L1 prompt dump in to the channel's L5 aid words out, without contention
[[goal]]
figure = "bench_max_aid_latency_cycles"
max = 19

# slice throughput: a pilot dump's 8 bins in 16/rotators cycles
[[goal]]
figure = "pilot_throughput"
value = "bench_pilot_dump_cycles * bench_bin_rotators"
max = 16

[[goal]]
figure = "bench_bin_rotators"
min = 1
max = 2

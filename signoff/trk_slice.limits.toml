# trk_slice: the tracker slice partition, placed four times in trk_top
kind = "block"
kit = "ihp-sg13g2"
cells = 100000                   # ceiling: twice the corrected estimate of 50,000 logic cells
                                 # (first estimate 17,000; area-mapped synthesis with NumBinRot = 1)

[limits]
ir_drop_pct = 0.8                # slice share of 2% at 1.25x peak power (1.6% at 1x), fed at its pins

[routing]
top_layer = "Metal5"             # slice signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # slice grid on Metal1 rails, Metal5 and TopMetal1

[timing]
max_delay_ns = 8.333             # no crossing or asynchronous input bound looser than one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.333                # 120 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# slice outline, fixed at RTL freeze: 1719.68 x 1286.30 um (52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 2212100

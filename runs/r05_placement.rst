Run 5: placement with the reworked slice
========================================

The slice RTL of commit c536ae4 (carry-save aiding scaler, compressed loop
integrator, one adder per arctangent step, ten arctangent iterations, clock
gates on rarely loaded registers) was taken through ``make top-place`` at
commit f3952f9, which ends placement at each level with a setup repair
round. The slice abstract came from the slice's repaired placement. Timing
is with the flow's constraints (scan_en and test_mode free), scan flops and
clock gates in, ideal clocks and estimated parasitics.

::

   trk_slice  corner slow, setup
   clk_core       WNS   -0.048 ns  TNS     -0.128 ns       6 failing endpoints
   trk_slice  corner fast, hold
   clk_core       WNS    0.001 ns  TNS      0.000 ns       0 failing endpoints
   trk_top    corner slow, setup
   clk_core       WNS   -0.242 ns  TNS     -0.250 ns       3 failing endpoints
   clk_fab        WNS    0.264 ns  TNS      0.000 ns       0 failing endpoints
   tap_tck        WNS    5.565 ns  TNS      0.000 ns       0 failing endpoints
   trk_top    corner fast, hold
   clk_core       WNS    0.024 ns

Worst register-to-register path of each group:

========== ==================== ================================================ ========
level      group                path                                             slack
========== ==================== ================================================ ========
trk_slice  SRAM read            u_bank_odd to u_cohacc.odd_captured              +0.618
trk_slice  rotator              u_binrot.sum_q to rot_q                          +0.001
trk_slice  aid                  u_aid pattern sum to bundle_code_aid             +0.219
trk_slice  loop                 u_disc.noise_channel to u_loop noise average     +0.024
trk_slice  arctangent           u_disc stage 3 to stage 4                        +0.099
trk_top    snapshot SRAM read   u_snap_1 port B to MBIST capture (clk_core)      +0.128
trk_top    snapshot SRAM read   u_snap_0 port B to ahb_hrdata (clk_fab)          +5.364
trk_top    merge                u_nco_merge.last_grant to merge_data             +0.000
trk_top    dump                 u_dump_dist queue to entry_data                  +0.025
trk_top    slice to top         u_slice_2 to u_dump_dist.entry_data              +1.029
========== ==================== ================================================ ========

Both levels are within the 0.42 ns (5% of the period) that placement may
miss by. The six failing slice endpoints and the three at the top are within
0.25 ns and are left to the repair after the clock tree.

================ ============ ============ ==========================
figure           trk_slice    trk_top      note
================ ============ ============ ==========================
logic cells      49,934                    at synthesis, no buffers
placed cells     58,379       14,113       buffers and ties included
cell area (um2)  946,973      253,163
die (um)         1713.9 x     3927.8 x     top ratio 1.249
                 1282.5       3145.0
================ ============ ============ ==========================

Four slices and the top's own logic place 247,629 cells, against the plan's
79,000 (the specification's size section gives the reasons).

Before and after, for the slice:

========== ============ ============
group      run 2 (ns)   run 5 (ns)
========== ============ ============
WNS        -4.418       -0.048
aid        -3.642       +0.219
loop       -2.712       +0.024
arctangent -4.418       +0.099
========== ============ ============

Run 2: first placement of both levels
=====================================

The slice (NumBinRot = 1, RTL of commit 9509da1, arctangent at three
iterations a stage) was placed at 52% starting utilization with scan flops,
and the top placed the slice's abstract from that database.

::

   corner slow, setup
   clk_core       WNS   -4.418 ns  TNS  -1623 ns    1671 failing endpoints
   corner fast, hold
   clk_core       WNS   -0.272 ns

================================ ======================================== ========
group                            worst path                               slack
================================ ======================================== ========
SRAM read                        u_bank_even to u_cohacc capture          +0.573
rotator                          u_binrot.sum_i to rot_i                  -0.005
accumulate                       u_cohacc.ops to sum_i                    -0.030
aid                              u_loop.carrier_word to u_aid (11.37 ns)  -3.642
loop                             u_loop.l2_integrator to carrier_word     -2.712
arctangent                       u_disc stage to stage                    -4.418
================================ ======================================== ========

At the top, clk_core ended at -5.332 ns and clk_fab at -2.972 ns. The worst
paths ran from ahb_haddr straight into the snapshot SRAMs' port B, whose
address was taken from the address phase. In mbist mode port B runs on
clk_core, so a 9.0 ns input budget met an 8.333 ns crossing bound.

Causes and fixes:

- Arctangent: each iteration is a 26-bit add whose sign steers the next.
  Three dependent iterations came to 15.9 ns in a synthesis of the unit
  alone, so the specification now takes ten iterations in five stages of two
  (commit 892cfd2). The residual angle is below 22 units of 2 pi / 2^16.
- Aiding scaler and loop filter: constant multiplies and shifted sums were
  written as chains of adds. They are being rebuilt as carry-save compression
  with one carry-propagate add a stage.
- Top: port B's read controls are being registered in the fabric domain, at
  one more wait state.
- The AHB slave was placed 300 um west of the east band, which the floorplan
  check reports. Region guides failed in detailed placement (DPL-0036).

The slice outline from this run is 1,747.7 x 1,304.1 um of core, against the
plan's first estimate of 1,310 x 1,045 um, because the cell area is 835,043
um2 rather than the estimated 357,000.

Runs 34 to 36: the clock tree of release 1.2
============================================

Release 1.1 drew 250.6 mW at trk_top on the workload (run 33), and release
1.2 must draw at most 225 mW with every other target held. The breakdown
of run 33 (Power grid, section Power at the workload) put half of each
slice's 54.98 mW in its clock tree, which the tree builder had built of
sg13g2_buf_16 at every level (2,071 of its 2,079 cells), and another
22.29 mW in the clock pins of the registers. The flow now gives the
builder sg13g2_buf_4 for the leaves and sg13g2_buf_8 above them
(flow/lib/cts.mk). The RTL, the constraints, the outlines and the pins
are release 1.1's.

Estimates at the clock tree stage
---------------------------------

Each candidate tree was built on run 33's placed slice and judged by
OpenROAD's report_power with the workload's activity and placement
parasitics, which reads 55.16 mW on run 33's own tree against signoff's
54.98 mW.

============================================ ========= =========== ========== ==============
slice clock tree                             power mW  clock mW    slew (ps)  setup (ns)
============================================ ========= =========== ========== ==============
sg13g2_buf_16 throughout (run 33)            55.16     27.48       155.1      +0.001
sg13g2_buf_8, 100 um apart                   44.28     16.66       not read   -0.089
sg13g2_buf_8, 200 um apart                   43.67     16.05       144.6      0.000
sg13g2_buf_4 leaves, sg13g2_buf_8, 200 um    39.44     11.95       122.8      -0.016
sg13g2_buf_4 leaves, sg13g2_buf_8, 100 um    40.34     12.84       130.8      +0.001
sg13g2_buf_4 throughout, 200 um              38.04     10.54       185.7      +0.001
sg13g2_buf_2 leaves, sg13g2_buf_4, 200 um    36.48     9.20        177.6      +0.002
============================================ ========= =========== ========== ==============

The slew is the worst at a register clock pin at the typical corner, and
signoff's bound is 150 ps there. The trees without sg13g2_buf_8 were
dropped for it. On run 33's placed top, the mixed tree at 200 um took the
top's own cells from 30.79 to 22.50 mW, with setup after the tree stage at
-0.715 ns against -0.988 ns.

Run 34: make signoff at 3a9e6d7
-------------------------------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` ran from an
empty build folder in a clean checkout of 3a9e6d7 (the mixed tree at
200 um), 09:54 to 12:24. Final databases: slice MD5 fd094d07, top
e55417b0.

- trk_slice: SIGNOFF FAIL, 26 checks passed, 39.32 mW. Failed: fanout
  and setup::

     fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_disc.g_stage[2].stage_clk/X 16 (at most 8), clkbuf_0_u_disc.g_stage[3].stage_clk/X 16 (at most 8)
     fail setup/func/slow_1p08V_125C: -0.060665 ns (at least 0), u_in.main_data[16]$_DFFE_PN0P_/Q to u_disc.g_stage[1].stage_reg[65]$_DFF_PN0_/D; 4 of 16278 endpoints miss, by 0.1087 ns in all

- trk_top: SIGNOFF FAIL on the level check alone (the slice's verdict),
  28 checks passed. Power 179.8 mW, goal of 225 mW met. Setup
  +0.110 ns, hold +0.056 ns, clock slew 112.74 ps, port skew 0.317 ns on
  clk_core and 0.264 ns on clk_fab, IR drop 0.40% on VDD and 0.41% on
  VSS, DRC, LVS, mutants and the RTL proof passed.
- Own checks: the scan shift (2,185 s), reset (41 s) and MBIST (361 s)
  simulations, the clock report and the current-density and floorplan
  checks passed. Flat timing failed on the slice's own path (-0.056 ns,
  12 endpoints). The antenna check failed on both GDS on one gate of an
  sg13g2_o21ai_1 at 200.3, first over at Metal4, which OpenROAD's check
  passes.

Three gated trees of u_disc hold 60 to 68 registers in a region of about
220 x 160 um. With buffers 200 um apart the builder put no buffer at the
branch points of their upper levels, and the first buffer drove the 16
leaf buffers itself. Run 33's spacing of 100 um builds those levels, and on
the placed slice no clock buffer then drives more than 8 pins, for 0.9 mW
more a slice (455852c). The setup miss is the slice's longest path, from
the input unit into the first stage of the discriminator's divider,
whose capture registers behind their clock gate came 0.18 ns earlier than
the launch register. The route stage's second ECO round ended at +0.091 ns
on the first round's extraction. The antenna repair of the route stage's
ECO now keeps a margin of 5% for one round (455852c).

Run 35: the slice again from its clock tree
-------------------------------------------

Run 35 built the slice from run 34's placement with 455852c's clock tree
and antenna margin (``make NUM_CORES=12 slice-final``, 12:38 to 13:16),
then began its whole signoff run and the antenna check. No clock buffer
drove more than 8 pins (electrical passed), and the antenna check passed
on its GDS. Setup missed again on the same path::

   fail setup/func/slow_1p08V_125C: -0.092773 ns (at least 0), u_in.main_data[21]$_DFFE_PN0P_/Q to u_disc.g_stage[1].stage_reg[65]$_DFF_PN0_/D; 6 of 16278 endpoints miss, by 0.3098 ns in all

The route stage's first ECO round ended at -0.105 ns and its second, which
only resizes, read +0.017 ns on the first round's extraction, so the path
is at the end of what repair can do with this clock skew. OpenROAD on run
35's final slice and slow extraction read the same -0.09 ns into the first
divider stage, and the stages' own paths with room to spare:

=================================== ==============
paths                               worst slack
=================================== ==============
into stage 1 (from u_in)            -0.09 ns
stage 1 to stage 2                  +0.20 ns
stage 2 to stage 3                  +0.44 ns
stage 3 to stage 4                  +0.13 ns
out of stage 4 (u_disc.arct_phase)  +0.91 ns
=================================== ==============

The five stages' clock gates are now balanced to 0.2 ns after the free
registers (b98251f, Clocking, section Clock gating). Run 35's signoff run
and the top built on its views were stopped once this was found.

Run 36: the slice with the divider stages clocked later
-------------------------------------------------------

Run 36 built the slice again from its clock tree at b98251f (16 gate
buffers in place of 6) and ran its whole signoff run and the antenna
check.

The slice flow ran 13:30 to 14:07 and its signoff run 14:07 to 14:51.
Final database MD5 9bb68e9d. The run was made without ``--record``, so
its record check compared it with release 1.1's figures in
runs/signoff.csv and failed on them alone::

   fail cell_area_um2: 1.0076e+06, recorded as 1.0582e+06 (within 2.12e+04)
   fail power_mw: 40.343, recorded as 54.983 (within 1.1)
   SIGNOFF FAIL trk_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, DRC with the extra rules (2,678 s) and LVS
among them. Setup is +0.025 ns at the slow corner (u_in.tap_read_ptr into
u_disc.tap_stage_magnitude), hold +0.048 ns at the fast corner, clock slew
97.1 ps, port skew 0.214 ns, IR drop 0.059%, power 40.34 mW (clock
12.89 mW). The antenna check passed on its GDS (no gate over 200). A run
with ``--record`` followed, and the top was built again on run 36's views
from run 34's placement.


Before and after
----------------

Power is signoff's at the workload, typ 1.20 V 25 C. Placed cells are
signoff's count.

=========================== ============ ============ ============ ============ ============
figure                      slice run 33 slice run 34 slice run 36 top run 33   top run 34
=========================== ============ ============ ============ ============ ============
power (mW)                  54.98        39.32        40.34        250.62       179.82
clock (mW)                  27.36        11.88        12.89        17.43        9.40
sequential (mW)             22.29        22.11        22.11        12.04        11.92
combinational (mW)          2.79         2.79         2.80         1.17         1.17
macro (mW)                  2.54         2.54         2.54         219.99       157.33
setup (ns)                  +0.013       -0.061       +0.025       +0.062       +0.110
hold (ns)                   +0.051       +0.055       +0.048       +0.064       +0.056
placed cells                60,762       60,488       60,865       18,917       18,814
cell area (um2)             1,058,214    999,825      1,007,607    348,160      329,337
=========================== ============ ============ ============ ============ ============

What was not run: a ``make signoff`` from an empty build with the fixes of
runs 35 and 36, the top on run 36's slice, the release runs and ``make
handoff``.

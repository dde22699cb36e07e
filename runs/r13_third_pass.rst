Run 13: third pass, make signoff as one command
===============================================

Both levels were rebuilt from the RTL with the fixes that run 12 called for,
and ``make signoff`` ran as one command in the main build folder: the slice's
whole sign-off run alongside the top's flow, then the top's whole run, with
the netlist simulations alongside it, then the other own checks. The slice
flow is at commit fb2ba42, its views at 4df2959, and the top's flow and
sign-off configuration at 73d85c3.

Slice
-----

Run 12's worst path had been read as logic in the DLL divider step. It was
mostly a chain of 72 single-fanout repair buffers, which the post-tree
repair had strung on one net of the path during its TNS passes::

   5.3767 ^ rebuffer26265/X (sg13g2_buf_1)
   ...                                         (70 more, about 0.11 ns each)
  10.9175 ^ rebuffer26218/X (sg13g2_buf_2)
  11.1232 ^ u_disc.dll_pair_denominator[5]$_DFFE_PN0P_/D
  -1.2211   slack (VIOLATED)

The post-tree step now takes out every chain of three or more such buffers
and repairs again without buffering (three chains of 4, 8 and 48 on run
12's placement, five buffers on this one). The same path also lost 0.45 ns
to the clock gates' registers, which the tree clocked early. Gates whose
registers lead the free registers by more than 60 ps now get clock buffers
ahead of their clock pin (five in this run, leaving the gated registers
-0.056 to +0.124 ns from the free ones), and the tree is built without dummy
loads, which had put 16 loads on one gated net.

::

   SIGNOFF FAIL trk_slice (not signed off): 25 passed; failed: drc, electrical; open: slack

========================== ============================ ============================
check                      run 12                       run 13
========================== ============================ ============================
setup, slow corner         -1.221 ns, 147 endpoints     -0.187 ns, 23 endpoints
hold, fast corner          (not read)                   +0.054 ns
clock insertion, slow      spread 1.159 ns (flat, run   2.151 to 2.437 ns, spread
                           11)                          0.287 ns
clock fanout               16 at a gated net            at most 8
DRC                        2 NW.b1                      clean
gate-level testbench       workload only                all eleven runs, both
                                                        netlists
mutants                    18 of 30, control 16 of 20   28 of 30, control 19 of 20
power, workload            58.0 mW                      55.0 mW
========================== ============================ ============================

The drc and electrical checks failed only on pending rows with nothing left
under them (NW.b1 and the clock fanout), which have been removed. The 2.5 um
row keep-off on every SRAM edge cleared NW.b1.

The remaining setup miss runs from u_disc.noise_channel through the noise
average select and a 24-bit ripple sum into dll_pair_denominator. The flow
read +0.057 ns on its own extraction of the same database and signoff
-0.187 ns. The flow's parasitics were nominal, and signoff reads the slow
corner with the extraction's capacitance times 1.12.

Top
---

The top was built on run 13's slice views with the ring margins widened from
120 to 200 um, long clock wires buffered after the tree (at most 250 um), the
snapshot SRAMs' clock still on the tree, and the ECO's new steps: drivers
over their capacitance or slew limit upsized or buffered on the extracted
parasitics, and antenna repair after the ECO's routing.

::

   SIGNOFF FAIL trk_top (not signed off): 20 passed; failed: gatesim, antenna, drc, lvs, slack, clocks, levels; open: mutants, ir, electrical

========================= ================================= =================================
check                     run 12                            run 13
========================= ================================= =================================
gate-level testbench      BENCH FAIL from random starts     pass, both netlists
antenna                   74 nets, worst 977.98             clean
clock slew, typical       304 ps, 28 pins                   clean
clock port skew           within 0.5 ns                     0.846 ns on clk_fab (22 of 101
                                                            registers), 0.603 ns on clk_core
setup, func               -0.359 ns (reset to u_slice_1)    -0.585 ns, u_snap_1 A_DOUT to the
                                                            MBIST capture registers
setup, mbist              -0.092 ns                         -0.775 ns, u_snap_1 B_DOUT to the
                                                            port B capture registers
hold                      clean                             -0.090 ns, one endpoint
slew, slow corner         4 pins, worst 2.608 ns            29 pins, worst 4.468 ns
capacitance, slow corner  17 pins, worst 408.7 fF           8 pins, worst 456.5 fF
static IR drop            0.97% VDD, 0.94% VSS, without     7.92% VDD, 5.22% VSS, with each
                          the slices' current               slice's 54.98 mW
mutants                   24 of 30                          24 of 30 (80%, 85% needed)
========================= ================================= =================================

The views written with test_mode low removed the 3.15 ns reset-bypass arc,
and the reset path to the slices no longer binds. The buffered clock wires
cleared the clock slew limit but the extra levels spread the fabric clock's
registers beyond the port skew bound. The snapshot SRAMs' port A clock came
out 0.73 to 0.94 ns behind its capture registers at the slow corner, and
their read paths miss. The ECO's resizing buffered a slice or SRAM output
once in each of its three rounds, since a buffered net kept its old
parasitics, and the slew and capacitance misses grew.

The IR figures are the main finding. Runs 11 and 12 drew no current at the
slices, because no slice run on the same GDS had given their power. Run 13
counts each slice with its own run's 54.98 mW, and the whole grid then sits
79 to 95 mV below the taps, with 138 mA in the channel's VDD strap and
121 mA along the north rail. The grid plan's margins do not carry the
slices' current, and the grid needs a redesign for about 210 mA a net.

The gatesim and antenna checks failed only on pending rows that no longer
had anything under them. DRC did not finish: the kernel's out-of-memory
killer stopped the back-end deck's KLayout (13.6 GB resident) while the
slice's ECO, the second top build and the netlist simulations ran beside
it, and the check reports the stop as an error after 6,688 s. The main rules
of the top have therefore still not been judged. LVS compared the top but
would not accept the slice inside it, because the slice's own run of run 13
ended in FAIL (on its two stale pending rows), and the level check failed
for the same reason. The top's coverage is 98.4% of lines and 97.7% of
branches, and its power 250.1 mW with the slices counted.

Own checks
----------

=================== =========================================================
check               run 13
=================== =========================================================
scan shift          pass: both slice chains (460 s) and all ten top chains
                    (3,543 s) shift their pattern unchanged
reset, four-state   pass, 79 s
MBIST               pass on both final netlists, all 14 SRAMs, 489 s in all
floorplan           pass at both levels
clock report        pass; flat clk_core registers 4.173 to 5.056 ns, the
                    slices' 0.2 to 0.4 ns after the top's
flat timing         FAIL: -0.585 ns in func, -0.244 ns across the slice
                    boundary, hold -0.090 ns, and -2.904 ns on rst_core_n's
                    bound in shift and mbist
current density     slice pass (worst 0.238); top FAIL, 73 segments over,
                    worst 6.34 on a single-cut TopVia2 at the channel
=================== =========================================================

The layout picture runs/trk_top_route.png is this run's top.


Run 11: first whole sign-off run of both levels
================================================

Both levels were rebuilt from a clean build folder by ``make slice-final``
(ten cores, the slice at commit 0b5165a) and ``make top-final`` (the top at
commit 57cd5cb), and each final database went through one whole ``signoff
run`` (the slice's configuration of commit 0b5165a, the top's of 57cd5cb). The slice's route
stage and timing ECO repeated run 9 exactly (setup +0.006 ns and hold
+0.051 ns after the ECO by the flow's own timing). The top reached a GDS only
on its second attempt, after the band's rows beside the slices were removed.

trk_slice
---------

::

   SIGNOFF FAIL trk_slice (not signed off): 23 passed; failed: mutants, structure, drc, slack, electrical, record

======================== ========================================================
check                    result
======================== ========================================================
bench, gatesim           pass (the top's testbench, and the slice's netlists)
coverage                 92.1% of lines, 92.7% of branches
equiv, rtl, crossings    pass
placement, routing, lvs  pass, no router violation
antenna, grid            pass
power                    57.6 mW on the workload (clock tree 29.7 mW)
ir                       0.21% (2.58 mV) on VDD
drc                      2 of NW.b1 (p-well width 1.8 um between n-wells)
slack                    setup -1.178 ns in func and mbist at the slow corner,
                         71 endpoints; hold +0.043 ns
electrical               capacitance of 84.7 fF at two state SRAM outputs
                         (limit 64 fF)
structure                nco_data[56] a constant output
mutants                  18 of 30 caught (85% needed), control 16 of 20 (80%)
record                   no row in runs/signoff.csv yet
======================== ========================================================

The setup miss runs through one buffer::

   2.5770 ^ place23303/X (sg13g2_buf_4)
   3.7217 ^ fanout25870/X (sg13g2_buf_1)      222.2 fF, slew 1.402 ns
   10.6973 v u_disc.divide_remainder[34]$_DFFE_PN0P_/D
   -1.1779 slack (VIOLATED)

fanout25870 was added by the route-stage ECO's design repair, which sized it
on an estimate of its new wire. Routed, the net carries 180 fF. The flow
printed its last slack before that net was extracted, so the miss showed
only at sign-off. The two state SRAM outputs drive wire buffers 300 um away
on 72 fF of routed wire, which the ECO's repair, working on the estimate,
took for 63 fF. Both call for the same fix: the ECO now runs two rounds, each
on a fresh extraction, and repairs with a 20% margin on capacitance and slew.

The two NW.b1 markers sit where the rows below bank even and above bank odd
end 1.44 um from the SRAM, whose n-well reaches its edge at x = 1315.4 um.
Rows now keep 2.5 um from an SRAM's long edges.

nco_data[56] is bit 2 of the NCO word's kind field, which is zero by the
interface specification, and is now listed with that reason. The mutant
survivors are listed in the pending rows; they need better tests.

trk_top
-------

The top's first attempt stopped at its final report, since the band's rows
beside the slices had no VDD rail::

   [WARNING PSM-0039] Unconnected instance FILLER_514_982/VDD at location (591.840um, 1976.940um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid's 4 um halo round each slice removed the rail 2.68 um from the
slice. A smaller halo left the rails unconnected to TopMetal1 (PDN-0179), so
those rows are now removed instead. Before its whole run the top's crossings
were listed by scheme from the drafts of a crossings-only run, which then
passed in every mode.

======================== ========================================================
check                    result
======================== ========================================================
bench, equiv, crossings  pass
coverage                 pass
placement, grid, power   pass
macros, sdc, constrained pass, and exceptions pass
structure                HTRANS[0] unread (now listed with its reason)
gatesim                  BENCH FAIL from random starts 2 and 3, synthesized and
                         final netlists
antenna                  14 nets, worst slice_dump_data[200] at 447.84
routing                  a VDD to VSS short on TopMetal1 at (2881.1, 3280.2) um
electrical               slew 3.118 ns at 69 pins, 433.2 fF at 46 pins
slack                    setup -0.110 ns (nco_ready to u_nco_merge), one endpoint
clocks                   clock slew 231 ps at the typical corner, 17 pins
ir                       0.96% on VDD, 0.93% on VSS (0.8% allowed)
======================== ========================================================

The short is the VSS tap stub at x = 2882.2 um, which drops to TopMetal1
under the outer VDD rail exactly where the NE slice's VDD strap is carried
up to that rail. The tap now clears the other net's feed under its stub.
The gate-level failures come from clock-gated registers in the slice that
keep their start value when a slice sees no falling reset edge (the pending
row gives the cause and the fix that passed on the RTL). The electrical
misses are on the long nets from dump distribution to the east slices, which
the ECO's repair had estimated short. The IR drop is worst in the band's
west end, the farthest point from the taps on both edges.

DRC, LVS, the RTL proof, the mutant draw and the level check of the top were
still running when these results were taken, and are not counted as run.

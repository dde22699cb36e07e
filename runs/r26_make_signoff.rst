Runs 26 and 27: make signoff with the slice output repeaters, and the clock slew split
======================================================================================

Run 26
------

Started from an empty build folder on 15 cores, in two make commands on
one build. ``make NUM_CORES=12 slice-abstract`` at commit af35959 built
the slice from RTL to its three corner views (19:38 to 21:17); then
``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` at commit
c8923f8 (the slice output repeaters, Floorplan, section Slice output
repeaters) went on from there. No slice input differs between the two
commits, so make redid no slice stage; a single ``make signoff`` at
c8923f8 would have built the same stages. Every slice database, from
synthesis to the final stage, had the same checksum as run 23's.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice synthesis to detailed      58 min       the same databases as run 23
route
slice ECO rounds 1 and 2         32 min       the same as run 23
slice final stage and views      7 min        three corner views, each its own run
slice whole signoff run          101 min      SIGNOFF PASS, 29 checks passed; DRC
                                              with the extra rules 6,013 s
top synthesis to placement       6 min        412 slice output repeaters; placement
                                              repair 3,117 buffers in 603 nets
                                              (run 25: 3,324 in 782)
top clock tree                   43 min       port B tap 0.440 ns ahead
top global route                 2 min
top detailed route               19 min       no violation
top ECO round 1                  10 min       -0.655 ns extracted, -0.079 ns after
                                              (u_slice_0/scan_en)
top ECO round 2                  6 min        -0.100 ns extracted, -0.075 ns after
top port register round          5 min        clk_core's 196 port registers -0.244 to
                                              +0.286 ns about 3.649 ns, clk_fab's 102
                                              -0.029 to +0.242 ns; none moved
top final stage and GDS          4 min
================================ ============ ========================================

The slice's whole run (``--record``) repeated run 23's figures: setup
+0.018 ns, hold +0.056 ns, 54.98 mW, IR drop 0.084% (1.007 mV), mutants
27 of 30 and 19 of 20 in control, coverage 99.5% of lines and 99.4% of
branches, DRC with the extra rules and LVS clean. Its ``signoff run
--release`` (``-j 3``, in a folder of its own, started once the whole run
had ended) gave::

   SIGNOFF PASS trk_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow's worst setup path at the top after its ECO rounds is again
u_slice_0/scan_en, which the flow times at the core clock's period and
signoff only in shift.

While make ran the netlist simulations, the top's ``signoff run
--release`` ran on the same final databases in a folder of its own. All
its groups up to mutants passed, slack (63 items: setup and hold at every
corner in func, shift and mbist), ir, LVS, gatesim, coverage and mutants
among them, but one failed::

   FAIL  clocks  slew/func/typ_1p20V_25C: 156.08 ps (at most 150),
                 u_nco_merge.skid_data[51]$_DFFE_PN0P_/CLK; 6 of 2644 pins over
                 (the same in shift and mbist)

The tree stage had moved seven of the NCO merge's port registers up to
``clknet_6_39_0_clk_core_regs``, whose ``sg13g2_buf_16`` stands some
850 um east of them (181.0 to 191.4 ps at the slow corner). Run 25 had
read 144.8 ps as its worst, under the same bound. The release run was
stopped before its DRC, and the make during the top's scan shift
simulation (the slice's chains had passed), since the top's verdict on
these databases could only fail. The top's last route stage now splits
such nets (commit d6a36ad; Clocking, section Port registers).

Flat timing (scripts/flat_timing.py) ran on these netlists with the
release run's parasitics while that run went on. It met every bound::

   mode   corner  setup WNS  hold WNS
   func   slow       0.023     0.220
   func   fast       3.193     0.036
   shift  slow       2.332     0.220
   mbist  slow       0.023     0.220

The worst path across the slice boundary at the slow corner is now
u_slice_3's cfg_ack into u_cfg_bridge.resp_rdata[25] at +0.390 ns (run
25: u_slice_1's, -0.033 ns). The script's verdict was FAIL only because
the release run had not yet written its report, from which it takes the
top's own figures to compare.

Run 27
------

Run 26's databases through the top's last route stage at commit d6a36ad,
by ``make NUM_CORES=8 top-final`` in a build folder of its own with run
26's second ECO round marked old (``-o``), and run 26's slice beside it.
The stage read every register's clock slew on its own extraction at the
slow corner, split two nets, seven NCO merge port registers at 181.0 to
191.4 ps behind ``trk_clock_split_1`` and three NCO output registers at
165.2 to 165.6 ps behind ``trk_clock_split_0``, and routed the four nets
again with no violation; the stage and the final stage took 10 minutes.
On signoff's typical parasitics the worst register clock pin then reads
116 ps (``u_nco_merge.nco_data[23]``), and the skid registers 29 ps.

Run 27's whole signoff run (``--record``, with run 26's slice output
beside it), started at 00:08 and ended at 01:01::

   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ ============================================
figure                           run 27 (run 25)
================================ ============================================
setup, slow corner               +0.173 ns in mbist, +0.382 ns in func,
                                 +2.778 ns in shift (+0.019, +0.019, +2.942)
hold, fast corner                +0.060 ns (+0.038)
clock port skew                  0.286 ns on clk_core, 0.242 ns on clk_fab
                                 (0.364); clock slew 115.97 ps at typical
                                 (144.8)
electrical                       no pin over slew, capacitance or fanout
power at the workload            250.6 mW, each slice at 54.98 mW (250.7)
IR drop                          VDD 0.52% (6.20 mV), VSS 0.58% (6.92 mV)
cells                            12,530 logic cells at synthesis (13,698
                                 with buffers), 18,875 placed (18,736)
coverage                         98.4% of lines, 97.7% of branches
mutants                          27 of 30, 18 of 20 in control
DRC (main rules), LVS, routing,  clean
antenna, levels
================================ ============================================

Mbist's setup figure is the snapshot SRAM port B read in mbist (finding
R7); func's worst is now inside the cfg bridge's request synchroniser,
no longer the slice's cfg_ack.

The own checks on run 27's databases with run 26's slice (``make
own-post`` in run 27's folder, after the whole run):

==================== =====================================================
check                result
==================== =====================================================
floorplan            pass at both levels
current density      pass at both levels, none over, none unchecked; top
                     worst 0.722 (a VDD cell pin), slice worst 0.343
clock report         pass
flat timing          pass: setup +0.023 ns at slow in func and mbist (a
                     path inside a slice), hold +0.055 ns at fast,
                     rst_core_n's bound met in shift and mbist
                     (+2.335 ns); worst path across a slice boundary
                     +0.390 ns
==================== =====================================================

The netlist simulations of run 27's netlists with run 26's slice
(``make own-sims``, started with the whole run) passed: the scan shift
through all ten chains (3,951, 3,950, ..., 2,417 and 175 flops) in
4,659 s, the four-state reset check in 70 s, and the MBIST of all 14
SRAMs with the stuck-bit runs, each naming exactly its SRAMs, in 669 s.

The top's ``signoff run --release`` on run 27, in a folder of its own
after the whole run, alongside the simulations and the own checks::

   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults

With the slice's release run on run 26 (SIGNOFF PASS, 30 checks), both
levels' release runs pass on these databases, and every own script
passes. Release 1.0 still is not signed off: the one ``make signoff``
from an empty build, run 26, gave its top a clock slew miss, and run 27
took that top through the repaired last route stage in a build folder of
its own.

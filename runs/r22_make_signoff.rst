Runs 22 to 25: make signoff with the slice reset tree, the centred strap drops and the port registers
=====================================================================================================

Run 22
------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` from an empty
build at commit f7601be (the slice's reset tree and the top's strap drops
of six columns on the strap's centre line), on 15 cores.

The slice's first route-stage ECO round estimated +0.092 ns after its
repair, and the extraction after it read -0.487 ns, on the input unit's
select tree: a ``sg13g2_buf_1`` fanout buffer with 123 fF of routed load,
which the first round had timed without parasitics. The second round then
only resized drivers over their slew or capacitance limit, so the make was
stopped. The second round now also resizes gates on setup paths at both
levels, without adding or removing a buffer (commit e04846c), and make
signoff was started again on the same build at that commit. Every slice
stage up to the detailed route had the same inputs, and the detailed
route's database was the same byte for byte, so the slice went on from its
first ECO round.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice ECO rounds 1 and 2         about 40 min round 2 resized 9 gates, +0.106 ns
                                              estimated, 73 nets rerouted
slice whole signoff run          73 min       SIGNOFF PASS, 29 checks passed
top synthesis to GDS             58 min       clock tree 10 min, detailed route 12 min
================================ ============ ========================================

The slice's whole run (``--record``) passed: setup +0.018 ns at the slow
corner, hold +0.056 ns at the fast corner, 54.98 mW at the workload, IR drop
0.084% (1.007 mV), 60,757 placed cells and 50,194 logic cells at synthesis,
mutants 28 of 30 and 19 of 20 in control, coverage 99.5% of lines and 99.4%
of branches, DRC with the extra rules clean, LVS clean. Its reset tree
gives the slice view's rst_core_n setup arc at 1.29 ns, against 4.19 ns in
run 21's views.

The top's flow ended with its second ECO round's estimate at -0.414 ns on
u_slice_N/scan_en. The flow times scan_en at the core clock's period, since
its constraints leave the enable free so that shift paths get hold repair;
signoff times scan_en only in shift, at 40 ns, where it meets. This is a
known weakness of the flow's setup figure at the top, not a miss.

While the netlist simulations ran, the top's timing and layout groups were
run on the routed top in a folder of their own (``--only`` with slack,
clocks, electrical, parasitics, corners, constrained, exceptions and sdc),
and its ir alone with the slices' power from the slice's whole run::

   PASS  slack   setup +0.122 ns, hold +0.053 ns
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 0.5815 ns (at most 0.5),
                 u_nco_merge.skid_data[7] at 4.583, mean 4.002; 27 of 196 port registers over
                 (the same in mbist)
   PASS  ir      VDD 0.52% (6.22 mV, 4.20 mV on average), VSS 0.57% (6.89 mV, 4.70 mV)

Electrical, parasitics, corners, constrained, exceptions and sdc passed.
The own current-density check passed at both levels on these current files
(top: no element over, none unplaced; worst a cell supply pin on VDD
Metal1 at 0.861 of its bound), and the floorplan check passed at both
levels. The machine was replaced while the netlist simulations ran, and
the build folder went with it: run 22 has no whole signoff run of the top,
no netlist simulation and no flat timing.

The port skew of run 22 is the finding that changed the flow next. The
clock-tree stage had moved port registers up the tree against the mean of
the port registers alone, but signoff counts each port register from the
clock's mean arrival over all its registers, the mean from which the port
budgets count (Clocking, section Port registers). In run 23's clock-tree
stage, on the flow's estimate at the slow corner, clk_core's 194 port
registers arrive at 4.534 ns on average and its 2,417 registers at
4.345 ns, so the old step let the port registers sit about 0.19 ns late
before any routing. The step now takes the clock's mean and climbs up to
three levels (commit c340c08).

Run 23
------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` from an empty
build, on a new machine whose build folder was empty, started at commit
e04846c. The top's clock-tree stage ran at commit c340c08 (port registers
against the clock's mean, up to three levels), which was taken into the
checkout before the top's flow began; no slice input differs between the
two commits. Times are wall-clock; a trial of the port register step on
the slice's clock-tree database shared the machine during the slice's
detailed route.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice synthesis to placement     11 min       50,194 logic cells
slice clock tree                 6 min
slice global route               4 min
slice detailed route             39 min       no violation
slice ECO round 1                17 min       -0.268 ns extracted, +0.092 ns estimated,
                                              956 nets rerouted
slice ECO round 2                13 min       -0.487 ns extracted, 9 gates resized,
                                              73 nets rerouted
slice final stage and views      7 min        three corner views, each its own run
top synthesis to placement       9 min
top clock tree                   37 min       104 of clk_core's 194 port registers
                                              moved; -0.160 to +0.700 ns from the mean
top global route                 3 min
top detailed route               stopped
slice whole signoff run          106 min      SIGNOFF PASS, 29 checks passed
================================ ============ ========================================

Every slice stage repeated run 22's: the slice's whole run (``--record``)
passed with the same timing, power, IR and cell figures, setup +0.018 ns,
hold +0.056 ns, 54.98 mW, IR drop 0.084% (1.007 mV), 60,757 placed cells,
with mutants 27 of 30 (90%) and 19 of 20 in control, and DRC with the
extra rules clean (the run's DRC ended after 6,334 s). Its ``signoff run
--release``, in a folder of its own, gave SIGNOFF PASS with 30 checks. The MBIST of the slice netlist (scripts/netlist_sim.py, level
slice) passed in 81 s, with each stuck-bit run naming its own SRAMs.

On the flow's estimate after the tree, clk_core's 194 port registers
arrived at 4.534 ns on average and its 2,417 registers at 4.345 ns. The
moves against the clock's mean went up to 0.70 ns after it: the NCO
merge's leaves hang 800 to 900 um west of their tree buffer, behind four
wire buffers that the buffering of long clock wires had put on that wire
(a ``sg13g2_buf_2`` and two ``sg13g2_buf_8`` among them, 0.83 ns from the
tree buffer to the leaves), and registers moved onto those nets loaded
them and made the leaves below later still. The top's flow was stopped in
its detailed route, since its port skew could only fail, and the make was
stopped once the slice's whole run had ended. The port register step then
got its upsizing of wire buffers and its three passes (commit d5820fd,
Clocking, section Port registers).

Run 24
------

The top again from its clock tree at commit d5820fd, on run 23's slice and
run 23's top placement, by ``make NUM_CORES=12 top-final`` in a build
folder of its own with the top's placement marked old (``-o``); every
stage before the clock tree had the same inputs at both commits. The
slice's signoff output of run 23 stands beside it for the top's run.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
top clock tree                   36 min       37 wire buffers made sg13g2_buf_16;
                                              188 moves of clk_core port registers in
                                              three passes; -0.201 to +0.308 ns from
                                              the mean (before: -0.150 to +0.464)
top global route                 2 min        -0.776 ns estimated, hold -0.021 ns
top detailed route               26 min       no violation
top ECO round 1                  10 min       -1.230 ns extracted, -0.144 ns after;
                                              287 nets rerouted
top ECO round 2                  5 min        -0.144 ns extracted, one gate resized,
                                              8 nets rerouted
top final stage and GDS          4 min
================================ ============ ========================================

The clk_fab port registers lay within 0.034 ns of their clock's mean and
none moved. On the second round's extraction the flow's worst setup paths
are u_slice_2/scan_en (-0.144 ns) and u_slice_0/scan_en (-0.028 ns), which
the flow times at the core clock's period and signoff only in shift, and
``u_mbist_ctrl.u_snap1_b.captured[15]``, the capture of snapshot port B in
mbist (-0.088 ns after the first round), which the second round resized.

Run 24's whole signoff run (``--record``, in run 24's own folder, with
run 23's slice output beside it) was started once the top's GDS was
written. Its first groups passed, the slack among them (setup and hold at
every corner in func, shift and mbist), and ir passed, while clocks
failed on one register::

   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 0.50703 ns (at most 0.5),
                 u_snapshot.u_to_core.q[2]$_DFF_PN0_/CLK at 4.179, mean 3.671;
                 1 of 196 port registers over (the same in mbist)

That register is the last of scan chain 8 and drives scan_out[8], which
the constraints give the dump ports' budget outside shift, so signoff
counts it as a port register of clk_core; the clock-tree stage had counted
only the 194 registers of the dump and NCO ports, and every one of them
was within 0.5 ns. The run was stopped in its DRC, since its verdict
could only be a fail, and so was its netlist simulation.

Run 25
------

Run 24's database through the port register round that now ends the
top's route stage (commit 84a698c, Clocking, section Port registers), by
``make NUM_CORES=12 top-final`` in a build folder of its own with run 24's
second ECO round marked old (``-o``): the stage extracted run 24's routed
database, counted 196 port registers of clk_core from -0.264 to +0.507 ns
about a mean of 3.671 ns, the figures of signoff's run, and 102 of clk_fab
within 0.254 ns; it moved ``u_snapshot.u_to_core.q[2]`` one level up, to
about +0.350 ns, and routed its two clock nets again with no violation.
The stage took 10 minutes and the final stage and GDS 2 minutes.

Run 25's whole signoff run (``--record``, with run 23's slice output
beside it), started at 17:36 and ended at 18:32::

   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ ============================================
figure                           run 25
================================ ============================================
setup, slow corner               +0.019 ns in func and mbist, +2.942 ns in
                                 shift
hold, fast corner                +0.038 ns
clock port skew                  0.364 ns (at most 0.5); clock slew 144.8 ps
                                 at typical (at most 150)
electrical                       no pin over slew, capacitance or fanout
power at the workload            250.7 mW, each slice at 54.98 mW
IR drop                          VDD 0.52% (6.23 mV), VSS 0.58% (6.92 mV)
cells                            12,530 logic cells at synthesis (13,698
                                 with buffers), 18,736 placed
coverage                         98.4% of lines, 97.7% of branches
mutants                          27 of 30, 18 of 20 in control
DRC (main rules), LVS, routing,  clean
antenna, levels
================================ ============================================

The own checks on run 25's databases with run 23's slice (``make
own-sims`` and ``make own-post`` in run 25's folder):

==================== =====================================================
check                result
==================== =====================================================
floorplan            pass at both levels
current density      pass at both levels, none over, none unchecked; top
                     worst 0.861 (a VDD cell pin), slice worst 0.343
scan shift           pass, all ten chains, 4,262 s
reset, four-state    pass, 71 s
MBIST                pass, all 14 SRAMs with the stuck-bit runs, 643 s
clock report         pass
flat timing          FAIL: func and mbist setup -0.033 ns at the slow
                     corner at one endpoint, u_slice_1/u_cfg.cfg_ack to
                     u_cfg_bridge.resp_rdata[25]; hold met everywhere;
                     shift meets rst_core_n's bound (+2.192 ns)
==================== =====================================================

The top's ``signoff run --release``, in a folder of its own after the
whole run::

   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 still waits on the flat-timing miss and on one ``make
signoff`` from an empty build at commit 84a698c, which would build the
same stages from the same inputs in one command.

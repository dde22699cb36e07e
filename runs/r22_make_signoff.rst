Runs 22 and 23: make signoff with the slice reset tree and the centred strap drops
==================================================================================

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

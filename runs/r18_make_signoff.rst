Runs 17 to 19: the revised top grid, make signoff from an empty build
=====================================================================

Run 17
------

Run 17 built the top with the revised grid (Power grid, section Top grid)
on run 15's signed-off slice, by hand in a build folder of its own. It
reached a detailed route with no violation. Its first route-stage ECO
stopped on GRT-0703 (no segment of the routing connects to a pin
position) while it removed a chain of repair buffers under incremental
global routing; the ECO was changed to route the changed nets before
removing the chain (commit 92bae8e). The run's build folder was lost with
the machine before the ECO was run again, and the run has no sign-off
figures. Its floorplan figures (56 VDD and 56 VSS TopMetal2 straps,
69,266 strap-join cuts and 10,700 rail-drop cuts) are those of every later
run, since the grid has not changed since.

Run 18
------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` from an empty
build at commit f08f9c7, on 15 cores. Times are wall-clock.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice synthesis                  1 min        50,203 logic cells (7,901 flops)
slice floorplan to placement     6 min        core 1699.68 x 1266.30 um, 52.0%
slice clock tree                 5 min        clk_core slow spread 0.287 ns
slice global route               3 min        no overflow, WNS -0.879 ns estimated
slice detailed route             22 min       no violation
slice ECO round 1                19 min       -0.182 ns extracted, +0.075 ns after
slice ECO round 2                8 min        one driver resized, +0.054 ns
slice final stage and views      7 min        three corner views, each its own run
top synthesis to placement       4 min
top clock tree and global route  5 min        reset tree, port A and port B taps
top detailed route               15 min       no violation
top ECO round 1                  2 min        stopped: GRT-0703
================================ ============ ========================================

The top's ECO met a chain of three repair buffers left by the clock-tree
stage's second repair, after the port B tap, and stopped on GRT-0703 again
when it removed them in a new incremental route. The chains are now taken
out in the clock-tree stage, before routing (commit 2e4d016), and make
signoff was started again on the same build. The ECO's own removal of a
chain under incremental global routing is unchanged: it is now reached only
if the ECO's repair leaves a chain itself, which it did not in runs 18 and 19,
and it would stop the run there again. make signoff went on from the top's
clock tree, since no slice input had changed:

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
top clock tree to detailed route 20 min       no overflow, no violation
top ECO round 1                  20 min       -0.333 ns extracted, +0.075 ns estimated
top ECO round 2                  8 min        -0.499 ns extracted, nothing to resize
top final stage and GDS          7 min
slice sign-off run (whole)       60 min       SIGNOFF PASS, 29 checks passed
================================ ============ ========================================

The slice's whole run::

   SIGNOFF PASS trk_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 15's: setup +0.054 ns, hold +0.054 ns, IR drop
0.084% (1.01 mV), 54.98 mW, 60,922 placed cells, mutants 28 of 30 and 19
of 20 in control, coverage 99.5% of lines and 99.4% of branches, DRC with
the extra rules and LVS clean. The slice of make is therefore the slice of
runs 13 to 15 taken through both ECO rounds by make.

While the netlist simulations ran, the top's timing and layout groups were
run on the routed top in a folder of their own (``--only`` with slack,
clocks, electrical, ir, routing, antenna, grid, placement, parasitics,
corners, constrained, exceptions and sdc)::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.49853 ns, u_cfg_bridge.u_req_sync.q to
                 u_snapshot.writer_state[2]; 4 of 5877 endpoints miss
                 setup/mbist/slow_1p08V_125C: the same and 6 of 5921 endpoints, among them
                 -0.233 ns from u_snap_1 B_DOUT[0] to u_mbist_ctrl.u_snap1_b.captured[0]
                 and -0.131 ns from u_snap_0 B_DOUT[6]
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 0.50917 ns (at most 0.5),
                 u_nco_merge.skid_data[35] at 4.103, mean 3.594; 4 of 196 port registers over

Hold (+0.054 ns at the fast corner), slew, capacitance and fanout at every
corner (worst slew 0.462 ns against 0.595 on a snapshot SRAM input), the
router's check, antennas, grid, placement and the constraint checks
passed. Port A of the snapshot SRAMs met setup in func and mbist; port B
missed in mbist on two read data bits. The ir check of this partial run drew no current for the slices,
since the slice's own run had not yet written its power, so its figures
(0.19% and 0.16%) are not those of the block and are not used.

The setup path runs from the cfg bridge's request synchronizer in the east
band to the snapshot unit in the middle band through a sg13g2_buf_1 with
270 fF of routed wire (1.12 ns) and an inverter driving 200 fF (0.98 ns).
The first ECO round had repaired the extracted -0.333 ns to +0.075 ns on
its estimate of the nets it rerouted; the second round's extraction read
-0.499 ns, and that round only resized drivers over their slew or
capacitance limit. The port B misses run from B_DOUT through a load
buffer that the first round put at the macro pin, a sg13g2_buf_1 with
68 fF and two more wire buffers to a capture register some way off. The
first round timed the nets that it had created or changed without
parasitics (EST-0027: wire load models), so its estimate of those paths
was optimistic. The port skew comes from the NCO merge's output
registers at the far end of their leaves.

The first make was stopped once the slice's run had ended, before it
started the whole run of this top, since both misses needed a new top
layout. Its netlist simulations were stopped with it.

Run 19
------

The top again from its clock tree (commit eea2401), on run 18's slice, by
``make top-final`` in a build folder of its own with the slice's stages
marked old (``-o``), on 8 cores:

- after the tree, every port register of clk_core and clk_fab more than
  0.2 ns after its clock's port mean moves one level up the tree where the
  net there has a free load (Clocking, section Port registers);
- the top's second ECO round also resizes gates on setup paths, on the
  first round's extraction, without adding or removing a buffer.

The clock-tree stage moved 22 of clk_core's 194 port registers, which put
them 0.285 ns at most after the mean in the flow's estimate (0.313 ns
before); 49 more stayed where their parent net had eight loads.

Run 20
------

Run 19 kept port B's MBIST capture registers where global placement had
put them. Run 20 is run 19 with a floorplan guide that holds those 64
registers, and the gates of their input cones, in the 177 um gap between
the two snapshot SRAMs, whose pins face each other across it (commit
424b43d). It was started from the top's floorplan while run 19 was in its
ECO rounds, in a third build folder, on 6 cores. Run 19's signoff then met
setup in mbist without it, so run 20 was stopped in its first ECO round,
after a detailed route with no violation, and the guide was withdrawn, which leaves the flow the one that built run
19.

Run 19, results
---------------

The top's flow from the clock tree to the GDS took 31 minutes on 8 cores.
The first ECO round read -0.056 ns extracted and +0.009 ns estimated after
its repair; the second read -0.251 ns on its extraction, resized seven
gates on setup paths and rerouted 26 nets (+0.109 ns estimated). The whole
signoff run (``--record``)::

   SIGNOFF FAIL trk_top (not signed off): 28 passed; failed: ir, drc;
   not applicable: frozen, rebuilt, faults, record

================================ ============================================
figure                           run 19
================================ ============================================
setup, slow corner, all modes    +0.121 ns
hold, fast corner                +0.046 ns
clock port skew                  0.484 ns (at most 0.5); clock slew 90.6 ps
electrical                       no pin over slew, capacitance or fanout
power at the workload            249.9 mW, each slice at 54.98 mW
cells                            12,530 logic cells at synthesis (13,698
                                 with buffers), 18,697 placed
coverage                         98.4% of lines, 97.7% of branches
mutants                          27 of 30, 18 of 20 in control
IR drop                          VSS 0.570% (6.85 mV); VDD 0.941% (11.3 mV),
                                 over 0.8%
DRC (main rules)                 48 TopMetal2 and 32 TopMetal2 pin edges off
                                 the 5 nm grid, at the tap pads and notches;
                                 no other marker of the 590 rules
LVS, routing, antenna, levels    pass
================================ ============================================

The off-grid edges come from the taps' x positions, computed as fifths of
the die's width. grid.tcl now rounds them to the manufacturing grid, and a
stage before the top's final report moves any off-grid supply shape or pin
outward onto the grid (commit 378d571). On a new top floorplan from the
fixed grid.tcl no supply shape is off the grid.

The ir finding and the own checks on run 19 are in Power grid, section
Routed top, run 19, and in the test plan, section Netlist and layout
checks.

Run 21
------

Run 19's routed database with the grid ECO: the ECO moved 14 supply shapes
and 8 pin boxes onto the grid, and the top's final stage and GDS were run
again from it by the flow's own targets. Its whole signoff run is the
record of the top in runs/signoff.csv.

The whole signoff run of run 21 (``--record``)::

   SIGNOFF OPEN trk_top (not signed off): 29 passed; open: ir;
   not applicable: frozen, rebuilt, faults, record

Its DRC is clean (590 rules of the main deck, the extra rules left out above
10,000 cells), and every other figure equals run 19's: setup +0.121 ns,
hold +0.046 ns, port skew 0.484 ns, 249.9 mW, mutants 27 of 30 and 18 of
20. The ir item reads 0.940% on VDD (11.27 mV) and 0.570% on VSS, and is
open under its tool row. ``make handoff`` built every hand-off view from
run 21's databases in 6 minutes.

The own simulations ran on run 19's netlists, which equal run 21's byte for
byte: scan through all chains of both levels passes (3,847 s), the
four-state reset check passes (73 s), and MBIST of all 14 SRAMs with the
stuck-bit runs passes (545 s).

Runs
====

Each run that decided something has a record beside this table.
runs/signoff.csv holds the main figures of the last recorded sign-off run of
each level, as ``signoff run --record`` writes them: run 40 for the slice,
whose figures are those of run 39 (release 1.2), and run 41 for the top. Timing is at the slow
corner with 5% derate and 3% setup uncertainty, and hold at the fast corner.
Placed runs have ideal clocks and estimated parasitics, and no setup repair
before the clock tree. Overflow is the global placer's final overflow. Run 7
is the first to reach routing, and its detailed route was stopped after the
first pass.

.. csv-table::
   :header: run, stage, level, WNS (ns), TNS (ns), hold (ns), overflow, DRC, area

   1, synthesis, trk_slice, , , , , , "71,830 logic cells"
   1, synthesis, trk_top, , , , , , "10,761 logic cells"
   2, placement, trk_slice, -4.418, "-1,623", -0.272, 0.10, not routed, core 1747.7 x 1304.1 um
   2, placement, trk_top, -5.332, -965, -0.249, 0.10, not routed, die 4035.4 x 3231.9 um
   3, "testbench, sign-off", trk_top, , , , , , all ten runs pass
   4, "mutants, sign-off", trk_top, , , , , , "22 of 30 caught, control draw passed"
   5, synthesis, trk_slice, , , , , , "49,934 logic cells"
   5, placement and repair, trk_slice, -0.048, -0.128, 0.001, 0.10, not routed, "58,379 cells, 946,973 um2"
   5, placement and repair, trk_top, -0.242, -0.250, 0.024, 0.10, not routed, "14,113 cells, 253,163 um2"
   6, "mutants, sign-off", trk_top, , , , , , "24 of 30 caught, control 18 of 20"
   7, clock tree and repair, trk_slice, -0.093, -0.410, 0.050, , not routed, "61,219 cells, 1,051,822 um2"
   7, global route and repair, trk_slice, -0.322, -6.914, 0.050, 0, not routed, "61,959 cells, 1,058,846 um2"
   7, "detailed route, stopped", trk_slice, , , , , "14,735 after pass 1", 
   8, clock tree and repair, trk_slice, -0.401, , , , not routed, 
   8, global route, trk_slice, -2.013, , , , not routed, "365 endpoints u_in to u_wipe"
   9, clock tree and repair, trk_slice, -0.050, -0.050, 0.050, , not routed, 
   9, global route (estimated), trk_slice, -0.934, -162, 0.013, 0, not routed, 
   9, "detailed route, extracted", trk_slice, -0.079, -0.176, -0.015, , 0, 
   9, route-stage ECO, trk_slice, 0.006, 0, 0.051, , 0, 319 nets rerouted
   10, "global route, early top", trk_top, , , , "185,261 before, 0 after", not routed, 13.29 m to 2.34 m of wire
   11, "whole sign-off", trk_slice, -1.178, -11.92, 0.043, 0, 2 (NW.b1), "61,565 cells, 1,060,388 um2"
   11, "whole sign-off", trk_top, -0.110, -0.110, , 0, see record, 4117.44 x 3296.16 um die
   12, "whole sign-off", trk_slice, -1.221, -26.93, , 0, see record, rows 2.5 um from SRAM edges
   12, "layout and timing groups", trk_top, -0.359, -0.451, , 0, not run, short cleared
   13, "whole sign-off, make signoff", trk_slice, -0.187, -2.076, 0.054, 0, clean, "60,914 cells, 54.98 mW"
   13, "whole sign-off, make signoff", trk_top, -0.775, -31.46, -0.090, 0, "not finished, out of memory", "4279.68 x 3424.68 um die, IR 7.92%"
   14, "timing groups, stopped in DRC", trk_slice, 0.054, 0, 0.054, 0, not run, corner parasitics in the ECO
   15, "whole sign-off, SIGNOFF PASS", trk_slice, 0.054, 0, 0.054, 0, clean, second ECO round resizes one driver
   16, "LVS, levels, macros", trk_top, , , , , not run, run 13 top with run 15 slice GDS: clean
   17, "detailed route, revised grid", trk_top, , , , 0, not run, "ECO stopped (GRT-0703), build lost"
   18, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.054, 0, 0.054, 0, clean, "from an empty build, 60,922 cells"
   18, "timing and layout groups", trk_top, -0.499, -1.063, 0.054, 0, not run, "port skew 0.509 ns, port B -0.233 ns"
   19, "whole sign-off", trk_top, 0.121, 0, 0.046, 0, "80 off-grid edges", "IR 0.94% VDD (tool row), 0.57% VSS"
   20, "detailed route, stopped in its ECO", trk_top, , , , 0, not run, port B guide withdrawn
   21, "whole sign-off, SIGNOFF OPEN", trk_top, 0.121, 0, 0.046, 0, clean, "run 19 with the grid ECO; open: ir (tool row)"
   22, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.018, 0, 0.056, 0, clean, "slice reset tree, 60,757 cells"
   22, "timing, clocks and ir groups", trk_top, 0.122, 0, 0.053, 0, not run, "port skew 0.582 ns; IR 0.52% VDD, 0.57% VSS"
   23, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.018, 0, 0.056, 0, clean, "from an empty build, the same as run 22"
   23, "clock tree, stopped in detailed route", trk_top, , , , , not run, "port registers up to 0.70 ns after the mean"
   24, "timing, clocks and ir groups, stopped in DRC", trk_top, , , , 0, not run, "port skew 0.507 ns on chain 8's last register"
   25, "whole sign-off, SIGNOFF PASS", trk_top, 0.019, 0, 0.038, 0, clean, "port skew 0.364 ns; IR 0.52% VDD, 0.58% VSS"
   25, "release run, SIGNOFF PASS", trk_top, 0.019, 0, 0.038, 0, clean, "31 checks; slice release on run 23 also PASS"
   26, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.018, 0, 0.056, 0, clean, "from an empty build, the same as run 23; release PASS"
   26, "release run, stopped before DRC", trk_top, 0.173, 0, 0.060, 0, not run, "clock slew 156.08 ps; flat timing met"
   27, "whole sign-off, SIGNOFF PASS", trk_top, 0.173, 0, 0.060, 0, clean, "clock slew 116 ps; port skew 0.286 ns"
   27, "release run, SIGNOFF PASS", trk_top, 0.173, 0, 0.060, 0, clean, "31 checks; own checks all pass"
   28, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.018, 0, 0.056, 0, clean, "from an empty build at 7c560bb, the same as run 26"
   28, "release runs, SIGNOFF PASS", both, 0.173, 0, 0.060, 0, clean, "top 31 checks, slice 30; simulations pass"
   28, "whole sign-off, cut off", trk_top, , , , , not finished, "the machine stopped; build folder lost"
   29, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.018, 0, 0.056, 0, clean, "from an empty build at 7c560bb, the same as run 28"
   29, "make signoff, whole sign-off, SIGNOFF PASS", trk_top, 0.173, 0, 0.060, 0, clean, "own checks all pass; the same as run 27"
   29, "release runs, SIGNOFF PASS", both, 0.173, 0, 0.060, 0, clean, "release 1.0: top 31 checks, slice 30"
   30, "GDS, views and a stricter antenna deck", both, , , , , "8 gates over 200, none in signoff", "release 1.0 databases rebuilt; SRAM inputs up to 252.1"
   31, "own antenna check", trk_slice, , , , , "4 gates over 200, FAIL", "release 1.0's slice rebuilt (e1274c92): 252.1 and 201.7"
   31, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.013, 0, 0.051, 0, clean, "c713ebf; antenna check none over 200 (rerun by hand)"
   31, "make signoff, whole sign-off, SIGNOFF FAIL", trk_top, 0.062, 0, 0.064, 0, clean, "electrical: u_snap_0 B_DOUT[12] 64.67 fF against 64; antenna check none over 200"
   32, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.013, 0, 0.051, 0, clean, "8a424a4; run 31's databases; stopped in the simulations"
   33, "make signoff, whole sign-off, SIGNOFF PASS", trk_slice, 0.013, 0, 0.051, 0, clean, "b100e7c; run 31's slice; antenna check none over 200"
   33, "release run, SIGNOFF PASS", trk_slice, 0.013, 0, 0.051, 0, clean, "30 checks"
   33, "release run, SIGNOFF FAIL", trk_top, 0.062, 0, 0.064, 0, clean, "30 passed; record alone, run before the whole run recorded"
   33, "make signoff, whole sign-off, SIGNOFF PASS", trk_top, 0.062, 0, 0.064, 0, clean, "b100e7c; own checks all pass; make signoff exit 0"
   33, "release run, SIGNOFF PASS", trk_top, 0.062, 0, 0.064, 0, clean, "release 1.1: 31 checks, after the whole run recorded"
   34, "make signoff, whole sign-off, SIGNOFF FAIL", trk_slice, -0.061, -0.109, 0.055, 0, clean, "3a9e6d7; 39.32 mW; fanout 16 at three clock buffers; antenna check 200.3"
   34, "make signoff, whole sign-off, SIGNOFF FAIL", trk_top, 0.110, 0, 0.056, 0, clean, "3a9e6d7; 179.8 mW; level check alone, on the slice's verdict"
   35, "clock tree to final, signoff stopped", trk_slice, -0.093, -0.310, , 0, , "455852c; fanout and antenna check pass"
   36, "clock tree to final, whole sign-off, SIGNOFF FAIL", trk_slice, 0.025, 0, 0.048, 0, clean, "b98251f; 40.34 mW; record alone, against release 1.1's figures; antenna check pass"
   37, "make signoff, slice sign-off, stopped", trk_slice, -0.275, -1.095, , 0, clean, "da4d2cc; register access mends; 22 endpoints behind single-strength gates"
   38, "route to final, whole sign-off, SIGNOFF PASS", trk_slice, 0.060, 0, 0.048, 0, clean, "7d88549 and b3ea2fc; third ECO round; 40.40 mW"
   38, "make signoff, whole sign-off, SIGNOFF FAIL", trk_top, 0.168, 0, -0.029, 0, clean, "7d88549; hold at one SRAM input; 184.9 mW; DRC, LVS and power rerun alone"
   39, "make signoff from empty, whole sign-off, SIGNOFF PASS", trk_slice, 0.079, 0, 0.048, 0, clean, "2197242; second-order code loop; 40.20 mW; release PASS"
   39, "make signoff from empty, whole sign-off, SIGNOFF PASS", trk_top, 0.181, 0, 0.053, 0, clean, "2197242; hold loop passed at its first check; 183.7 mW; release PASS"
   40, "make signoff from empty, whole sign-off, SIGNOFF PASS", trk_slice, 0.079, 0, 0.048, 0, clean, "8afbd34; run 39's database; 40.20 mW"
   40, "make signoff from empty, whole sign-off, SIGNOFF FAIL", trk_top, 0.270, 0, 0.056, 0, "clean, main rules", "8afbd34; slotted rails; two wire buffers over 300 fF"
   41, "closing check and final stage, whole sign-off, SIGNOFF PASS", trk_top, 0.269, 0, 0.056, 0, "clean, main rules; margins clean with the extra rules", "e268f50; IR 0.45% VDD, 0.43% VSS; 183.7 mW"

The records beside this table are titled by their runs: "Run 1: first
synthesis of both levels", "Run 2: first placement of both levels", "Runs 3
and 4: testbench and mutants" (with run 6, the second mutant draw), "Run 5:
placement with the reworked slice" (with the layout pictures of both placed
levels), "Run 7: clock tree and routing of the slice", "Run 8: slice clock tree and
global route, and the pilot input register", "Run 9: the slice routed, with a timing ECO on
extracted parasitics" and "Run 10: top global route with the units' input
cones guided", "Run 11: first whole sign-off run of both levels", "Run 12:
second pass with the fixes of run 11", "Run 13: third pass, make signoff as
one command", "Runs 14 to 16: slice timing on corner parasitics" and "Runs
17 to 19: the revised top grid, make signoff from an empty build" (with
runs 20 and 21), "Runs 22 to 25: make signoff with the slice reset tree,
the centred strap drops and the port registers" and "Runs 26 and 27: make
signoff with the slice output repeaters, and the clock slew split",
"Runs 28 and 29: make signoff from an empty build, and the release runs"
"Run 30: the release databases rebuilt, the slice's corner views, and
a stricter antenna deck" and "Runs 31 to 33: SRAM inputs within the
antenna ratio, and release 1.1", "Runs 34 to 36: the clock tree of
release 1.2", "Runs 37 and 38: register accesses, and the slice's
third ECO round" and "Run 39: the second-order code loop, and the closing
hold loop" and "Runs 40 and 41: slotted ring rails, and the closing
check's capacitance".
Overflow from run 7 on is global route's.

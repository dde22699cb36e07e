Runs 40 and 41: slotted ring rails, and the closing check's capacitance
=======================================================================

The top's north and south supply rails were solid since the revised grid:
the outer rail 50 um of TopMetal2 and the inner rail 75 um of TopMetal1,
with tap pads of 40 x 30 um. The kit requires a slit in any TopMetal1 or
TopMetal2 shape wider than 30 um (Slt.c in its extra rules,
sg13g2_maximal.drc). signoff's runs of the top leave the extra rules out,
since the top's configuration sets extra_rules to false and a release of
over 10,000 cells leaves them out in any case, so the top's GDS of every
release broke Slt.c.TM1 and Slt.c.TM2 along both edges without a marker.

The grid step now draws each rail as strips of at most 22.5 um with 5 um
slots, joined by 20 um bridges (Power grid, section Top grid), and a new
own check (scripts/extra_rules.py) runs the kit's main deck and its extra
rules on the top's four margins outside the core, cut out of the GDS with
60 um of context. On the TopMetal shapes of the early top's floorplan,
written to a GDS of their own, the check read 15 markers with the solid
rails (Slt.c.TM1 and Slt.c.TM2 on every margin) and none with the slotted
ones. The floorplan log of the new grid::

   trk: rails of 2 strips of 22.50 um with 5.0 um slots, and the landing; 107 TopMetal1 bridges under straps
   trk: 69266 TopVia2 cuts on strap joins, 6420 on rail drops

Run 40: make signoff at 8afbd34
-------------------------------

``make slice-abstract`` and then ``make NUM_CORES=12 SIGNOFF="signoff run
-j 6" signoff`` ran from an empty build folder at 8afbd34, 20:05 to 23:49
on a machine with 15 cores and 47 GB; the slice's stages were built before
that commit from the same inputs. The slice's final database has run 39's
checksum (c1ad3d97) and its route stage read the same hold check.

================================ ============================== ==============================
figure                           trk_slice                      trk_top
================================ ============================== ==============================
verdict                          SIGNOFF PASS, 29 checks        SIGNOFF FAIL: electrical
setup, slow                      +0.079 ns                      +0.270 ns
hold, fast                       +0.048 ns                      +0.056 ns
IR drop                          VSS 0.062%                     VDD 0.45% (5.40 mV), VSS 0.43%
                                                                (5.17 mV)
DRC                              clean with the extra rules     clean, main rules (1,668 s)
power, workload                  40.204 mW                      183.685 mW
================================ ============================== ==============================

The top failed electrical alone: two wire buffers, wire4569 and
wire4574, drove 323.2 and 306.7 fF against 300 fF at the slow corner in
every mode. The second ECO round had upsized three of their neighbours
(wire4572, wire4573, wire4575) and rerouted 33 nets, which moved the
coupling of these two, and only hold was checked after it. The flow's own
extraction of the final database read them alike (0.32 and 0.31 pF).

The extra rules check inside the run failed: the decks ran in KLayout's
deep mode, which reports a marker in the coordinates of the cell that
holds it, so markers of cells that the cut had broken at the edge of the
context were read as lying in the south margin (452 markers of the main
deck and 807 of the extra rules). The decks now run flat and a marker in
any cell but the cut's top cell fails the check. Run flat on run 40's
top GDS, with the four margins side by side, it passed: no marker of
either deck in a margin, the north and south margins about 24 min each,
the east and west 5 and 6 min, at most 2.3 GB each. Every marker in the
context lay within 0.7 um of the cut line, except 136 pin off-grid
markers of the main deck inside the NW slice's cut.

The other own checks of run 40 passed: the antenna check with the
stricter deck on both levels' GDS, the scan, reset and MBIST simulations,
flat timing, the clock report, current density, the floorplan checks and
the held data check.

Run 41: the top's closing check with capacitance and slew
---------------------------------------------------------

The route stage's closing check (flow/lib/hold_check.tcl) now also fails
on any pin over its capacitance or slew limit at any corner, and its
repair round upsizes such drivers as the other rounds do. On run 40's
top it read::

   trk: electrical 2 pins over their capacitance or slew limit: wire4569/X, wire4574/X
   trk: hold check missed

and after one round, which made both buffers sg13g2_buf_2 and rerouted
8 nets::

   trk: hold slow 0.202 ns, 0 endpoints under 0.020 ns, setup 0.048 ns
   trk: hold typ 0.114 ns, 0 endpoints under 0.020 ns, setup 2.082 ns
   trk: hold fast 0.056 ns, 0 endpoints under 0.020 ns, setup 3.102 ns
   trk: electrical 0 pins over their capacitance or slew limit
   trk: hold check passed

The same check on the slice's last ECO round passed at once, so the
slice's route stage keeps its database. Run 41 ran the top's closing loop
and final stage at e268f50 on run 40's build folder, outside make, since
the changed scripts are also inputs of the slice's route stage, which
make would have built again; then ``signoff run -j 6
signoff/trk_top.toml --record`` alone, and the own checks of the top.

Run 41's top: SIGNOFF PASS with 30 checks, setup +0.269 ns at slow
(+3.053 ns in shift), hold +0.056 ns at fast, port skew 0.260 ns, clock
slew 123.4 ps, IR drop 0.45% on VDD (5.40 mV) and 0.43% on VSS
(5.17 mV), 183.685 mW, DRC with the main rules clean (1,658 s), LVS
clean, mutants 27 of 30 and 18 of 20 (the survivors of run 39), final
database sha1 2dba3412. The own checks on it: the extra rules check on
the four margins passed (north 1,668 s, south 1,650 s, east 310 s, west
404 s, side by side), flat timing passed in every mode at both corners
(setup +0.079 ns, hold +0.045 ns, +0.239 ns across a slice boundary),
the clock report, current density (none over, none unchecked; worst
0.713 of the bound at a VDD Metal1 segment, TopVia2 0.704 at one cut of
tap S4's drop, against 0.481 in run 29 with 260 cuts a drop and solid
rails; TopMetal1 rails 0.210), the floorplan checks and the held data
check passed. The antenna check with the stricter deck on the merged
top GDS passed (3,954 s and 5.4 GB beside the simulations, no gate over
200 and none allowed), and so did the scan shift (4,511 s), reset (77 s)
and MBIST (847 s) simulations of the final netlists with run 40's slice
netlist.

signoff's top run still leaves the extra rules out, and nothing checks
them inside the top's core: the slices' own runs keep them, and the
bands and the snapshot SRAMs are read by the main rules alone.

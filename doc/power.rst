Power grid
==========

The block has one supply net pair, VDD and VSS, fed from the chip's ring at
ten taps on TopMetal2. Each slice is a hardened macro whose supply pins are
its TopMetal1 straps. The top connects to those pins from TopMetal2 straps
that run only horizontally over the slices, and it carries all vertical
current on TopMetal1 in its own regions. The SRAMs' supply pins are Metal4
stripes, which are crossed by Metal5 straps.

Supply taps
-----------

There are five VDD and five VSS taps on TopMetal2. The north edge has VDD,
VSS, VDD, VSS, VDD from west to east at x = (i + 0.5) W / 5. The south edge
has VSS, VDD, VSS, VDD, VSS at x = (i + 0.5) (W - 400) / 5, so that no tap
falls in the keep-out. For the die width W = 4,279.68 um of the top
floorplan step:

===== ===== ============ =========================
edge  net   x (um)       over
===== ===== ============ =========================
north VDD   427.97       NW slice
north VSS   1,283.90     NW slice
north VDD   2,139.84     NE slice
north VSS   2,995.78     NE slice
north VDD   3,851.71     east band
south VSS   387.97       SW slice
south VDD   1,163.90     SW slice
south VSS   1,939.84     channel
south VDD   2,715.78     SE slice
south VSS   3,491.71     SE slice
===== ===== ============ =========================

The flow computes the positions from the die box, so they follow any change
of W.

Top grid
--------

TopMetal2 straps run horizontally across the core, 10 um wide, with a VDD
and a VSS strap in every 60 um. Over the slices these are the only top supply
wires, and they meet every slice TopMetal1 strap of their own net with a
TopVia2 array.

The north and south ring margins (30.24 um) hold two TopMetal2 rails each,
10 um wide and 4 um apart, 4 um inside the die edge. On the north edge the
outer rail is VDD and the inner rail VSS, and on the south edge the nets are
exchanged. A tap of the outer rail's net runs into that rail. A tap of the
inner rail's net drops to TopMetal1 under the outer rail and comes up into
the inner rail. Both south rails end 4 um short of the keep-out.

Vertical current runs in the top's own regions:

================== ============================================ ==============
region             straps                                       extent
================== ============================================ ==============
west ring margin   VDD on TopMetal1, 192 um, and VSS on         full height
                   TopMetal2, 175 um, over the same margin
channel            one VDD and one VSS on TopMetal1, 17 um each full height
middle band,       VDD and VSS on TopMetal1, 10 um each,        band height,
east band          a pair every 100 um                          east band from
                                                                y = 400 um
east ring margin   as the west ring margin                      from y = 404 um
================== ============================================ ==============

In the east and west margins the core's VSS straps run on into the margin's
TopMetal2 strap, and its VDD straps stop 4 um short of it and drop onto the
margin's TopMetal1 strap through TopVia2 arrays. The inner south VDD rail
starts beside the west margin's VSS strap in the same way. No net crosses the
other on one layer, so the margins, rails and channel straps are drawn after
pdngen by the flow's own script, and the channel is kept free of pdngen's
stripes until then. The channel has no rows beside the slices. Each
TopMetal1 strap joins the TopMetal2 straps and rails of its own net with
TopVia2 arrays, and the band straps feed the top's own cells through stacked
vias to the Metal1 rails. Over the snapshot SRAMs, Metal5 straps are added as
in the slice.

Slice grid
----------

================= ========================================================
layer             use
================= ========================================================
Metal1            cell rails (0.44 um), on every row
Metal5            straps over the SRAMs only, 2.0 um at a 24 um pitch
TopMetal1         straps, 2.2 um, a VDD and a VSS strap in every 75.6 um,
                  full height, which are the slice's supply pins
================= ========================================================

Over logic, each TopMetal1 strap drops to the Metal1 rails through a via
stack at every crossing. Over an SRAM it drops to the Metal5 straps through
TopVia1, and the Metal5 straps cross the macro's Metal4 VDD!, VDDARRAY! and
VSS! pins with Via4 arrays. A 2.2 um TopMetal1 strap takes one column of
TopVia2 cuts (0.9 um cut, 0.5 um enclosure), so a crossing with a 10 um
TopMetal2 strap holds five cuts.

Budgets
-------

The requirement is a static drop of at most 2% per rail at 1.25 times the
peak workload's power. The drop is linear in current, so this is 1.6% at the
workload's own power, which is what the IR check measures. Because the drops
of the two levels add, the 1.6% is shared out as 0.8% for the slice, fed at
its TopMetal1 pins, and 0.8% for the top, fed at the ten taps. At the IR
check's 1.2 V this is 9.6 mV per rail and level.

The top's 9.6 mV is split further for sizing: 6.4 mV for the vertical
TopMetal1, 2.4 mV for the edge rails and 0.8 mV for the TopMetal2 straps
over the slices.

Current density is held in every strap and via to 70% of the technology
LEF's DCCURRENTDENSITY AVERAGE at 1.25 times the workload's currents, at both
levels. Routing-layer values are per um of width and cut-layer values are
applied per cut.

========= =========== ===================== ===================
layer     LEF limit   70% at 1.25x          same, at 1x
========= =========== ===================== ===================
Metal1    1 mA/um     0.70 mA/um            0.56 mA/um
Metal5    2 mA/um     1.40 mA/um            1.12 mA/um
Via1-Via4 0.4 mA      0.28 mA a cut         0.224 mA a cut
TopVia1   1.4 mA      0.98 mA a cut         0.784 mA a cut
TopMetal1 15 mA/um    10.5 mA/um            8.4 mA/um
TopVia2   10 mA       7.0 mA a cut          5.6 mA a cut
TopMetal2 16 mA/um    11.2 mA/um            8.96 mA/um
========= =========== ===================== ===================

The sheet resistances used below are the LEF's: 0.103 ohm/sq for Metal5,
0.021 for TopMetal1 and 0.0145 for TopMetal2.

SRAM straps
-----------

The coherent-sum bank's datasheet gives 91.4 uW/MHz of typical power at
1.2 V. In the workload each bank makes an access every cycle, so at 120 MHz
it draws 10.97 mW, or 9.14 mA. The fast-corner figure (108.3 uW/MHz at
1.32 V) gives 9.85 mA, which lies within the factor 1.25. Sized current:
1.25 x 9.14 = 11.43 mA per bank. VSS! carries all of it. The split between
VDD! and VDDARRAY! is not given, so each is sized for all of it.

Over each SRAM the macro grid lays Metal5 straps 2.0 um wide at a 24 um
pitch, VDD and VSS alternating every 12 um, which cross the macro's Metal4
VDD!, VDDARRAY! and VSS! pins with Via4 arrays. Over a 512x64 bank (191.34 um
high) this gives eight straps of each net, and the periphery band below
38.8 um has at least one of each. The worst case for a strap is that it alone
carries a feed pitch of the bank's current.

============================= ================================= ============
quantity                      arithmetic                        value
============================= ================================= ============
Via4 cuts needed per net      11.43 / 0.28                      41
Metal5 current, worst segment 11.43 x 75.6 / 784.48             1.10 mA
Metal5 width needed           1.10 / 1.40                       0.79 um
Metal5 width built                                              2.0 um
Metal5 load at 1.25x          1.10 / 2.0                        28% of LEF
============================= ================================= ============

The cut arrays use the Via4 pitch of 0.48 um (0.19 um cut) and 0.05 um
enclosure. Even one cut per crossing would meet the 41 cuts, so Via4 never
limits. The Metal5 width is set by the current along the strap. Each strap is
fed by TopVia1 from every slice TopMetal1 strap of its net, one every
75.6 um, and a segment beside a feed carries at most the current of one feed
pitch of pins. The straps take a sixth of Metal5 over the macro, and the rest
stays free for signals.

The same straps serve the state SRAM (37.7 uW/MHz, 4.72 mA sized) and the
top's snapshot SRAMs (47.6 uW/MHz, sized with both ports at 120 MHz as
11.9 mA, under TopMetal1 straps of the middle band every 100 um), with a
worst Metal5 segment of 0.86 mA and 2.18 mA (11.9 x 100 / 547), counted
for one strap alone. Both are within the 2.8 mA that a 2.0 um strap may
carry.

All SRAM figures are the datasheet's typical power. They are confirmed against
signoff's per-instance power of the routed workload, which has not been run.

Vertical current in the top
---------------------------

The top's IR analysis sees each slice as a macro and draws the slice's
current at its pins. It does not count current through the slices' own
TopMetal1, so the top's share must be met by the TopMetal2 straps and the
top's TopMetal1 alone.

A slice that draws a current I evenly over its height L from one edge, through
vertical TopMetal1 of total width w per net, drops I x 0.021 x L / (2 w). With
L = 1,282.52 um this is 13.47 mV for 1 mA through 1 um. The 6.4 mV share then
needs 2.10 um of vertical TopMetal1 per net for every mA of the slice.

A slice in the west column is fed through the west ring margin and about
half of the channel (8.5 um per net). The SE slice is fed from the south
through half of the channel and the east band's strip west of the keep-out.
The NE slice has the east band and is far better fed. With the first
estimate's 30 um margins and one 8 um ring strap per net, a west slice had
16.5 um, which carries 7.8 mA at 6.4 mV. The two banks alone draw 18.3 mA per slice in the
workload, so such margins cannot meet the top's 0.8% whatever the slice's
logic draws.

The margins are therefore built with both layers and widened. TopMetal1
carries VDD over the margin's width less 4 um at each side, and TopMetal2
carries VSS over the margin's width less 25 um, which counts 1.45 times its
width because of its lower sheet resistance. For a margin of width M a west
slice gets M - 8 + 8.5 um of VDD and 1.45 (M - 25) + 8.5 um of VSS.

The margin is sized from an estimate of the slice's current, since the
routed workload power was not yet available when the top floorplan was
fixed. The placed slice of run 8, with ideal clocks and vectorless activity
of 0.05, 0.1 and 0.2 at 120 MHz, reads 63.4, 74.0 and 95.4 mW at the typical
corner. The middle figure, 74 mW or 62 mA at 1.2 V, gives the sizing:

============================ ======================== ==========
quantity                     arithmetic               value
============================ ======================== ==========
VDD width needed, west slice 2.10 x 62                130 um
margin chosen                                         200 um
VDD width, west slice        200 - 8 + 8.5            200.5 um
VSS width, west slice        1.45 x (200 - 25) + 8.5  262.3 um
current at 6.4 mV (VDD)      200.5 / 2.10             95.5 mA
============================ ======================== ==========

Runs 10 to 12 were built with 120 um margins, which meet the 6.4 mV share
up to 57 mA per slice. Their top IR runs read 0.96% and 0.97%, worst in the
middle band's west end, 1,650 um from the taps on either edge, but they
counted the top's own 29 mW only: no slice had a sign-off run with its power
on the same GDS, and the solver drew nothing at the slices. The margins were
widened to 200 um for run 13 on that reading, which meets the estimate's
6.4 mV share up to 95 mA per slice.

Run 13 is the first top IR run that counts each slice with the 54.98 mW of
its own run (250 mW on VDD in all). It reads 7.92% on VDD (95.1 mV at the SW
slice) and 5.22% on VSS (62.6 mV at the NW slice), against 0.8%. The whole
grid sits 79 to 95 mV below the taps, so the loss lies between the taps and
the vertical straps rather than in the slices' own regions. The largest
currents are 138 mA in the channel's VDD strap just below the north rail and
121 mA along the north rail from the NE slice's tap to it. The estimate
above assumed that each slice is fed from its own margin, but the solver
takes most of the vertical current through the 17 um channel straps, and the
10 um rails carry each tap's current to them. The grid needs to be
redesigned for about 210 mA a net, with wider rails and channel straps, and
has not been. Every 10 um added to the east
and west margins widens the die by 20 um and, for 1.25:1, heightens it by
16 um.

Through-current in the slices
-----------------------------

In silicon, the slices' TopMetal1 straps carry part of the vertical current
in parallel with the top's. The current in a slice strap of width 2.2 um is
bounded by the vertical voltage gradient of the top's own solution, which is
steeper than the real one because the slice paths are left out. Near the
feeding edge that gradient is I x 0.021 / w per um, so a slice strap carries
at most I x 2.2 / w. With 200.5 um of vertical TopMetal1 that is 0.011 I per
strap. With the slice's own current of about I / 22 per strap added (22
straps of each net), 1.25 times the sum stays within the 23.1 mA that 2.2 um
of TopMetal1 may carry as long as the slice draws less than about 290 mA.

The routed check takes the bound from the top's voltage file instead: for
each slice strap, the largest voltage difference between two neighbouring
TopVia2 crossings of its net divided by the strap's resistance between them.
It adds that current, times 1.25, to the slice's own current in the strap and
to the TopVia2 arrays at both crossings.

Figures and runs
----------------

================================ ============================================ ==============================
figure                           from                                         run 11
================================ ============================================ ==============================
SRAM currents                    kit datasheets, this chapter                 derived
slice workload power             signoff power of trk_slice, workload run     57.6 mW (clock tree 29.7 mW)
slice IR drop (0.8%)             signoff ir of the routed trk_slice           0.21% (2.58 mV), met
top IR drop (0.8%)               signoff ir of the routed trk_top, fed at     0.96% VDD, 0.93% VSS, missed,
                                 the ten taps                                 without the slices' current;
                                                                              run 13 with it: 7.92% VDD,
                                                                              5.22% VSS
current density, slice           own check on the slice's current files       worst 0.309 (Metal1 rail),
                                                                              SRAM pins 0.010, met
current density, top             own check on the top's current files, with   worst 0.657 (a single-cut
                                 the through-current bound                    TopVia2), met
through-current, slice straps    own check, bound from the top's straps       at most 0.60 mA a strap
SRAM bank current                signoff power, as the own check reads it     1.08 mA on VSS! a bank
================================ ============================================ ==============================

The slice's workload draws about 48 mA a net through its TopMetal1 straps,
and an SRAM bank about 1.1 mA, far below the datasheet's 9.14 mA that the
SRAM straps were sized for, so the SRAM grid keeps its margin either way.
Runs 11 and 12 put the top's worst drop in the band's west end, but
without the slices' current. With it (run 13) the drop is worst at the
slices themselves and lies within 16 mV across the whole die, as Vertical
current in the top describes.

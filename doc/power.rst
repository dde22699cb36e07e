Power grid
==========

The block has one supply net pair, VDD and VSS, fed from the chip's ring at
ten taps on TopMetal2. Each slice is a hardened macro whose supply pins are
vertical TopMetal1 straps. The top runs vertical TopMetal2 straps over the
whole die, each joined to the slice and band TopMetal1 straps of its own net
under it, and carries sideways current only in rails along the north and
south edges. The SRAMs' supply pins are Metal4 stripes, which are crossed by
Metal5 straps.

Supply taps
-----------

There are five VDD and five VSS taps on TopMetal2. The north edge has VDD,
VSS, VDD, VSS, VDD from west to east at x = (i + 0.5) W / 5. The south edge
has VSS, VDD, VSS, VDD, VSS at x = (i + 0.5) (W - 400) / 5, so that no tap
falls in the keep-out. For the die width W = 4,265.76 um:

==== ===== ===== ============ =========================
tap  edge  net   x (um)       over
==== ===== ===== ============ =========================
N1   north VDD   426.58       NW slice
N2   north VSS   1,279.73     NW slice
N3   north VDD   2,132.88     NE slice
N4   north VSS   2,986.03     NE slice
N5   north VDD   3,839.18     east band
S1   south VSS   386.58       SW slice
S2   south VDD   1,159.73     SW slice
S3   south VSS   1,932.88     channel
S4   south VDD   2,706.03     SE slice
S5   south VSS   3,479.18     SE slice
==== ===== ===== ============ =========================

The flow computes the positions from the die box, so they follow any change
of W. On each edge the net of the outer rail has three taps and the other
net two. Each tap is a supply pin of the top, named by net, edge and index
from the west (VDD_north_0 is N1, VSS_south_4 is S5).

Top grid
--------

The die is 4,265.76 x 3,413.34 um (Floorplan, section Top size).
Coordinates below are from the die's lower left corner. The core spans
x = 203.52 to 4,062.24 um and y = 102.06 to 3,311.28 um.

The TopMetal2 straps run vertically from the south ring margin to the north
one, 20 um wide. There are 56 of each net, a VDD strap at
x = 38.20 + 75.6 k and a VSS strap at x = 76.00 + 75.6 k (k = 0 to 55),
37.8 um from centre to centre, over the slices, the bands, the channel, the
margins and the keep-out alike. This is the slices' own pin pattern
continued over the die. The 19.12 um channel makes the columns 1,738.80 um,
or 23 pitches, apart, so the pins of both slice columns lie on it. The flow
reads the pattern from the slices' pin shapes and stops with an error if a
pin of either column lies off it.

============================== ============================================
where                          under the TopMetal2 strap
============================== ============================================
slice                          the slice's TopMetal1 strap of the same net
                               (2.2 um), one TopVia2 cut every 5.88 um over
                               the whole pin
middle band, east band         a TopMetal1 strap of 4 um, two columns of
                               TopVia2 every 5.88 um, stacked vias down to
                               the Metal1 rails
elsewhere                      nothing
============================== ============================================

The middle band spans y = 1,388.36 to 2,024.98 um from x = 203.52 to
3,662.00 um, and the east band x = 3,662.00 to 4,062.24 um over the full
core height. The band straps are pdngen's, on the same pitch, and stop at
the slices and at the keep-out (x = 3,865.76 to 4,265.76 um, y = 0 to
400 um). The channel beside the slices, the ring margins and the keep-out
have nothing under the straps. The VDD strap at x = 1,928.20 um lies over
the channel. Run 17's grid step placed 69,266 TopVia2 cuts on the joins.

Each edge carries two rails, one per net, on two layers:

=========== ========= ========= ====================== ======================
rail        net       layer     y (um)                 x (um)
=========== ========= ========= ====================== ======================
north outer VDD       TopMetal2 3,359.34 to 3,409.34   4 to 4,261.76
north inner VSS       TopMetal1 3,334.34 to 3,409.34   4 to 4,261.76
south outer VSS       TopMetal2 4 to 54                4 to 4,261.76
south inner VDD       TopMetal1 4 to 79                4 to 3,860.76
=========== ========= ========= ====================== ======================

The kit requires a slit in any TopMetal1 or TopMetal2 shape wider than
30 um (rule Slt.c of its extra rules), so no supply shape is drawn that
wide. Each rail is drawn as strips with 5 um slots between them, and
bridges 20 um wide join the strips of a rail:

=========== ======================================= ===================
rail        strips, in um from the die edge          metal of the width
=========== ======================================= ===================
outer       4 to 26.5, 31.5 to 54                   45 of 50 um
inner       4 to 26.5, 31.5 to 54, landing 59 to 79 65 of 75 um
=========== ======================================= ===================

The outer rail is 50 um of TopMetal2, 4 um inside the die edge. The inner
rail lies under it and reaches a 20 um landing beyond it, after a 5 um gap,
so it is 75 um wide. The straps of the outer rail's net run through both
of its strips to 4 um from the die edge, and so bridge them every 75.6 um.
A strap that comes within 5 um of a notch stops at the outer edge of the
inner strip, 5 um short of the other net's tap pad: the VDD straps at
x = 1,247.80 and 2,986.60 um and the VSS straps at x = 1,134.40 and
2,722.00 um. The straps of the other net stop 5 um short of the outer rail
and drop onto the landing through a TopVia2 array over their last 20 um,
and under each of them a TopMetal1 bridge of the strap's width joins the
inner rail's three strips. The VDD straps thus run from y = 59 to
3,409.34 um and the VSS straps from y = 4 to 3,354.34 um. The rails take
79 um of each 102.06 um margin, which leaves 23.06 um to the core. VDD
and VSS never cross on one layer.

The south inner rail stops 5 um short of the keep-out, so the five VDD
straps east of it (x = 3,893.80 to 4,196.20 um) end in the margin without a
drop and are fed from the north alone. Their load is the east band north of
the keep-out. The VSS straps and the south outer rail cross the keep-out on
TopMetal2, and the grid has no TopVia2 or lower shape inside it. A strap of
the inner rail's net drops onto that rail through six columns of TopVia2 on
its centre line, 12 um of its 20 um width, ten rows deep over the landing:
60 cuts a strap and 6,420 in all, on all 56 VSS straps and on the 51 VDD
straps west of the keep-out. Runs 17 to 21 had ten columns across the whole
strap (10,700 cuts); signoff's ir network split those straps' ends from
the rest (Routed top, run 22), and at the workload a drop carries about
4 mA at 1.25 times, 0.6% of its cuts' limit, either way.

A tap of the outer rail's net is a TopMetal2 pad 40 um wide and 26.5 um
deep at the die edge, over the rail's outer strip, and a 20 um bridge at
its centre joins it to the inner strip. A tap of the inner rail's net is a
pad of the same size in a notch cut into the outer strip with 5 um
clearance. The notch is 50 um wide, and the inner strip runs on past it
5 um from the pad. Where the pad lies over the inner rail's outer strip
(40 x 22.5 um) it drops onto it through a TopVia2 array at 1.96 um pitch
with 0.55 um enclosure, 20 x 11 = 220 cuts, and a 20 um TopMetal1 bridge
under its centre joins the inner rail's strips. A tap's bridge is left out
where a strap's bridge of its net lies within 5 um of it, since two
bridges side by side would make a shape wider than 30 um; the strap then
joins the strips there. Of the ten taps, N4 has a TopMetal1 bridge and S3
a TopMetal2 bridge of their own, and the other eight are joined by a strap
(floorplan log of run 40).

The sizes are set in flow/trk_top/plan.tcl; the tap pad depth follows
from the 4 um edge margin and the 22.5 um outer strip. The grid network's
defaults are the least round values that work (Top grid network), and the
flow draws larger ones for margin:

============================ ======= ======= ================================
size                         flow    default set by
============================ ======= ======= ================================
strap width                  20 um   20 um   drop along the straps
outer rail width             50 um   30 um   drop along the rails
landing                      20 um   15 um   inner rail width, rail drop cuts
tap pad width                40 um   30 um   tap drop
tap pad depth                26.5 um 20 um   tap drop cuts
============================ ======= ======= ================================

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
TopVia2 cuts (0.9 um cut, 0.55 um enclosure), so the top's TopMetal2 strap
above it joins it with one cut every 5.88 um along its whole length.

Budgets
-------

The requirement is a static drop of at most 2% per rail at 1.25 times the
peak workload's power. The drop is linear in current, so this is 1.6% at the
workload's own power, which is what the IR check measures. Because the drops
of the two levels add, the 1.6% is shared out as 0.8% for the slice, fed at
its TopMetal1 pins, and 0.8% for the top, fed at the ten taps. At the IR
check's 1.2 V this is 9.6 mV per rail and level.

The top's 9.6 mV is shared out for sizing: about 6 mV for the straps, rails
and taps as the grid network models them, and 3.6 mV held back for what the
network leaves out (Top grid network).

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
11.9 mA, under the middle band's TopMetal1 straps of each net every
75.6 um), with a worst Metal5 segment of 0.86 mA and 1.64 mA
(11.9 x 75.6 / 547), counted for one strap alone. Both are within the 2.8 mA that a 2.0 um strap may
carry.

All SRAM figures are the datasheet's typical power. They are confirmed against
signoff's per-instance power of the routed workload, which has not been run.

Top grid network
----------------

The top grid is sized from a solved resistor network of the geometry above
(scripts/grid_network.py), with the five sizes as its parameters. The
figures in this section are the network's, at run 22's geometry (the
rail drops six cuts wide, --drop-width 12) and at the flow's sizes
(--outer-rail 50 --landing 20 --tap-width 40 --tap-depth 30) unless a size
is named. With drops across the whole strap, as in runs 17 to 21, each
figure was at most 0.02 mV lower (4.52 mV on VDD, 4.04 mV on VSS). The
routed figures, signoff's ir and the own current-density check, are those
of the routed tops below. The network models each rail as solid metal of its full
width and a 30 um pad depth, as the grid was drawn up to run 39. It has
not been solved for the slotted rails, which carry 45 of the outer rail's
50 um and 65 of the inner rail's 75 um in metal, or for the 26.5 um pads.

The network holds, for each net alone, every TopMetal2 strap, every slice
TopMetal1 strap and band TopMetal1 strap under it with its TopVia2 joins,
both rails of its own net with their drop arrays, and its five taps with
their pads and tap drops. Straps are cut every 25 um and rails every
9.45 um, and halving both moves no drop by more than 0.01 mV. The inner
rail is modelled as two rows, one under the outer rail and the landing. Each
tap is held at the ring's voltage along its pad's die edge. The loads are
those of the workload at trk_top (250.08 mW in signoff power of run 13), at
1.2 V. Each slice draws its 54.98 mW (run 15) evenly over its TopMetal1 pins
of each net, and the top's own 30.16 mW is spread by area over the middle
band and the east band outside the keep-out. Each net carries 208.4 mA.

The worst drop at 1 times the workload, with its division between the parts
of the grid, is found from the branch currents of the solution and of a unit
current drawn at the worst node, so the three parts add up to the total:

===== ========== ======= ========== ====== ====== =====
net   worst at   mV      % of 1.2 V straps rails  taps
===== ========== ======= ========== ====== ====== =====
VDD   slice pins 4.54    0.378      1.48   2.39   0.67
VDD   band cells 4.52    0.377      1.46   2.39   0.67
VSS   slice pins 4.05    0.338      1.30   2.05   0.70
VSS   band cells 4.03    0.336      1.29   2.05   0.69
===== ========== ======= ========== ====== ====== =====

The worst VDD node is at the SE slice's north edge (x = 3,289 um), west of
the keep-out, where the south VDD rail ends. The worst VSS node is at the NE
slice's south edge (x = 2,420 um), far from the taps of both edges. Both are
within the top's 9.6 mV. The straps count the slice and band TopMetal1 and
their joins, the rails count both rails and the strap drops onto the inner
rail, and the taps count the pads and their TopVia2 arrays.

The taps do not share a net's current equally. The busiest tap of each net
is the middle one of its three-tap edge:

==== ===== === ======== ======== ===========
tap  edge  net x (um)   mA at 1x mA at 1.25x
==== ===== === ======== ======== ===========
N1   north VDD 426.58   37.1     46.4
N3   north VDD 2,132.88 49.7     62.1
N5   north VDD 3,839.18 31.1     38.8
S2   south VDD 1,159.73 44.2     55.2
S4   south VDD 2,706.03 46.3     57.9
N2   north VSS 1,279.73 44.5     55.6
N4   north VSS 2,986.03 40.9     51.2
S1   south VSS 386.58   36.5     45.6
S3   south VSS 1,932.88 48.5     60.6
S5   south VSS 3,479.18 38.0     47.5
==== ===== === ======== ======== ===========

Current density at 1.25 times the workload, the worst element of each class
over both nets, against 70% of the LEF limit:

===================== ============ =================== =========
element               mA at 1.25x  per um or cut       of LEF
===================== ============ =================== =========
TopMetal2 strap       4.38         0.22 mA/um          1.4%
TopMetal2 rail        33.30        0.67 mA/um          4.2%
TopMetal1 rail        26.41        0.48 mA/um          3.2%
TopMetal1 band strap  0.35         0.09 mA/um          0.6%
slice TopMetal1 strap 0.28         0.13 mA/um          0.9%
TopVia2 slice join    0.12         0.06 mA a cut       0.6%
TopVia2 band join     0.07         0.03 mA a cut       0.3%
TopVia2 rail drop     3.87         0.06 mA a cut       0.6%
TopMetal2 tap pad     5.66         1.70 mA/um          10.6%
TopMetal1 under tap   5.65         1.69 mA/um          11.3%
TopVia2 tap drop      58.11        0.22 mA a cut       2.2%
===================== ============ =================== =========

The pad and TopMetal1 figures are per column of the rail model, across the
part of the pad over that column. The TopMetal1 under an inner net's tap is
held to TopMetal1's own limit of 15 mA/um. Current density is far from its
limit in every class, so the drop alone sets the sizes.

Each default size in Top grid is the smallest round value at which both
nets stay at about 6 mV. One step smaller in any of them, the others held at
the defaults, puts VDD further above it. The flow uses larger rails, landing
and tap pads to keep margin for what the network leaves out:

============================ ============== ==============
sizes                        VDD worst (mV) VSS worst (mV)
============================ ============== ==============
flow                         4.54           4.05
defaults                     6.07           5.37
strap width 15 um            6.57           5.81
outer rail 25 um             6.60           5.79
landing 10 um                6.25           5.54
tap pad width 25 um          6.27           5.57
tap pad depth 15 um          6.29           5.58
============================ ============== ==============

The network leaves out the band's Metal1 rails and via stacks down to the
cells, the spreading in the rails and pads, which are modelled as lines,
and signoff's ir, which feeds each tap at one point rather than along its
pad's edge. At the flow's sizes 5.06 mV of the top's 9.6 mV is left for
them. The outer rail also feeds the sideways current of three taps through
the 19 um necks beside the other net's taps, which the network includes.

With a 10 um outer rail, an 8 um deep tap pad to fit its notch, and the
other sizes at their defaults, the network reads 11.73 mV on VDD and
10.21 mV on VSS, over the top's share, and the script exits with status 1. The first routed top with the slices'
current (run 13) read 7.92% on VDD and 5.22% on VSS. That grid ran TopMetal2
horizontally over the slices and carried all vertical current on TopMetal1
in the margins, the channel and the bands, so each tap's current ran
sideways along a 10 um rail to a few straps, and the whole die sat 79 to
95 mV below the taps. The revised grid puts the vertical current on
TopMetal2 right beside the taps.

Through-current in the slices
-----------------------------

In silicon, the slices' TopMetal1 straps carry part of the vertical current
in parallel with the TopMetal2 strap above them. Per um of length, 2.2 um
of TopMetal1 conducts 7.6% as much as 20 um of TopMetal2, so the slice strap
carries about 7% of the pair's vertical current besides the slice's own. The
grid network includes every slice strap and its joins. At 1.25 times the
workload, the worst slice strap carries 0.28 mA, the slice's own current
included, against the 23.1 mA that 2.2 um of TopMetal1 may carry, and the
worst TopVia2 join 0.06 mA a cut.

The routed check takes the bound from the top's voltage file instead: for
each slice strap, the largest voltage difference between two neighbouring
TopVia2 crossings of its net divided by the strap's resistance between them.
It adds that current, times 1.25, to the slice's own current in the strap and
to the TopVia2 arrays at both crossings.

Figures and runs
----------------

================================ ============================================ ==============================
figure                           from                                         result
================================ ============================================ ==============================
SRAM currents                    kit datasheets, this chapter                 derived
slice workload power             signoff power of trk_slice, workload run     57.6 mW (run 11), 54.98 mW
                                                                              (runs 13 and 15)
slice IR drop (0.8%)             signoff ir of the routed trk_slice           0.21% (2.58 mV) in run 11,
                                                                              0.084% (1.0 mV) in runs 15
                                                                              and 23, met
top IR drop (0.8%), revised grid grid network at run 17's geometry, Top grid  0.377% VDD, 0.336% VSS
                                 network
top IR drop (0.8%), revised grid signoff ir of the routed trk_top, run 19     0.94% VDD (open, tool row),
                                                                              0.57% VSS
top IR drop (0.8%), centred      signoff ir of the routed trk_top, runs 22,   0.52% VDD, 0.57% VSS (run
drops                            25 and 27                                    22); 0.52% VDD, 0.58% VSS
                                                                              (runs 25 and 27), met
top IR drop (0.8%), slotted      signoff ir of the routed trk_top, runs 40    0.45% VDD (5.40 mV), 0.43%
rails                            and 41                                       VSS (5.17 mV), met
top IR drop (0.8%), first grid   signoff ir of the routed trk_top, fed at     0.96% VDD, 0.93% VSS in run
                                 the ten taps                                 11 without the slices'
                                                                              current; 7.92% VDD, 5.22% VSS
                                                                              in run 13 with it
current density, slice           own check on the slice's current files       worst 0.309 (Metal1 rail),
                                                                              SRAM pins 0.010 in run 11,
                                                                              met
current density, revised grid    grid network at run 17's geometry, Top grid  worst 11.3% of the LEF
                                 network                                      (TopMetal1 under a tap)
current density, revised grid    own check on run 21's current files          48 VDD Metal1 segments and pins
                                                                              over (worst 1.811), 107
                                                                              solver links unchecked
current density, slotted rails   own check on run 41's current files          none over, none unchecked;
                                                                              worst 0.713 (a VDD Metal1
                                                                              segment); TopVia2 0.704 (one
                                                                              cut of tap S4's drop; 0.481
                                                                              in run 29), TopMetal1 rails
                                                                              0.210, TopMetal2 0.126
current density, centred drops   own check on runs 22 and 25's current files  none over, none unchecked;
                                                                              worst 0.861 (a VDD cell pin)
                                                                              in both, met
current density, first grid      own check on the top's current files, with   worst 0.657 in run 11 (a
                                 the through-current bound                    single-cut TopVia2); run 13:
                                                                              73 segments over
through-current, slice straps    own check, bound from the top's straps       at most 0.60 mA a strap (run
                                                                              11); network: 0.28 mA at 1.25x
SRAM bank current                signoff power, as the own check reads it     1.08 mA on VSS! a bank (run
                                                                              11)
================================ ============================================ ==============================

The slice's workload draws about 48 mA a net through its TopMetal1 straps,
and an SRAM bank about 1.1 mA, far below the datasheet's 9.14 mA that the
SRAM straps were sized for, so the SRAM grid keeps its margin either way.

Routed top, run 19
------------------

Run 19 (commit eea2401) is the first routed top on the revised grid, which
has not changed since run 17. Signoff's ir at the workload (250 mW, each
slice with the 54.98 mW of its own run, fed at the ten tap pads) reads:

======== ========== ============ =========================================
net      worst      average      where
======== ========== ============ =========================================
VSS      6.84 mV    4.67 mV      0.57%, met
VDD      11.30 mV   7.80 mV      0.94%, over 0.8%, at u_slice_3's node
======== ========== ============ =========================================

Run 21, the same database with its tap pads moved onto the manufacturing
grid, reads 0.940% (11.27 mV) on VDD and 0.570% (6.84 mV) on VSS.

The drop grows from the rails toward the middle of the die. On VDD the
east band's cells read 1.2 to 3 mV by the north rail and about 4.5 mV by
the south rail, and the middle band's 8 to 11 mV. Nearly all of each net's
current comes in from the north: 205.5 mA of VDD's 208 mA crosses
y = 3,320 um in the TopMetal2 straps and 12.2 mA rises from the south
landing, and 83 mA of VDD crosses the middle of the die from north to
south. On VSS the north brings 175 mA and the south 31 mA. The south
rails feed mainly the straps at their own taps, up to 57 mA through one
strap's drop cuts and 1 to 3 mA at the others.

The grid network of this chapter has both edges share the load and reads
4.52 mV on VDD. The network that signoff's ir solves (its resistor list,
written by the same session) joins the bottom 45 um of every strap, the
part that holds the south drop cuts or lies on the south TopMetal2 rail,
to the rest of that strap only through one resistor of 1.4 to 2.4 ohm. The
drawn strap is one 20 um TopMetal2 rectangle from the south rail to the
north rail, 0.02 ohm over those 45 um. The north ends have no such break.
Extending the VSS straps through the whole south rail and the VDD straps
through the whole north rail, on a copy of run 19's database, moved
neither figure (11.3 and 6.73 mV). The VDD item was therefore open in
signoff/pending as a tool row, with the grid network standing in, until
its cause was found in the drops themselves (next section).

The own current-density check on run 19's current files, at 1.25 times
the workload against 70% of the LEF's limits:

====================================== ======================================
element                                worst, as a fraction of the bound
====================================== ======================================
TopMetal2 straps, rails and tap pads   0.153 (VDD tap N1, 41.1 mA)
TopMetal1 inner rails                  0.065 (VDD tap S2, 40.8 mA)
TopVia2                                0.341 VDD, 0.452 VSS (one cut at a tap)
slice straps with the through-current  0.294 (u_slice_3), joins 0.308
SRAM supply pins and their vias        0.023
Metal1 rails, VDD                      1.515, 36 segments over
standard-cell supply pins, VDD         1.813, 12 pins over
Metal1 rails, VSS                      0.553
====================================== ======================================

The 48 segments over the bound lie at the middle band's east end, at x =
3,600 to 3,665 um beside the snapshot SRAMs, where the east band's
full-height TopMetal1 strap feeds the middle band's Metal1 rails sideways.
They follow from the same current files, in which the middle band's
straps sit 8 to 11 mV below the taps and the east band's strap 3 to 4 mV,
so that part of the band's current runs through Metal1. The check also
cannot place 107 TopMetal2 segments of the current files on any supply
shape: each is one of the solver's links of over 1 mm from the south part
of a strap to its north part, the break described above. It counts them as
failed. Its first run on run 19 also left 3,280 TopVia2 joins of the band
straps unmatched, since the solver puts an array's node between its cuts;
it now takes a via within one cut pitch of such a node, with that via's own
cut count. The slice's own check passed (worst 0.317 of the bound, run 18).
The cause of the break, and the grid change that removed it, follow in
the next section.

Routed top, runs 22, 25 and 27
------------------------------

The break of run 19 came from the rail drops. There, each strap of the
inner rail's net dropped onto the TopMetal1 rail through ten columns of
TopVia2 across its full 20 um width. In signoff's network such an array
gets nodes of its own at the cut columns' x positions, offset from the
strap's centre line, and the strap's chain of nodes then had no link
across the drop: at the VDD strap at x = 491.8 um the network held no
link between y = 84 and 94 um, and the south part reached the north only
through a 2.4 ohm link from the south drop's node. The same drops redrawn
in memory on run 19's database, with fewer columns on the strap's centre
line, read on VDD (worst node):

======= ======= ======= ======= ======= ======= ======= =========
columns 3       4       5       6       7       8       10 (as built)
======= ======= ======= ======= ======= ======= ======= =========
VDD mV  10.6    9.15    9.06    8.36    12.5    12.2    12.0    11.3
======= ======= ======= ======= ======= ======= ======= =========

The last column is run 19's own figure. With seven columns and more the
array again reaches the strap's edges. Six columns, 12 um of the strap,
were taken (commit f7601be); at the workload a drop's cuts carry about 0.06 mA a
cut at 1.25 times, 0.6% of their limit, so the drops need no more than
that. On run 21's database the six-column drops read 8.36 mV on VDD and
6.97 mV on VSS, and the band's Metal1 rail currents at the east end, which
had failed the current-density check, fell from 0.373 to at most 0.172 mA.

Run 22 (commit e04846c) is the top built with those drops. Signoff's ir,
run alone on its routed top with each slice's power from the slice's
whole run of the same make:

======== ========== ============ =========================================
net      worst      average      limit
======== ========== ============ =========================================
VDD      6.22 mV    4.20 mV      0.52%, met (0.8%)
VSS      6.89 mV    4.70 mV      0.57%, met (0.8%)
======== ========== ============ =========================================

With the slice's own 0.084% the sum is 0.60% on VDD and 0.66% on VSS,
against 1.6% at the workload's power. The own current-density check on run
22's current files, at 1.25 times the workload against 70% of the LEF's
limits, passed with every segment placed:

====================================== ======================================
element                                worst, as a fraction of the bound
====================================== ======================================
standard-cell supply pins, VDD         0.861
Metal1 rails                           0.591
TopVia2                                0.480 (one cut at a tap)
TopMetal2 straps, rails and tap pads   0.095
slice straps with the through-current  0.170 (at most 1.046 mA a strap)
====================================== ======================================

The slice's own check on run 22 passed (worst 0.222 of the bound, a Metal1
rail).

Run 29 is one ``make signoff`` from an empty build at commit 7c560bb. Its
databases of both levels have the checksums of the last closure runs (the
top's final database that of run 27, the slice's those of runs 23 and 26),
and its grid is run 22's. Signoff's ir in its whole top run, with each
slice's power from its whole slice run (54.98 mW); run 25's figures were
6.23 and 6.92 mV:

======== ========== ============ =========================================
net      worst      average      limit
======== ========== ============ =========================================
VDD      6.20 mV    4.22 mV      0.52%, met (0.8%)
VSS      6.92 mV    4.73 mV      0.58%, met (0.8%)
======== ========== ============ =========================================

With the slice's own 0.084% (1.007 mV, run 29) the sum is 0.60% on VDD and
0.66% on VSS, against 1.6% at the workload's power. The own
current-density check on run 29's current files, at 1.25 times the
workload against 70% of the LEF's limits, with every segment placed (none
over, none unchecked; run 25's worst in brackets where it differs):

====================================== ======================================
element                                worst, as a fraction of the bound
====================================== ======================================
standard-cell supply pins              0.722 VDD, 0.537 VSS (0.861, 0.806)
Metal1 rails                           0.529 VDD, 0.592 VSS (0.576, 0.591)
TopVia2                                0.481 (one cut beside tap S4)
Via1 to Via4, TopVia1                  0.051 (0.052)
TopMetal2 straps, rails and tap pads   0.096 (25.7 mA at tap N1's pad)
TopMetal1 inner rails                  0.057 (35.8 mA under tap S4)
slice TopMetal1 pins                   0.283
slice straps with the through-current  0.170 (through-current at most
                                       1.050 mA a strap)
SRAM supply pins and their vias        0.020
====================================== ======================================

The slice's own check on run 29's slice passes: worst 0.343 (a VDD cell
supply pin), Metal1 rails 0.238, vias 0.043, SRAM pins 0.009.

runs/trk_top_ir.png is the map of run 41's two voltage files (``make
pictures``, scripts/ir_map.py), VDD on the left and VSS on the right, white
at no drop and black at 9.6 mV, blue above it; the files hold the cells'
supply pins, so the map shows the bands and the slices' centre points. The
deepest drop on VDD lies in the middle band (5.40 mV, at x = 2,768 um,
y = 1,807 um) and on VSS also in the middle band (5.17 mV, at a register
of the dump distribution, x = 938 um); the east band stays near the taps'
voltage. Run 39's map, with the rails drawn solid, read 5.15 mV and
5.09 mV at the same power, and run 29's 6.20 mV and 6.92 mV at release
1.0's higher power.


.. image:: ../runs/trk_top_ir.png
   :width: 360

runs/trk_top_ring.png shows the slotted rails of run 41 at the south
edge around tap S3 (x = 1,800 to 2,066 um, y = -5 to 128 um; ``make
pictures``, scripts/ring_png.py): TopMetal1 filled in blue, TopMetal2
outlined in orange and TopVia2 cuts in white. From the bottom: the tap
pad at the die edge with its TopMetal2 bridge, the outer rail's two
TopMetal2 strips with the inner rail's two TopMetal1 strips under them,
the landing with the VDD straps' drop arrays, and the straps running
north; a TopMetal1 bridge under each VDD strap fills the slots.

.. image:: ../runs/trk_top_ring.png
   :width: 480

Power at the workload
=====================

Half of a slice's power is its clock tree, and most of the rest is the
registers that the tree clocks. The figures below are those of run 33, release 1.1, commit b100e7c. They are signoff's power check at typ
1.20 V 25 C on the workload run, with the final parasitics and the toggle
rates of the workload simulation. ``make power-breakdown``
(scripts/power_breakdown.py) divides signoff's per-instance power table by
module, and writes the tables below and their TSV forms to build/own/power.

Level figures
-------------

============= ========= =======
figure (mW)   trk_slice trk_top
============= ========= =======
internal         44.204  23.443
switching        10.763   7.243
leakage           0.016   0.006
clock            27.364  17.432
sequential       22.289  12.035
combinational     2.792   1.170
macro             2.537 219.986
total            54.983 250.623
============= ========= =======

At trk_top the internal, switching, leakage, clock, sequential and
combinational figures cover the top's own cells only. Its macro figure holds
the four slices, each at the 54.98 mW of the slice's own run, and the two
snapshot SRAMs (0.055 mW), so the top's own logic draws 30.69 mW. The
slice's clock figure is its clock tree (27.204 mW) and its 87 clock gates
(0.160 mW). The top has no clock gates, and its clock figure is its clock
tree alone.

Assignment to modules
---------------------

Every instance of the power table is placed in exactly one group, or split
between several, as follows:

* A register, clock gate, SRAM or other cell that keeps a hierarchical name
  goes to the RTL instance of its prefix. A register that synthesis left
  with a flat name goes by the name of the net that it drives (4 registers
  of u_mbist_ctrl at the top).
* The two bin rotators (u_cohacc.g_lane[0].u_binrot and
  u_cohacc.g_lane[1].u_binrot) are counted apart from the rest of
  u_cohacc.
* A flat-named combinational cell is followed forward through
  combinational cells to the registers, clock gates and SRAM pins that its
  output reaches, and goes to their units. When it reaches more than one
  unit, its power is split equally between them, and it counts as a
  fraction of a cell in each. This is 1,892 cells and 0.151 mW in a slice,
  and 502 cells and 0.022 mW at the top.
* An output port, and at the top a slice input pin, counts as the unit of
  the register that drives it, found backward through combinational
  cells. The top's cells between its units and the slices are therefore
  top power, and a slice row holds only the slice's own figure.
* The clock tree is every buffer, inverter and clock mux between a clock
  port or a clock gate output and a clock pin. It is found by tracing the
  netlist forward, so it includes the tree builder's buffers, the SRAM
  clock taps, the delay buffers of gated groups and repair buffers on
  clock nets.
* The reset tree and the slice output repeaters are found by the names
  that the flow gives them. Hold buffers are counted with the unit that
  they feed, and the hold column gives their share of its total.
* Fill and antenna cells are kept as a group of their own, which draws
  less than 5 nW at either level.

The script stops with an error if a cell cannot be assigned, or if the
groups differ from the report's total power by more than 0.1%. In run 33
they add up to 54.983 mW and 250.623 mW, as in the reports.

Slice by module
---------------

Power is in mW, and the share is of the slice's 54.98 mW. The hold column
is the power of the hold buffers within the row's total. An SRAM row holds
the macro, the tie cells of its wrapper and the logic whose output reaches
that SRAM's input pins alone. Its clock tap is in the clock tree.

====================== =========================== ====== ======== ========= ======= ====== ===== =====
module                 instance                     cells internal switching leakage  total     %  hold
====================== =========================== ====== ======== ========= ======= ====== ===== =====
clock tree                                           2079   18.677     8.524   0.003 27.204  49.5
trk_cohacc             u_cohacc                      3138    4.221     0.451   0.001  4.673   8.5 0.005
trk_loop               u_loop                        7924    4.173     0.083   0.002  4.258   7.7 0.000
trk_wipe               u_wipe                        5688    3.488     0.102   0.001  3.592   6.5 0.000
trk_binrot             u_cohacc.g_lane[*].u_binrot   9689    2.361     1.142   0.001  3.504   6.4 0.001
trk_disc               u_disc                       11439    2.554     0.151   0.002  2.708   4.9 0.001
trk_slice_out          u_out                         2876    2.232     0.038   0.001  2.271   4.1 0.000
trk_slice_cfg          u_cfg                         3990    2.146     0.034   0.001  2.181   4.0 0.000
trk_sram_512x64        u_bank_odd                     249    1.216     0.030   0.000  1.246   2.3 0.014
trk_sram_512x64        u_bank_even                    248    1.214     0.025   0.000  1.240   2.3 0.015
trk_slice_bist         u_bist                        1023    0.927     0.014   0.000  0.941   1.7 0.000
trk_slice_in           u_in                          1687    0.767     0.075   0.001  0.843   1.5 0.001
trk_sram_256x32        u_state                       1402    0.129     0.055   0.000  0.185   0.3 0.000
trk_aid                u_aid                         7923    0.060     0.038   0.001  0.099   0.2 0.000
trk_slice              own logic                       20    0.027     0.000   0.000  0.027   0.0
trk_reset_sync         u_reset_sync                     7    0.010     0.000   0.000  0.010   0.0 0.000
reset tree                                           1174    0.000     0.000   0.000  0.001   0.0
fill and antenna cells                             203785    0.000     0.000   0.000  0.000   0.0
total                                              264342   44.204    10.763   0.016 54.983 100.0 0.037
====================== =========================== ====== ======== ========= ======= ====== ===== =====

Top by module
-------------

The share is of the top's 250.62 mW. A slice row carries the internal,
switching and leakage figures of the slice's own run. The totals of those
columns therefore exceed the top's level figures by four slices.

====================== =============== ====== ======== ========= ======= ======= ===== =====
module                 instance         cells internal switching leakage   total     %  hold
====================== =============== ====== ======== ========= ======= ======= ===== =====
trk_slice              u_slice_0            1   44.204    10.763   0.016  54.983  21.9
trk_slice              u_slice_1            1   44.204    10.763   0.016  54.983  21.9
trk_slice              u_slice_2            1   44.204    10.763   0.016  54.983  21.9
trk_slice              u_slice_3            1   44.204    10.763   0.016  54.983  21.9
clock tree                                724   11.260     6.171   0.001  17.432   7.0
trk_dump_dist          u_dump_dist       5400    4.453     0.721   0.001   5.175   2.1 0.000
trk_nco_merge          u_nco_merge       3930    2.977     0.177   0.001   3.155   1.3 0.007
trk_mbist_ctrl         u_mbist_ctrl      1643    1.840     0.003   0.000   1.843   0.7 0.000
trk_cfg_bridge         u_cfg_bridge      2145    1.622     0.021   0.001   1.644   0.7 0.000
trk_snapshot           u_snapshot        1147    0.940     0.036   0.000   0.976   0.4 0.000
trk_ahb_regs           u_ahb_regs         943    0.195     0.041   0.000   0.237   0.1
slice output repeaters                    459    0.025     0.060   0.000   0.086   0.0 0.002
trk_tap                u_tap              328    0.056     0.000   0.000   0.056   0.0
trk_sram_2p_512x32     u_snap_1           256    0.033     0.007   0.000   0.040   0.0 0.002
trk_sram_2p_512x32     u_snap_0           267    0.026     0.006   0.000   0.032   0.0 0.001
trk_reset_sync         u_rst_core_sync      7    0.011     0.000   0.000   0.011   0.0
trk_reset_sync         u_rst_fab_sync       8    0.005     0.000   0.000   0.005   0.0
reset tree                                588    0.000     0.000   0.000   0.000   0.0
trk_top                own logic           12    0.000     0.000   0.000   0.000   0.0
fill and antenna cells                 750158    0.000     0.000   0.000   0.000   0.0
total                                  768019  200.260    50.293   0.070 250.623 100.0 0.012
====================== =============== ====== ======== ========= ======= ======= ===== =====

Clock tree by unit
------------------

A leaf buffer drives register, clock gate, SRAM or slice clock pins
directly, and its power is split between units in proportion to those
pins. An upper buffer's power is split in proportion to the clock pins
below it, up to the next clock gate. The leaf cells column counts the leaf
buffers that drive at least one pin of the unit.

=============== =========================== ========== ===== ===== ===== ====
module          instance                    leaf cells  leaf upper total    %
=============== =========================== ========== ===== ===== ===== ====
trk_loop        u_loop                             316 3.595 1.823 5.418 19.9
trk_cohacc      u_cohacc                           331 3.072 1.403 4.475 16.5
trk_wipe        u_wipe                             151 3.008 1.298 4.306 15.8
trk_disc        u_disc                             264 2.442 1.175 3.616 13.3
trk_slice_cfg   u_cfg                              233 1.804 0.893 2.697  9.9
trk_slice_out   u_out                               90 1.756 0.850 2.606  9.6
trk_binrot      u_cohacc.g_lane[*].u_binrot         90 1.357 0.551 1.908  7.0
trk_slice_bist  u_bist                              56 0.685 0.314 0.999  3.7
trk_slice_in    u_in                               143 0.721 0.267 0.988  3.6
trk_aid         u_aid                               87 0.074 0.016 0.090  0.3
trk_reset_sync  u_reset_sync                         2 0.042 0.003 0.045  0.2
trk_slice       own logic                            5 0.015 0.008 0.023  0.1
trk_sram_512x64 u_bank_even                          1 0.010 0.000 0.011  0.0
trk_sram_256x32 u_state                              1 0.010 0.000 0.011  0.0
trk_sram_512x64 u_bank_odd                           1 0.010 0.000 0.011  0.0
=============== =========================== ========== ===== ===== ===== ====

At the top one leaf buffer (clkbuf_leaf_91_clk_core_regs, 0.017 mW) drives
nothing. It is counted in the clock tree and appears as the row none.

================== =============== ========== ===== ===== ===== ====
module             instance        leaf cells  leaf upper total    %
================== =============== ========== ===== ===== ===== ====
trk_dump_dist      u_dump_dist            141 3.046 2.340 5.386 30.9
trk_nco_merge      u_nco_merge            115 2.819 2.151 4.970 28.5
trk_cfg_bridge     u_cfg_bridge           104 1.153 1.267 2.420 13.9
trk_mbist_ctrl     u_mbist_ctrl            55 1.287 0.998 2.285 13.1
trk_snapshot       u_snapshot              41 0.722 0.572 1.294  7.4
trk_ahb_regs       u_ahb_regs              23 0.154 0.138 0.292  1.7
trk_slice          u_slice_1                1 0.059 0.078 0.136  0.8
trk_slice          u_slice_3                1 0.061 0.073 0.134  0.8
trk_slice          u_slice_0                1 0.060 0.063 0.123  0.7
trk_slice          u_slice_2                1 0.061 0.057 0.118  0.7
trk_sram_2p_512x32 u_snap_0                 2 0.021 0.057 0.077  0.4
trk_sram_2p_512x32 u_snap_1                 2 0.021 0.057 0.077  0.4
trk_tap            u_tap                    9 0.038 0.036 0.074  0.4
trk_reset_sync     u_rst_core_sync          1 0.009 0.011 0.020  0.1
trk_reset_sync     u_rst_fab_sync           2 0.004 0.004 0.008  0.0
none                                        0             0.017  0.1
================== =============== ========== ===== ===== ===== ====

Clock gates
-----------

The open share of a clock gate is the toggle rate of its GCLK output
divided by that of its CLK input, which is the fraction of clock cycles
in which it passes the clock. The gates below are grouped by their RTL
instance, with the generate index left out. The registers column counts
the registers below each gate, and the per-gate figures are in
clock_gates.tsv.

================================ ===== ========= ====== ===== =====
gate                             gates registers mean % min % max %
================================ ===== ========= ====== ===== =====
u_aid.u_first_gate                   1       289   1.15  1.15  1.15
u_aid.u_second_gate                  1       148   1.15  1.15  1.15
u_cfg.g_control[].u_gate            16       496   0.03  0.03  0.03
u_cohacc.g_bin_pair[].u_gate         4       512   0.04  0.04  0.04
u_disc.g_pending[].u_gate           16       400   0.07  0.07  0.07
u_disc.g_stage[].u_gate              5       264   1.15  1.15  1.15
u_in.g_pilot_entry[].u_gate          8       432   0.58  0.58  0.58
u_in.g_tap_entry[].u_gate            4       216   0.87  0.87  0.87
u_loop.g_average[].u_noise_gate     16       256   0.08  0.04  0.09
u_loop.g_average[].u_prompt_gate    16       256   0.10  0.10  0.10
================================ ===== ========= ====== ===== =====

The top has no clock gates.

Registers by clock
------------------

A register is free-running when its clock pin traces back to a clock port
without passing a clock gate.

============== =========================== ============ ===== =========
module         instance                    free-running gated unclocked
============== =========================== ============ ===== =========
trk_reset_sync u_reset_sync                           2     0         0
trk_slice_in   u_in                                 130   648         0
trk_wipe       u_wipe                               798     0         0
trk_binrot     u_cohacc.g_lane[*].u_binrot          358     0         0
trk_cohacc     u_cohacc                             817   512         0
trk_disc       u_disc                               518   664         0
trk_loop       u_loop                               895   512         0
trk_aid        u_aid                                  0   437         0
trk_slice_out  u_out                                490     0         0
trk_slice_cfg  u_cfg                                439   496         0
trk_slice_bist u_bist                               180     0         0
trk_slice      own logic                              5     0         0
total                                              4632  3269         0
============== =========================== ============ ===== =========

Every register of the top is free-running:

============== =============== ============ ===== =========
module         instance        free-running gated unclocked
============== =============== ============ ===== =========
trk_reset_sync u_rst_core_sync            2     0         0
trk_reset_sync u_rst_fab_sync             2     0         0
trk_dump_dist  u_dump_dist              959     0         0
trk_nco_merge  u_nco_merge              637     0         0
trk_ahb_regs   u_ahb_regs                72     0         0
trk_cfg_bridge u_cfg_bridge             370     0         0
trk_snapshot   u_snapshot               196     0         0
trk_mbist_ctrl u_mbist_ctrl             354     0         0
trk_tap        u_tap                     52     0         0
total                                  2644     0         0
============== =============== ============ ===== =========

Where the power goes
--------------------

In a slice the clock tree draws 27.20 mW (49.5%), and the 7,901 registers
draw 22.29 mW (signoff's sequential figure), of which 21.96 mW is
internal power. Combinational logic draws 2.79 mW and the three
SRAMs 2.54 mW. Nearly every clock tree cell is a sg13g2_buf_16 (2,071 of
2,079), and a leaf buffer drives 5.4 clock pins on average. The units with
the most free-running registers cost most: u_loop, u_cohacc and u_wipe
draw 3.6 to 4.7 mW each, and each takes 16% to 20% of the tree.
The gated groups are open in 0.03% to 1.15% of cycles, and their trees cost
little. The aiding scaler's 437 registers are all gated and its tree
draws 0.09 mW, against 4.31 mW for the 798 free-running registers of the
wipe-off.

At the top the four slices draw 219.93 mW (87.8%). Of the top's own
30.69 mW the clock tree draws 17.43 mW, and dump distribution and NCO
merge, the two units with the most registers, draw 5.18 and 3.16 mW.

The activity comes from a simulation without cell delays, so glitch power
is left out. The slices at the top are counted at their own run's figure
and not with the top's activity. The equal split of a shared cell and the
division of the clock tree by pin count are not weighted by load. These
were not checked against another method.

Power recovery of release 1.2
-----------------------------

Release 1.2's target is at most 225 mW at trk_top on the workload, 10% below
release 1.1's 250.6 mW (Specification, section Power). The candidates below
were taken from the breakdown above. Each estimate is OpenROAD's
report_power on a database after the clock tree stage, with placement
parasitics and the activity of run 33's workload simulation. On run 33's
own clock tree stage this estimate reads 55.16 mW for the slice and
30.79 mW for the top's own cells, against signoff's 54.98 and 30.69 mW.

=========================== ======================= =================================== =====
candidate                   line of the breakdown   estimate                            taken
=========================== ======================= =================================== =====
clock tree of sg13g2_buf_4  clock tree, 27.20 mW a  slice 40.34 mW (-14.82)             yes
leaves under sg13g2_buf_8,  slice and 17.43 mW at
buffers 100 um apart        the top
the same, buffers 200 um    clock tree              slice 39.44 mW (-15.72), top's own  run 34
apart                                               cells 22.50 mW (-8.29)
clock tree of sg13g2_buf_4  clock tree              slice 38.04 mW, clock slew 186 ps   no
alone
clock tree of sg13g2_buf_2  clock tree              slice 36.48 mW, clock slew 178 ps   no
leaves under sg13g2_buf_4
clock tree of sg13g2_buf_8  clock tree              slice 43.67 mW                      no
alone
clock gates on the free-    sequential, 22.29 mW a  at most 2.8 uW a register, 13 mW a  no
running registers           slice                   slice if all 4,632 were gated
SRAM enables                macro, 2.54 mW a slice  none, since A_MEN is asserted       no
                                                    exactly in the cycles that read or
                                                    write
hold buffers                hold column             under 0.04 mW a level               no
slice output repeaters      0.086 mW at the top     under 0.1 mW                        no
=========================== ======================= =================================== =====

The tree builder, given no buffer list, took sg13g2_buf_16 for every level
of the tree. Its leaves drive at most 8 clock pins within a cluster of
50 um, for which sg13g2_buf_4 suffices, and a buffer's internal power and
input capacitance grow with its size. The trees of sg13g2_buf_4 or
sg13g2_buf_2 alone draw less still, but their clock slew at the registers
is over signoff's bound of 150 ps at the typical corner. The estimate reads
155 ps on run 33's own tree at this stage, where signoff read 137 ps on
the routed top, and 131 ps on the mixed tree in the slice. With buffers
200 um apart the builder left out the upper levels of three small gated
trees of u_disc, whose first buffer then drove 16 leaf buffers against
the fanout limit of 8 (run 34). At 100 um it builds those levels, for
0.9 mW more a slice.

Clock gates on the free-running registers were left out, because the
clock tree alone meets the target with the RTL unchanged. Their estimate is
the internal power of a clocked register that holds its value. How many of
the 4,632 registers hold their value in most cycles was not measured.

Measured with the new clock tree
--------------------------------

Run 34 (commit 3a9e6d7, ``make signoff`` from an empty build) built both
levels with the mixed tree at 200 um. Its figures are signoff's power
check at the workload, as above. The slice did not pass signoff in run 34
(Runs 34 to 36 in runs/), so these are not release figures.

============= ============= ============= ============= =============
figure (mW)   slice, run 33 slice, run 34 top, run 33   top, run 34
============= ============= ============= ============= =============
internal      44.204        30.918        23.443        16.641
switching     10.763        8.386         7.243         5.901
leakage       0.016         0.014         0.006         0.005
clock         27.364        11.878        17.432        9.403
sequential    22.289        22.113        12.035        11.924
combinational 2.792         2.790         1.170         1.166
macro         2.537         2.537         219.986       157.325
total         54.983        39.317        250.623       179.817
============= ============= ============= ============= =============

The slice's clock tree fell from 27.20 to 11.72 mW (1,873 cells,
sg13g2_buf_4 at the leaves and sg13g2_buf_8 above), and the top's from 17.43 to 9.40 mW. Every
module's own figure moved by less than 0.05 mW. In the slice the clock
tree is now 29.8% of the power and the registers' clock pins 56%, so the
clock gates of the free-running registers are the next place to look. At
the top the four slices draw 157.27 mW and the top's own cells 22.49 mW.

Run 36 (commit b98251f) built the slice again with buffers 100 um apart
and the divider stages clocked 0.2 ns later. Its signoff power is 40.34 mW
(clock 12.89 mW, sequential 22.11 mW), 0.9 mW over run 34's, as the
estimate at the clock tree stage gave. Four such slices and run 34's own
top cells come to 183.8 mW.

Run 39 (commit 2197242), the ``make signoff`` from an empty build that
signs off release 1.2, built both levels with release 1.2's RTL: the
clock trees above, the register access mends, which add a few cells to
the loop and take the reset off 93 registers of the top, and the
second-order code loop, which adds a 48-bit shift and a 16-bit register
to the loop's update engine. Its figures are signoff's power check at the
workload in each level's whole run.

============= ============= =============
figure (mW)   slice, run 39 top, run 39
============= ============= =============
internal      31.698        16.827
switching     8.492         6.033
leakage       0.014         0.005
clock         12.750        9.791
sequential    22.132        11.869
combinational 2.788         1.150
macro         2.535         160.872
total         40.204        183.682
============= ============= =============

The top draws 183.7 mW against the target of 225 mW, 26.7% less than
release 1.1's 250.6 mW. Its macro figure, 160.9 mW, holds the four slices
at 40.2 mW each and the two snapshot SRAMs.

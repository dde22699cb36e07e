Floorplan
=========

The top level is a T-shaped region of its own logic with the four slices
around it. Dumps enter and NCO words leave on the west edge, so dump
distribution and the NCO merge sit at the west end of a horizontal band
through the middle of the die, and every slice turns its port edge towards
that band. The two snapshot SRAMs are stacked at the band's east end. The
AHB-Lite slave sits in an east band under its pins on the north edge. Inside
a slice, the coherent accumulators sit between the two coherent-sum banks,
next to their pins, and the loop and aiding logic sits between the state
SRAM and the ports.

The flow derives every size below from the synthesized netlist and the
macro views, and finds every object by query. The slice figures come from
the slice's floorplan and pin placement steps. The top figures come from the
top's floorplan step, and they depend only on the slice's outline and the
flow's scripts.

Slice size
----------

The SRAM sizes are those of the kit's views. The cell area is that of the
synthesized netlist without the buffers that synthesis adds and the
floorplan step removes. It is counted before scan replacement, so its 7,901
flops are the plain ones.

============================ ====== =============== ==========
item                         count  size (um)       area (um2)
============================ ====== =============== ==========
RM_IHPSG13_1P_512x64 (banks) 2      784.48 x 191.34 300,204.8
RM_IHPSG13_1P_256x32 (state) 1      416.64 x 118.78 49,488.5
standard cells, synthesized                         767,362.4
total                                               1,117,055.7
============================ ====== =============== ==========

At the starting utilization of 52%, counting cells and macros over the core,
the slice needs 1,118,422 / 0.52 = 2,150,811 um2 of core.

The shape is chosen so that the top comes out at 1.25:1. With a slice core
of width w and height A / w, a slice margin m on every side, ring margins r,
the channel c, the east band e and the middle band b, the top is
2 (w + 2m) + 2r + c + e wide and 2 (A / w + 2m) + b + 2r tall. Setting the
width to 1.25 times the height gives

::

   2 w^2 + (4m + 2r + c + e - 1.25 (4m + b + 2r)) w - 2.5 A = 0

The outline is solved with m = 10, r = 30, c = 40, e = 400 and b = 520 um.
The 520 um band holds the two stacked snapshot SRAMs (2 x 219.77 um) with
80 um of rows between their pin edges. This gives 2 w^2 - 235 w - 5,377,028
= 0 and w = 1,699.47 um.

=============================== ============================== ==========
dimension                       from                           um
=============================== ============================== ==========
core width                      1,699.47, up to 3,541 sites    1,699.68
core height                     2,150,811 / 1,699.68, up to    1,266.30
                                335 rows
die                             core and 10 um on every side   1,719.68 x
                                                               1,286.30
=============================== ============================== ==========

The 52% starting utilization thus gives a slice die of 1,719.68 x
1,286.30 um. The outline fixed at RTL freeze was 1,718.72 x 1,286.30 um. The
one RTL change after freeze, which holds the gates of the channel control
registers and of the averages open in reset, added 1,367 um2 of cells and
two sites of width. The width also
holds the outer edge's two macros and the channel between them (784.48 + 40
+ 416.64 = 1,241.12 um), which the outline script checks.

The floorplan step then snaps the core's corners onto the site and row grid.
The core box is (10.08, 11.34) to (1,709.28, 1,273.86), or 3,540 sites by 334
rows, 1,699.20 x 1,262.52 um and 2,145,274 um2, so the starting utilization
is 52.1%. The floorplan check recomputes it from the cell area in the
floorplan log and the core box, and holds it to 52% within 0.5 points.

Scan replacement then adds 14.52 um2 to each of the 7,901 flops. With the
tie cells, placement starts from 885,642 um2 of cells, or 57.6% of the core
(design area 1,235,335 um2 in the pin placement log).

Slice placement
---------------

Coordinates are in the slice's own frame, from the die's lower left corner,
with the port edge at the bottom. Every macro has its signal pins along its
south edge on Metal2, and every macro is oriented so that this edge faces
the slice's logic.

=========== ========== ==================== =========== ===========
instance    macro      lower left (um)      orientation pins face
=========== ========== ==================== =========== ===========
u_bank_odd  512x64     (923.84, 11.34)      MX          north
u_bank_even 512x64     (923.84, 1,082.52)   R0          south
u_state     256x32     (10.08, 1,155.08)    R0          south
=========== ========== ==================== =========== ===========

Both banks lie against the east edge of the core, bank odd on the port edge
and bank even on the outer edge, with 879.84 um of rows between their pin
edges. The state SRAM lies at the west end of the outer edge. Global
placement puts the coherent accumulators between the banks and the loop
filters and aiding scaler between the state SRAM and the ports, without any
region to guide them.

A 40 um channel beside each macro is kept free of cells by a hard placement
blockage.

=================== ==================== ====================
channel             x (um)               y (um)
=================== ==================== ====================
west of bank even   883.84 to 923.84     1,082.52 to 1,273.86
west of bank odd    883.84 to 923.84     11.34 to 202.68
east of state       426.72 to 466.72     1,155.08 to 1,273.86
=================== ==================== ====================

This leaves 417.12 um of rows between the state SRAM's channel and bank
even's. The pin edges have no channel, so that the capture registers can be
placed within a few microns of DOUT. Macro edges on the core boundary need no
channel. Rows stop 2.5 um short of every SRAM edge, which keeps the cells'
n-well 1.8 um from the SRAM's (NW.b1). Runs 11 and 12 were built with less
(1 um, then 2.5 um across the long edges only) and each had two such
markers.

Top size
--------

The die width is the two slice columns, the 40 um channel between them, the
400 um east band and the 200 um east and west ring margins. The ring margins
carry the vertical supply current of the slices and of the middle band and
are sized in Power grid, section Vertical current in the top. The height is
set for 1.25:1 and rounded up to whole rows, and the middle band takes what
is left of it.

=============================== ========================================= ==========
dimension                       from                                      um
=============================== ========================================= ==========
die width                       200 + 2 x 1,719.68 + 40 + 400 + 200,      4,279.68
                                up to 8,916 sites
die height                      4,279.68 / 1.25 = 3,423.74, up to 906     3,424.68
                                rows
north and south ring margins    8 rows                                    30.24
middle band height              3,424.68 - 2 x 30.24 - 2 x 1,286.30       791.60
outline ratio                   4,279.68 / 3,424.68                       1.2497
=============================== ========================================= ==========

The ratio lies within 0.03% of 1.25. The floorplan log prints a band of
792.08 um, which counts nominal 30 um north and south margins before the
core snaps to the row grid. The band between the slice rows is
791.60 um.

The slice outline was solved for 30 um margins on all four sides, which
would give a die of 3,937.44 x 3,152.52 um with a 519.44 um band. Runs 10 to
12 were built with 120 um east and west margins, a die of 4,117.44 x
3,296.16 um and a 663.08 um band, and their top IR drop stayed above its
share. The 200 um margins and the slice's two added sites widen the die to
4,279.68 um, and the 1.25:1 outline heightens it to 3,424.68 um, all of
which goes to the middle band.

The top's own logic has 187,985 um2 of synthesized cells, and the two 2P
512x32 snapshot SRAMs take 2 x 150,650 um2. The top's rows cover
3,155,013 um2, so its own cells start at about 6% of them. The space is set
by the slices and the fixed east band, not by the top's logic.

Top placement
-------------

Coordinates are from the die's lower left corner.

=================== ===================== ===================== ===========
region              x (um)                y (um)                orientation
=================== ===================== ===================== ===========
NW slice u_slice_0  200 to 1,919.68       2,108.14 to 3,394.44  R0
NE slice u_slice_2  1,959.68 to 3,679.36  2,108.14 to 3,394.44  R0
SW slice u_slice_1  200 to 1,919.68       30.24 to 1,316.54     MX
SE slice u_slice_3  1,959.68 to 3,679.36  30.24 to 1,316.54     MX
middle band         200 to 3,679.36       1,316.54 to 2,108.14
u_snap_1            2,993.87 to 3,679.36  1,888.37 to 2,108.14  R0
u_snap_0            2,993.87 to 3,679.36  1,316.54 to 1,536.31  MX
channel             1,919.68 to 1,959.68  30.24 to 3,394.44
east band           3,679.36 to 4,079.36  30.24 to 3,394.44
keep-out            3,879.68 to 4,279.68  0 to 400
=================== ===================== ===================== ===========

The slices form a 2x2 array. The north row is placed R0 and the south row MX,
so that every slice's port edge faces the middle band and the ports of all
four slices lie in the west half of their slice. The only plain channel is
the 40 um gap between the columns. It has no rows beside the slices and
carries routing and two supply straps. The band's row next to each slice row
is removed as well, because the grid leaves no rail within its 4 um halo of
a slice, and the cells of that row would have no VDD. The scan and TAP pins sit at its
south end, so that their wires reach the band through it.

Dump distribution and the NCO merge are guided to the west end of the band,
beside the west edge pins and the NW and SW ports. The snapshot SRAMs are
stacked at the band's east end, flush with the east slices' east edges. Port
A is written from the core side and port B read from the fabric side, and
the two macros' pin edges face each other across 352.06 um of rows. The
SRAMs lie against the NE and SE slices' bank odd, where those slices have no
pins, and their 40 um channels, which have no rows, begin 129.39 um east of
the slices' port spans.

Pins
----

======================================= ===== =========== ====================== =========
pins                                    count edge        span (um)              layer
======================================= ===== =========== ====================== =========
clk_core, rst_core_n, dump\_, nco\_     127   west        y 1,326.30 to 1,969.86 Metal3
clk_fab, rst_fab_n, ahb\_               92    north       x 3,607.44 to 3,987.44 Metal4
scan_en, test_mode, scan\_, tap\_       27    south       x 1,840.72 to 1,876.72 Metal4
VDD and VSS taps                        10    north and   Power grid, section    TopMetal2
                                              south       Supply taps
======================================= ===== =========== ====================== =========

The west span is the middle band less about 10 um at each end, the north
span the east band less 10 um at each end, and the south span the channel
less 2 um at each side. The correlator bank abuts the west edge, and the
fabric bridge is reached from the north edge.

Every signal port of the slice is on Metal4 on its south edge, from 20 um
inside the core's west edge to 20 um short of bank odd's channel. That is
211 pins between x = 30.08 and 863.84 um in the slice's frame. The slice's
supply pins are its TopMetal1 straps.

Keep-out
--------

The southeast corner holds a keep-out of 400 x 400 um for the chip's process
monitor and its sense lines. It covers the east ring margin and the east
280 um of the east band. It contains no cells and no SRAMs, and rows are cut
from it up to one row height above it. Routing obstructions cover it on
Metal1 to TopMetal1, and the grid draws no shape of any layer there, which
leaves TopMetal2 to the chip.

Cell-free areas at the top are made by cutting rows rather than by placement
blockages, because the global placer counts every blockage of the die as
fixed area inside a region. With blockages, the AHB slave's region has no
free area left and placement diverges (GPL-0302, GPL-0307).

The SE slice is separated from the keep-out by the 120 um strip of the east
band west of it, which has rows.

Placement guides
----------------

Three regions guide global placement at the top. Each holds a group of the
unit's own instances and every gate fed only by the unit's input ports and
by members already taken, so that the unit's decode goes in with it.

================= ============== ========================================= ========= =====
guide             instances      box (um)                                  registers gates
================= ============== ========================================= ========= =====
ahb_slave         u_ahb_regs     (3,677.44, 2,965.92) to (3,957.44,        73        98
                                 3,205.92)
dump_distribution u_dump_dist    (140.00, 1,336.54) to (940.00, 1,959.62)  959       476
nco_merge         u_nco_merge    (960.00, 1,336.54) to (1,260.00,          385       726
                                 1,959.62)
================= ============== ========================================= ========= =====

The AHB slave's guide lies under the ahb\_ pins in the east band. Dump
distribution is given 800 um of the band's length, because packed into
480 um it overflowed global route horizontally by up to 5 of 22 tracks a
tile. The NCO merge is guided beside it towards the nco\_ pins, because the
slices' streams would otherwise pull it to the middle of the band. The other
top units have no guide.

The resizer stops on high-fanout nets that enter a region (RSZ-2008 on the
fabric reset), and detailed placement keeps every other cell out of any
region (DPL-0036). Global placement at the top therefore runs without its
timing mode, and the guides are removed as soon as it is done. The
floorplan check then holds the centroids of u_dump_dist and u_nco_merge to
the west third of the die within the band, and that of u_ahb_regs to the
east band.

Layers
------

========= ====================== ======================== ==============================
level     signal routing         signal pins              supply
========= ====================== ======================== ==============================
trk_slice Metal2 to Metal5       Metal4                   Metal1 rails, Metal5 over the
                                                          SRAMs, TopMetal1 straps (pins)
trk_top   Metal2 to TopMetal1    Metal3 west, Metal4      Metal1 rails, Metal5 over the
                                 north and south          SRAMs, TopMetal1, TopMetal2
========= ====================== ======================== ==============================

Metal1 holds the cell pins and rails. TopMetal2 carries supply only. The
slice's abstract obstructs Metal1 to TopMetal1 over its whole core, so the
top routes no signal over a slice, and only the top's TopMetal2 straps cross
it. Over an SRAM inside a slice only Metal5 is free for signals, and it is
shared with the grid's straps over the macros.

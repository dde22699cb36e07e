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

The die width is the two slice columns, the channel between them, the
400 um east band and the east and west ring margins. Its height is the two
slice rows, the middle band and the north and south ring margins, and the
outline is 1.25:1.

The channel is 19.12 um. The east column then starts 1,738.80 um east of
the west column, which is 23 times the slices' 75.6 um strap pitch, so one
set of TopMetal2 straps lands on the supply pins of both columns (Power
grid, section Top grid). The next width that does so is 94.72 um, over the
40 um that a plain channel may have.

The north and south ring margins hold the grid's edge rails, which reach
79 um in from the die edge, and the grid network keeps 5 um more to the
core, so they need at least 84 um. They are set to 100 um. The middle band
needs at least 520 um for the two stacked snapshot SRAMs and the 80 um of
rows between their pin edges. With the slice die s_w x s_h
(1,719.68 x 1,286.30 um), the channel c, the east band e, the band b, the
north and south margin r_ns and the east and west margin r_ew, the outline
gives

::

   2 s_w + c + e + 2 r_ew = 1.25 (2 s_h + b + 2 r_ns)

   r_ew = 1.25 r_ns + 0.625 b + 1.25 s_h - s_w - (c + e) / 2
        = 1.25 r_ns + 0.625 b - 321.365 um

With the slices, the channel and the east band fixed, the east and west
margins follow from the other two. The band is set to about 640 um rather
than its 520 um minimum. The top routes no signal over a slice, so the
band's height is the horizontal routing capacity between dump distribution,
the NCO merge and the four slices, which limited global route at the band's
west end in the early top runs. Runs 10 to 12 routed the top without
overflow on a 663.08 um band. With r_ns = 100 um and b = 640 um the relation
gives r_ew = 203.64 um, which is taken down to 424 sites, 203.52 um. At the
520 um minimum it would give 128.64 um.

The floorplan step builds the outline from the east and west margins and
rounds each size to the site and row grid:

=============================== ========================================= ==========
dimension                       from                                      um
=============================== ========================================= ==========
die width                       2 x 1,719.68 + 19.12 + 400 + 2 x 203.52   4,265.76
                                = 4,265.52, up to 8,887 sites
die height                      4,265.76 / 1.25 = 3,412.61, up to 903     3,413.34
                                rows
north and south ring margins    100, the core's edges snapped to rows     102.06
middle band height              3,413.34 - 2 x 102.06 - 2 x 1,286.30      636.62
east band width                 400 and the width's 0.24 of rounding      400.24
outline ratio                   4,265.76 / 3,413.34                       1.2497
=============================== ========================================= ==========

The ratio lies within 0.03% of 1.25. The floorplan log of run 17 prints a
band of 640.74 um, which counts the nominal 100 um margins before the core
snaps to the row grid.

The slice outline was solved for 30 um margins and a 40 um channel, which
would give a die of 3,937.44 x 3,152.52 um with a 519.44 um band. Runs 10 to
12 were built with 120 um east and west margins, a die of 4,117.44 x
3,296.16 um and a 663.08 um band, and run 13 with 200 um margins, a die of
4,279.68 x 3,424.68 um and a 791.60 um band. In those runs the east and west
margins carried the vertical supply current, and the top's IR drop stayed
above its share (Power grid, section Top grid network). The revised grid
carries it on TopMetal2 over the whole die, and run 17 is the first built
with it.

The top's own logic has 210,449 um2 of synthesized cells in run 17's
floorplan log, and the two 2P 512x32 snapshot SRAMs take 2 x 150,650 um2.
The top's rows cover 3,055,506 um2, so its own cells start at about 7% of
them. The space is set by the slices and the fixed east band, not by the
top's logic.

Top placement
-------------

Coordinates are from the die's lower left corner.

=================== ===================== ===================== ===========
region              x (um)                y (um)                orientation
=================== ===================== ===================== ===========
NW slice u_slice_0  203.52 to 1,923.20    2,024.98 to 3,311.28  R0
NE slice u_slice_2  1,942.32 to 3,662.00  2,024.98 to 3,311.28  R0
SW slice u_slice_1  203.52 to 1,923.20    102.06 to 1,388.36    MX
SE slice u_slice_3  1,942.32 to 3,662.00  102.06 to 1,388.36    MX
middle band         203.52 to 3,662.00    1,388.36 to 2,024.98
u_snap_1            2,976.51 to 3,662.00  1,805.21 to 2,024.98  R0
u_snap_0            2,976.51 to 3,662.00  1,388.36 to 1,608.13  MX
channel             1,923.20 to 1,942.32  102.06 to 3,311.28
east band           3,662.00 to 4,062.24  102.06 to 3,311.28
keep-out            3,865.76 to 4,265.76  0 to 400
=================== ===================== ===================== ===========

The slices form a 2x2 array. The north row is placed R0 and the south row MX,
so that every slice's port edge faces the middle band and the ports of all
four slices lie in the west half of their slice. The only plain channel is
the 19.12 um gap between the columns. It has no rows beside the slices and
carries routing, and the VDD TopMetal2 strap at x = 1,928.20 um runs over
it. The band's rows within 4 um of a slice row are removed as well. In run
11 the row beside each slice had no Metal1 rail, and its cells no VDD
(PSM-0069). The scan and TAP pins sit at the channel's foot on the south
edge, so that their wires reach the band through it.

Dump distribution and the NCO merge are guided to the west end of the band,
beside the west edge pins and the NW and SW ports. The snapshot SRAMs are
stacked at the band's east end, flush with the east slices' east edges. Port
A is written from the core side and port B read from the fabric side, and
the two macros' pin edges face each other across 197.08 um of rows. The
SRAMs lie against the NE and SE slices' bank odd, where those slices have no
pins, and their 40 um channels, which have no rows, begin 130.35 um east of
the slices' port spans.

Pins
----

======================================= ===== =========== ====================== =========
pins                                    count edge        span (um)              layer
======================================= ===== =========== ====================== =========
clk_core, rst_core_n, dump\_, nco\_     127   west        y 1,396.30 to 2,017.04 Metal3
clk_fab, rst_fab_n, ahb\_               92    north       x 3,672.24 to 4,052.24 Metal4
scan_en, test_mode, scan\_, tap\_       27    south       x 1,872.76 to 1,992.76 Metal4
VDD and VSS taps                        10    north and   Power grid, section    TopMetal2
                                              south       Supply taps
======================================= ===== =========== ====================== =========

The west span is the middle band less about 8 um at each end, and the north
span the east band less about 10 um at each end. The correlator bank abuts
the west edge, and the fabric bridge is reached from the north edge.

The south span reaches 60 um to each side of the channel's centre line
(x = 1,932.76 um). The channel alone has 16 pin slots for the 27 pins
(PPL-0110 in run 17's first pin placement), so the pins spread under the
south slices, and their wires reach the channel's foot through the ring
margin, under the grid's rails.

Every signal port of the slice is on Metal4 on its south edge, from 20 um
inside the core's west edge to 20 um short of bank odd's channel. That is
211 pins between x = 30.08 and 863.84 um in the slice's frame. The slice's
supply pins are its TopMetal1 straps.

Keep-out
--------

The southeast corner holds a keep-out of 400 x 400 um for the chip's process
monitor and its sense lines. It covers the east ring margin and the east
196.48 um of the east band. It contains no cells and no SRAMs, and rows are
cut from it up to one row height above it. Routing obstructions cover it on
Metal1 to TopMetal1. The grid draws only TopMetal2 over it, where the
straps and the south VSS rail pass, and no TopVia2 or lower shape (Power
grid, section Top grid).

Cell-free areas at the top are made by cutting rows rather than by placement
blockages, because the global placer counts every blockage of the die as
fixed area inside a region. With blockages, the AHB slave's region has no
free area left and placement diverges (GPL-0302, GPL-0307).

The SE slice is separated from the keep-out by the 203.76 um strip of the
east band west of it, which has rows.

Placement guides
----------------

Three regions guide global placement at the top. Each holds a group of the
unit's own instances and every gate fed only by the unit's input ports and
by members already taken, so that the unit's decode goes in with it. The
group also takes every gate in the input cones of those instances, back to
other registers, macros and ports (run 10). The counts below are from run
17's floorplan log.

================= ============== ==================== ========= ========= ==========
guide             instances      box (um)             registers gates fed cone gates
================= ============== ==================== ========= ========= ==========
ahb_slave         u_ahb_regs     (3,742.00, 3,011.28) 73        96        305
                                 to (4,022.24,
                                 3,251.28)
dump_distribution u_dump_dist    (223.52, 1,408.36)   959       643       2,805
                                 to (1,023.52,
                                 2,004.98)
nco_merge         u_nco_merge    (1,043.52, 1,408.36) 637       1,177     1,432
                                 to (1,343.52,
                                 2,004.98)
================= ============== ==================== ========= ========= ==========

The AHB slave's group also takes the 32 registers of the cfg bridge that
capture AHB address and write data. They are port registers of clk_fab too,
and placed with the bridge in the band they were clocked 0.85 ns after the
AHB slave's registers in run 13.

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

Slice output repeaters
----------------------

Each slice drives its outputs through a buf_1 sized for the load that the
slice's constraints give its ports, and the slice's view counts the slice's
own wire to the pin as the pin's capacitance (0.129 pF on cfg_ack).
Placement repair cannot buffer a net whose driver is a block's pin
(RSZ-0075). In run 25 u_slice_1's cfg_ack therefore drove 0.268 pF to a
repeater some 0.125 ns away, with a 1.69 ns slew and 1.31 ns of delay at the
slow corner, and flat timing missed setup by 0.033 ns into the cfg bridge,
where the top's run with the view met it. Since run 26 the top's placement
puts a buf_8 beside each of the 412 slice output pins that drive a net,
ahead of placement repair (flow/trk_top/slice_outputs.tcl), and detailed
placement legalises them 8 to 43 um from the pins (median 22 um, run 25's
placement). On run 25's global placement this raised the placed slack of
that path from 0.75 to 1.14 ns, and that of the worst path from any slice
pin from -0.02 to +0.19 ns.

Antenna protection of the SRAM inputs
-------------------------------------

Each SRAM input carries metal of its own inside the macro, which the
kit's LEF declares (ANTENNAPARTIALMETALAREA) together with the cumulative
ratio that this metal already gives the pin's gate (ANTENNAMAXAREACAR):
62.7 on A_ADDR[7] of the 256x32 SRAM, up to 82.4 on the address inputs of
the 512x32 two-port SRAM, 9.8 on a data input. OpenROAD's antenna check,
and so the flow's repair, reads the pin's gate area but leaves that ratio
out. Release 1.0's repair therefore stopped at 189.0 on the net of the
state SRAM's A_ADDR[7], whose gate reads 252.1 in the layout (run 30).

The flow now reads run-time copies of the three SRAMs' LEFs
(scripts/sram_antenna_lef.py, written into the build folder before
synthesis). In each copy every input pin's gate area is multiplied by
(190 - c) / 200, where c is the pin's own cumulative ratio. OpenROAD then
reads a ratio over the kit's 200 on exactly those nets whose routed metal
would bring the gate, with the SRAM's own metal, over 190, and its repair
at global route, after detailed route and in each ECO round adds its
diodes there. The scale is exact at the limit: a net that OpenROAD passes
has a ratio of at most 190 with the SRAM's metal counted, and the 10 below
the kit's limit allow for the difference between OpenROAD's reading and
the deck's (0.3 on the two worst inputs of release 1.0). Nothing else in
the LEF changes, and the kit's files are read, not changed.

Two other fixes were weighed. A diode beside every SRAM input, placed
after global route as the slice's input pins' diodes are, would load all
722 SRAM inputs of a slice where only a few need it, and on the inputs
where the router joins the diode through a higher metal than the gate it
protects the gate only from that metal up, as the stricter deck counts
it. A layer change near the pin does not reach the metal inside the SRAM,
which alone is 62.7 to 82.4 of the 200 on an address input. Scaling the
gate area lets the repair place diodes only where the ratio requires them
and keeps its own check of where each diode joins.

Each SRAM input's ratio with the SRAM's own metal, as OpenROAD reads the
routed wires (scripts/sram_antenna_report.py, which agrees with the deck to
within 0.3 on release 1.0's slice), on the final databases:

=================================== ================ ================ =========
input                               release 1.0      release 1.1      own
                                    (rebuilt, run    (runs 31 to      metal
                                    31)              33)
=================================== ================ ================ =========
u_state A_ADDR[7], slice            251.8 (deck      128.6            62.7
                                    252.1)
u_bank_even A_DIN[38], slice        201.4 (deck      17.9             9.8
                                    201.7)
u_bank_even A_ADDR[0], slice        194.4            54.0             45.2
worst SRAM input of the slice       251.8            184.1 (u_state   9.8
                                                     A_DIN[16])
SRAM inputs of the slice over 190   3 of 722         0 of 722
u_snap_0 A_ADDR[8], top             250.5 (deck      102.9            72.8
                                    250.9, run 30)
worst SRAM input of the top         250.5            179.1 (u_snap_0  74.3
                                                     B_ADDR[4])
SRAM inputs of the top over 190     not counted      0 of 624
=================================== ================ ================ =========

The top's figure for release 1.0 is run 30's OpenROAD reading (177.7)
with the pin's own ratio added; no release 1.0 top database was rebuilt
for this table. Release 1.1's slice has 208 antenna diodes, 108 at its
input pins and 100 from the repair, against 204 in release 1.0. The
stricter deck marks no gate on release 1.1's slice GDS or on its merged
top GDS (run 31), where it marked four gate polygons on release 1.0's
slice, two of the state SRAM's A_ADDR[7] at 252.1 and two of a bank's
A_DIN[38] at 201.7 (run 31, on the rebuilt release 1.0 slice).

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

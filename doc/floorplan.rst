Floorplan
=========

The top level is a T-shaped region of its own logic with the four slices
around it. Dumps enter and NCO words leave on the west edge, so dump
distribution and the NCO merge sit at the west end of a horizontal band
through the middle of the die, and every slice turns its port edge towards
that band. The AHB-Lite slave sits in an east band under its pins on the
north edge. Inside a slice, the rotators and accumulators sit between the two
coherent-sum banks, next to their pins, and the loop and aiding logic sits
next to the state SRAM.

All sizes below come from the first estimate of 17,000 cells per slice at
about 21 um2 per cell. They are estimates. The first synthesis replaces the
cell count, and the slice outline is fixed at RTL freeze from it.

Slice size
----------

The SRAM sizes are those of the kit's datasheets.

============================ ====== =============== ==========
item                         count  size (um)       area (um2)
============================ ====== =============== ==========
RM_IHPSG13_1P_512x64 (banks) 2      784.48 x 191.34 300,204.8
RM_IHPSG13_1P_256x32 (state) 1      416.64 x 118.78 49,488.5
standard cells (estimate)    17,000 21 um2 each     357,000
total                                               706,693.3
============================ ====== =============== ==========

At the starting utilization of 52%, counting cells and macros over the core,
the slice needs 706,693 / 0.52 = 1,359,025 um2.

The shape follows from the top outline. With the band height chosen below,
the die is 1.25:1 exactly when each slice is 1.25:1 as well, which gives a
width of the square root of 1.25 x 1,359,025, or 1,303.4 um. On the row grid
(0.48 um sites, 3.78 um rows) the slice is 1,303.68 x 1,043.28 um, which is
1,360,103 um2 and 51.96% utilization. The width also holds the outer edge's
two macros and the channel between them (784.48 + 40 + 416.64 = 1,241.1 um).

Slice placement
---------------

Coordinates are in the slice's own frame, with the port edge at the bottom
(y = 0). Every macro has its signal pins along one long edge on Metal2, and
every macro is oriented so that this edge faces the slice's logic.

============ ========== =============================== =============== ===========
instance     macro      lower left (um)                 orientation     pins face
============ ========== =============================== =============== ===========
bank odd     512x64     (519.20, 0)                     MX              north
bank even    512x64     (519.20, 851.94)                R0              south
state        256x32     (0, 924.50)                     R0              south
============ ========== =============================== =============== ===========

Bank odd lies along the port edge and bank even along the outer edge, both
against the east side, with 660.6 um of logic between their pin edges. The
state SRAM lies at the west end of the outer edge, with the loop and aiding
logic below it and the ports below that.

Channels free of cells are kept beside the macros. The 102.6 um between the
state SRAM and bank even is one such channel, and a 40 um channel lies west
of bank odd. The pin edges have no channel, so that the capture registers
are placed within a few microns of DOUT. Macro edges on the slice boundary
need no channel.

The slice ports sit on the port edge between x = 0 and x = 250 um. About 211
pins are placed on Metal2 and Metal4. The span is kept short because the
top's snapshot SRAMs cover the rest of the NE slice's port edge.

Slice signals are routed on Metal1 to Metal5. Over an SRAM only Metal5 is
free, and it is shared with the grid's straps over the macros. TopMetal1
carries only the slice's supply straps, which are its supply pins.

Top size
--------

The die width is the two slice columns, the 40 um channel between them, the
400 um east band and two 30 um ring margins. The height is the two slice
rows, the middle band and two ring margins. The band height is then set for
an outline of exactly 1.25:1.

=============================== ========================================= ===========
dimension                       sum                                       um
=============================== ========================================= ===========
die width                       30 + 2 x 1,303.68 + 40 + 400 + 30         3,107.36
die height                      3,107.36 / 1.25                           2,485.89
middle band height              2,485.89 - 60 - 2 x 1,043.28              339.33
=============================== ========================================= ===========

The 30 um ring margins are a starting width. The power grid needs them wider
(Power grid, section Vertical current in the top), and the die then grows to
keep 1.25:1.

The top's own logic is about 11,000 cells (231,000 um2) and two 2P 512x32
snapshot SRAMs (2 x 150,650 um2). The middle band and the east band outside
the keep-out give about 1.7 mm2 for them, about 31% utilization. The space is
set by the slices and the fixed east band, not by the top's logic.

Top placement
-------------

Coordinates are from the die's lower left corner, with the starting ring
margins.

=================== ========================= ============== =================
region              x (um)                    y (um)         contents
=================== ========================= ============== =================
SW slice            30 to 1,333.68            30 to 1,073.28 MX
SE slice            1,373.68 to 2,677.36      30 to 1,073.28 MX
middle band         30 to 3,077.36            1,073.28 to    dump distribution,
                                              1,412.61       NCO merge, cfg
                                                             fan-out, MBIST
                                                             controller, TAP,
                                                             snapshot SRAMs
NW slice            30 to 1,333.68            1,412.61 to    R0
                                              2,455.89
NE slice            1,373.68 to 2,677.36      1,412.61 to    R0
                                              2,455.89
channel             1,333.68 to 1,373.68      30 to 1,073.28 no cells
                                              and 1,412.61
                                              to 2,455.89
east band           2,677.36 to 3,077.36      30 to 2,455.89 AHB slave and
                                                             register file
                                                             (north part)
keep-out            2,707.36 to 3,107.36      0 to 400       nothing
=================== ========================= ============== =================

The slices form a 2x2 array. The north row is placed R0 and the south row MX,
so that every slice's port edge faces the middle band and the ports of all
four slices lie at the west end of their slice. The only plain channel is the
40 um gap between the columns. Its south half carries the scan and TAP wires
from their pins to the band.

In the band, dump distribution and the NCO merge sit at the west end, beside
the west edge pins and the NW and SW ports. The cfg fan-out, MBIST controller
and TAP sit in the middle, near the channel. The two snapshot SRAMs lie R0
along the band's north edge at its east end, side by side with a 40 um
channel, from x = 1,666.38 to 3,077.36. Their pins face south, into the
120 um of band below them that holds the snapshot writer and read port. Their
west end clears the NE slice's port span by 42 um.

Pins
----

======================================= ====== =========================================
pins                                    edge   span
======================================= ====== =========================================
clk_core, rst_core_n, dump\_, nco\_     west   the middle band's height
clk_fab, rst_fab_n, ahb\_               north  the east band's width
scan_en, test_mode, scan\_, tap\_       south  the channel's width
======================================= ====== =========================================

The correlator bank abuts the west edge, and the fabric bridge is reached
from the north edge.

Keep-out
--------

The southeast corner holds a keep-out of 400 x 400 um for the chip's process
monitor and its sense lines. It contains no cells and no SRAMs. It has no
rows, routing is blocked on Metal1 to TopMetal1, and the block draws no
TopMetal2 there either, which leaves it to the chip. Cell-free areas at the
top are made by cutting rows rather than by placement blockages, because the
global placer counts every blockage as fixed area inside any region. The SE slice is
separated from it by the 30 um strip of the east band west of the keep-out,
which holds no cells and carries a pair of supply straps.

Placement guides
----------------

Two regions guide global placement at the top: the AHB slave and register
file under the ``ahb_`` pins in the east band, and dump distribution at the west
end of the middle band. They are removed right after global placement, so
that the buffers which repair inserts later are never fenced away from
legal rows.

Layers
------

========= =========================== ==============================
level     signals                     supply
========= =========================== ==============================
trk_slice Metal1 to Metal5            Metal1 rails, Metal5 over the
                                      SRAMs, TopMetal1 straps (pins)
trk_top   Metal1 to TopMetal1,        Metal1 rails, Metal5 over the
          outside the slices          SRAMs, TopMetal1, TopMetal2
========= =========================== ==============================

TopMetal2 carries supply only. Over the slices the top draws nothing below
TopMetal2.

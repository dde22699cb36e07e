Chip integration
================

``trk_top`` is delivered to the chip as one hard block. Its layout contains
the top's own logic, the two snapshot SRAMs and four copies of the hardened
slice ``trk_slice``, merged from the slice's final layout. The
correlator bank abuts the west edge, the fabric bridge reaches the AHB-Lite
pins on the north edge, and the tester reaches the scan and TAP pins on the
south edge. The chip's ring feeds the block at ten supply taps on
TopMetal2, and a keep-out at the south east corner is left to the chip's
process monitor. The block has one supply pair, VDD and VSS at 1.2 V
nominal, and three asynchronous clocks with a reset each.

Outline
-------

The outline is that of the revised top grid (Power grid). Coordinates are
from the die's lower left corner.

================================ ==========================================
item                             size or position (um)
================================ ==========================================
die                              4,265.76 x 3,413.34
core                             x 203.52 to 4,062.24, y 100.00 to 3,313.34
ring margins                     203.52 east and west, 100.00 north and south
channel between slice columns    19.12 wide, x 1,923.20 to 1,942.32
middle band                      636.62 tall, y 1,388.36 to 2,024.98
east band                        400.24 wide, x 3,662.00 to 4,062.24
keep-out                         x 3,865.76 to 4,265.76, y 0 to 400.00
================================ ==========================================

The die is 1.2497 times as wide as it is tall. The four slices
(1,719.68 x 1,286.30 um each) form a 2x2 array above and below the middle
band, and the east band with the AHB-Lite slave lies east of the slices
(Floorplan). The sizes follow from the slices, the channel, the 400 um east
band and the 1.25:1 outline, as derived in Floorplan, section Outline.

Pins
----

=============================== ===== =============== ========= ======================
pins                            count edge            layer     span (um)
=============================== ===== =============== ========= ======================
clk_core, rst_core_n, dump\_,   127   west            Metal3    y 1,396.30 to 2,017.04
nco\_
clk_fab, rst_fab_n, ahb\_       92    north           Metal4    x 3,672.24 to 4,052.24
scan_en, test_mode, scan\_,     27    south           Metal4    x 1,872.76 to 1,992.76
tap\_
supply taps                     10    north and south TopMetal2 see Supply taps
=============================== ===== =============== ========= ======================

The span is the range that the pin placer is given: the middle band at its
nominal height (the 100 um margins and the slices' height) less 10 um at
each end on the west edge, the east band less 10 um at each end on
the north edge, and 60 um to each side of the channel's centre line on the
south edge. The channel alone has too few pin slots for the 27 south pins,
whose wires reach it through the south ring margin.
Within a span the pin placer orders the pins after the placed logic. The
order is therefore not fixed and can change with each placement. The LEF
abstract of the hand-off views gives each pin's position.

In run 13's placed database the order was as follows. On the west edge,
from south to north, rst_core_n came first and clk_core last. Between them
the dump and NCO bits and their valid and ready signals were interleaved,
and the 35 positions below clk_core were all nco_data. On the north edge,
from west to east, the write data came first, with rst_fab_n and one
address bit among them, then the other address and control inputs, then the
read data with ahb_hreadyout, ahb_hresp and clk_fab among them, and
ahb_htrans[0] at the east end. On the south edge, from west to east, the
scan pins of chains 0 to 3 and scan_in[8] came first, then scan_en,
test_mode and scan_in[4], then the five tap\_ pins, and scan_out[4] to
scan_out[9] and scan_in[5] to scan_in[9] last.

Each supply tap is a separate pin in the LEF abstract and the layout,
named after its net, edge and index from the west (VDD_north_0 to
VSS_south_4). The ten pins belong to two nets. The hand-off netlist
therefore has two supply ports, VDD and VSS, and the chip must join all
VDD\_ pins to VDD and all VSS\_ pins to VSS.

Supply taps
-----------

=========== ===== ====== ========== ============ =========== ===========
pin         net   edge   x (um)     over         mA at 1x    mA at 1.25x
=========== ===== ====== ========== ============ =========== ===========
VDD_north_0 VDD   north  426.58     NW slice     37.1        46.3
VSS_north_1 VSS   north  1,279.73   NW slice     44.7        55.8
VDD_north_2 VDD   north  2,132.88   NE slice     49.5        61.9
VSS_north_3 VSS   north  2,986.03   NE slice     41.1        51.3
VDD_north_4 VDD   north  3,839.18   east band    31.0        38.8
VSS_south_0 VSS   south  386.58     SW slice     36.4        45.5
VDD_south_1 VDD   south  1,159.73   SW slice     44.3        55.4
VSS_south_2 VSS   south  1,932.88   channel      48.4        60.5
VDD_south_3 VDD   south  2,706.03   SE slice     46.5        58.1
VSS_south_4 VSS   south  3,479.18   SE slice     37.9        47.4
=========== ===== ====== ========== ============ =========== ===========

The currents are those of the grid network (Power grid, section Top grid
network) at the workload's 250 mW, about 208 mA a net. Signoff's ir of the
routed top (run 29) meets the top's 0.8% on both nets, fed at these ten
points, and its busiest elements at the taps are tap N1's TopMetal2 pad
(25.7 mA in one segment) and the TopMetal1 under tap S4 (35.8 mA), far
within their limits (Power grid, section Routed top, runs 22, 25, 27 and 29). The
x positions are rounded to the kit's 5 nm grid.

Every tap is a TopMetal2 pad 40 um wide and 26.5 um deep at the die edge,
centred on the x given. The north taps lie at (i + 0.5) W / 5 and the south
taps at (i + 0.5) (W - 400) / 5, with W the die width, so that none falls in
the keep-out. On each edge the net of the outer TopMetal2 rail has three
taps, which are part of that rail, and the other net two, which sit in
notches of the outer rail and drop onto the inner TopMetal1 rail. The pads
and the rails behind them are described in Power grid, section Top grid.

The block's static IR budget starts at the taps. The top's drop is
counted from the taps to the slices' TopMetal1 pins and to the top's cells,
and each slice's drop from its pins to its cells comes on top of it. Each
level is held to 0.8%, so that the sum stays within 1.6% of the supply at
the peak workload's power, which is 2% at 1.25 times that power. At 1.2 V
this is 9.6 mV a level and 19.2 mV in all, on VDD and on VSS alike. The
chip's ring must therefore hold each tap at the chip's supply voltage, and
any drop in the ring up to a tap is part of the chip's budget, not the
block's. All ten taps must be connected, because the grid is sized with
each tap feeding the straps beside it.

Keep-out
--------

The south east corner holds a keep-out of 400 x 400 um for the chip's
process monitor and its sense lines. The block places no cell, SRAM or pin
in it and draws nothing below TopMetal2 there, which leaves Metal1 to
TopMetal1 to the chip. Only the top's TopMetal2 crosses it, as the vertical
VSS straps and the south outer VSS rail, and no supply tap lies in it. The
south inner VDD rail on TopMetal1 stops 5 um short of the keep-out, and the
VDD straps over it are fed from the north alone.

The LEF abstract of ``trk_top`` obstructs Metal1 to TopMetal1 over the die
less the keep-out, and TopMetal2 over the whole die, so the chip can place
the monitor there and route its sense lines on Metal1 to TopMetal1. Before
the abstract is written, the hand-off step checks that no supply shape
below TopMetal2 lies in the keep-out.

Clocks and resets
-----------------

======== ====== ==================== ========= =========================================
clock    edge   period               in shift  logic
======== ====== ==================== ========= =========================================
clk_core west   8.333 ns (120 MHz)   40 ns     slices, dump distribution, NCO merge,
                                               snapshot writer, MBIST
clk_fab  north  16.667 ns (60 MHz)   40 ns     AHB-Lite slave, fabric side of the
                                               register bridge and of the snapshot
tap_tck  south  40 ns (25 MHz)       40 ns     TAP
======== ====== ==================== ========= =========================================

The three clocks are asynchronous to each other, and each crossing between
them is a synchronized handshake. The chip may drive them from unrelated
sources. The constraints take 3% of each period as setup uncertainty, 50 ps
as hold uncertainty and 5% early and late derates (Clocks, resets and test).

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. With test_mode high the
synchronizers are bypassed, and each reset acts straight from its pin.

=========== ======== ==========================================================
reset       clock    what it does alone
=========== ======== ==========================================================
rst_core_n  clk_core dump_ready and nco_valid stay low, and an AHB access to a
                     core-domain address ends with ERROR until status bit 0
                     is set again. An access in flight ends with ERROR when
                     the reset asserts more than four clk_fab cycles before
                     the access ends. A reset within those four cycles
                     leaves the core's answer.
                     After the release the slices clear their state SRAMs,
                     which takes 256 cycles after the slice's
                     synchronizer releases, and only then does dump_ready
                     rise. All channels are disabled and the gains are 0.
                     Snapshot reads end with ERROR until the core hands a
                     buffer over again.
rst_fab_n   clk_fab  ahb_hreadyout is low while rst_fab_n is low and rises
                     at the third rising edge of clk_fab after rst_fab_n
                     rises, so no transfer is accepted in between. The
                     core keeps tracking. A core-domain access that the core
                     has started is completed and its response dropped. After
                     the release, snapshot reads end with ERROR until the
                     fabric has read the core's hand-over state again.
tap_trst_n  tap_tck  The TAP is held in Test-Logic-Reset with IDCODE selected.
                     The TAP stays in Test-Logic-Reset for the first two
                     rising edges of tap_tck after tap_trst_n rises, so TMS
                     is held at 1 for them. An MBIST run in progress
                     continues.
=========== ======== ==========================================================

Note that ahb_hreadyout is low during the fabric reset, which departs from
the usual AHB rule. In a system with several slaves the bus's hready must
follow this slave while rst_fab_n is asserted. The full rules are in the
interface specification, section Resets.

Port budgets
------------

Each figure is the outside delay in ns, the same for inputs and outputs,
with a minimum of 0. It counts from the mean clock arrival at the block's
registers, and the hand-off constraints name the register that stands for
that arrival at each port. The chip's clock tree must therefore count the
block's insertion delay, which the timing models contain, as part of its
path to the block's registers.

=================================== ======== ===== ===== =====
ports                               clock    func  shift mbist
=================================== ======== ===== ===== =====
dump_valid, dump_data, nco_ready,   clk_core 3.3   3.3   3.3
dump_ready, nco_valid, nco_data
ahb\_                               clk_fab  9.0   9.0   9.0
scan_in[8:0], scan_out[8:0]         clk_core 3.3   10.0  3.3
scan_in[9], scan_out[9]             clk_fab  3.3   10.0  3.3
tap_tms, tap_tdi, tap_tdo           tap_tck  10.0  10.0  10.0
=================================== ======== ===== ===== =====

tap_tdo leaves on the falling edge of tap_tck. The resets are bounded to
8.333 ns from the pin, with no hold check. scan_en and test_mode are held
constant in each mode, and test_mode changes only while clk_core and clk_fab
are stopped, because it also switches the snapshot SRAMs' port B clock. The
budgets assume sg13g2_buf_8 driving the clocks, sg13g2_buf_4 the ahb\_
inputs and sg13g2_buf_2 all other inputs, and loads of 15 fF on dump_ready,
nco_valid and nco_data, 50 fF on the ahb\_ outputs and 20 fF on scan_out and
tap_tdo.

Scan chains
-----------

The design has full scan. In shift mode (test_mode 1, scan_en 1) clk_core
and clk_fab are separate tester clocks at 40 ns, and no chain crosses
between them. Every clock gate passes its clock while scan_en is high. The
TAP is not scanned, because it must keep working while the chains shift.
Each scan_out follows the last flop of its chain in all modes.

============= ============== =========================== ==============
chains        clock in shift contents                    flops (run 29)
============= ============== =========================== ==============
0 and 1       clk_core       slice 0 (u_slice_0, NW)     3,951 and 3,950
2 and 3       clk_core       slice 1 (u_slice_1, SW)     3,951 and 3,950
4 and 5       clk_core       slice 2 (u_slice_2, NE)     3,951 and 3,950
6 and 7       clk_core       slice 3 (u_slice_3, SE)     3,951 and 3,950
8             clk_core       top, core domain            2,417
9             clk_fab        top, fabric domain          175
============= ============== =========================== ==============

Chain n runs from scan_in[n] to scan_out[n]. The lengths are those that
the scan shift simulation traced in run 29's netlists, the same as the
flow's stitching gave since run 18, and the simulation shifts a pattern
through each of them unchanged. The last flop of chain 8 is
``u_snapshot.u_to_core.q[2]``, and since the constraints give the scan
ports the dump ports' budget outside shift, signoff counts it among
clk_core's port registers (Clocks, resets and test, section Port
registers).

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The TAP
stays in Test-Logic-Reset for the first two rising edges of tap_tck after
tap_trst_n rises, so TMS is held at 1 for them. Instructions other than those
below select BYPASS.

====== ============= ======= ==============================================
IR     name          DR bits contents
====== ============= ======= ==============================================
0x1    IDCODE        32      0x17A1D001
0x8    MBIST_CTRL    1       1 starts MBIST on Update-DR
0x9    MBIST_STATUS  16      [0] done, [1] running, [15:2] fail of each SRAM
0xF    BYPASS        1       bypass
====== ============= ======= ==============================================

MBIST tests all 14 SRAMs at core speed, each through its BIST port, with a
March C- algorithm on a solid and a checkerboard background. It is run as
follows.

1. Stop clk_core and clk_fab, set test_mode to 1 and scan_en to 0, and
   start both clocks again at their functional periods.
2. Load IR 0x8 and shift a 0 and then a 1 into MBIST_CTRL. The run starts
   at the Update-DR of the 1, and only once per core reset. A 1 written while test_mode is
   low is ignored.
3. Read MBIST_STATUS (IR 0x9) until bit 0 is set. A run takes 21,583
   core cycles, or 180 us at 120 MHz.
4. Read the fail bits. From bit 2 up they are bank even, bank odd and state
   of slice 0, the same three of slices 1, 2 and 3, then snapshot buffer 0
   and snapshot buffer 1. A bit of 1 marks a failing SRAM. The fail bits
   read 0 until done has reached the TAP's clock domain, two tap_tck edges
   after it is set.
5. Stop the clocks, set test_mode to 0, and assert rst_core_n and
   rst_fab_n, because the SRAMs then hold test patterns.

From the start of the run until the next core reset, AHB accesses to
core-domain addresses and snapshot reads end with ERROR. A transfer can still
take place at the fourth rising edge of clk_core after the tap_tck edge that
leaves Update-DR; after it, dump_ready and nco_valid are low until the next
core reset.

NCO words
---------

Each NCO word carries a 48-bit two's complement value in bits 47:0, with the
channel, band, kind and a sequence number above it (interface
specification, section Streams). The correlator bank must set each
channel's NCOs from the words as follows.

========== =============================================================
NCO        set to
========== =============================================================
L1 carrier the latest word of band 0, kind 0
L1 code    the latest word of band 0, kind 1
L5 carrier the latest carrier aid (band 1, kind 2) plus the latest L5
           carrier correction (band 1, kind 0)
L5 code    the latest code aid (band 1, kind 3)
========== =============================================================

The word of band 1, kind 0 is the L5 FLL's correction alone, not the
total, and it must not be loaded into the L5 carrier NCO by itself. The
aid words come with each L1 prompt and the correction once for each L5
epoch, and the L5 carrier NCO is set again whenever either arrives. The
sequence number (bits 53:48) counts each channel's updates per loop,
modulo 64, and the two aid words carry the number of the carrier update
that they come from. The carrier aid is the L1 carrier Doppler times
115/154 and the code aid the Doppler divided by 154, each within one LSB.

From the transfer of an L1 prompt record at dump_data to the transfer of
that channel's carrier aid and code aid at nco_data, at most 19 cycles pass
without contention, and the L5 loops are designed for that delay. The
testbench of run 13 measured 17.

Power by mode
-------------

Signoff measures the block's power at the workload alone. The chip's supply
budget also needs the idle, scan shift and MBIST modes, which ``make
mode-power`` measures from each mode's own simulation of the final netlists
at the typical corner (1.20 V, 25 C), with leakage and with signoff's
typical extraction. A slice is a macro without power in the top's timing
view, so the top's figure is that of its own cells plus four times the
slice's figure in the same mode. The four slices see the same activity in
these modes. In idle they differ only in the channel words of their set-up,
in MBIST they run the same engine, and in scan shift every chain shifts
random data.

The figures are from run 39 (commit 2197242), release 1.2, with ``make
mode-power`` on its final netlists (587 s at 4 threads). Run 33's,
release 1.1's, are given beside them.

========== ============================== ============================= ========= ========= ======= ========= =========
mode       clocks                         activity                      slice mW  top mW    ratio   slice mW  top mW
                                                                        run 39    run 39            run 33    run 33
========== ============================== ============================= ========= ========= ======= ========= =========
workload   clk_core 120 MHz, clk_fab      signoff's workload run        40.20     183.7     1.00    54.98     250.6
           60 MHz, tap_tck 25 MHz
idle       clk_core 120 MHz, clk_fab      4,000 core cycles after the   36.65     169.3     0.92    51.34     235.9
           60 MHz, tap_tck 25 MHz         workload's set-up
scan shift clk_core, clk_fab and tap_tck  1,000 shift cycles of random  32.84     143.9     0.78    38.48     168.2
           at 25 MHz from the tester      patterns in every chain
MBIST      clk_core 120 MHz, clk_fab      4,000 core cycles with all 14 56.75     258.3     1.41    71.46     324.9
           60 MHz, tap_tck 25 MHz         SRAMs under test
========== ============================== ============================= ========= ========= ======= ========= =========

The ratio is the top's figure against the workload's in run 39. The top's
own cells draw 22.7 mW in idle, 12.5 mW in scan shift and 31.3 mW in
MBIST, against 22.9 mW at the workload.

Idle starts after both resets and the workload's set-up over AHB. Its
activity is recorded over 4,000 core cycles from 400 cycles after the last
set-up write, with dump_valid low, no NCO word and no AHB transfer.
tap_tck runs at 25 MHz as in the workload, with the TAP in
Test-Logic-Reset, and periodic snapshots are off. Idle draws nearly as much
as the workload because the clock trees and the registers without a clock
gate stay active. All 87 clock gates of a slice are closed in idle, but
4,632 of its 7,901 registers are clocked every cycle (run 34's count;
run 39's slice has 7,917).

Scan shift is run as the scan shift check runs it, with test_mode and
scan_en high and one 25 MHz tester clock on clk_core, clk_fab and tap_tck.
The activity is recorded once the longest chain (3,951 flops) holds random
data, and scan_out is compared with the shifted pattern over the whole
window. The top's own activity comes from a run in which each slice is
replaced by a model with the same two chain lengths and a random value on
every output each cycle, which is what the slice's boundary flops show
while they shift.

MBIST is entered as described in section TAP and MBIST and started through
the TAP. The activity is recorded over 4,000 core cycles from about 550
cycles after the start, while the slice engines test their SRAMs and the
top's engine tests port A of both snapshot buffers. This is the run's
busiest part. After 10,257 cycles the slice engines are done and only the
snapshot buffers are tested, so the run's average is lower. The SRAMs make
the difference against the workload. In run 34 each 512x64 bank drew
8.47 mW and the state SRAM 3.15 mW, 20.1 mW a slice against 2.5 mW at the
workload.

The activity comes from simulations without cell delays, so glitch power
is left out, as in signoff's workload figure. Scan capture cycles, the
slow and fast corners and the second part of the MBIST run were not
measured.

Hand-off views
--------------

``make handoff`` writes the views into the handoff folder of the build
folder (build/flow/handoff, or BUILD/handoff when BUILD is given). Release
1.2's views were built from run 39's databases (exit 0), release 1.1's
from run 33's and release 1.0's from run 29's. It reads
the final databases of both levels and reaches them through the flow's
rules, and it starts no stage of the flow while they are current. Nothing of
it is committed.

=================== ============================= ===================================================
view                files in handoff              built from
=================== ============================= ===================================================
layout              trk_top.gds                   the top's final layout, with trk_slice replaced by
                                                  the slice's final layout
abstracts           trk_top.lef                   the top's final database, with the keep-out open
                                                  below TopMetal2
                    trk_slice.lef                 the slice abstract that the top was placed with
timing models       trk_top_slow.lib,             the top's final database and that corner's
                    trk_top_typ.lib,              parasitics, in func mode without the port drivers,
                    trk_top_fast.lib              one openroad session for each corner
netlists            trk_top.v, trk_slice.v        the final databases, with the scan chains stitched
                                                  and the supply ports VDD and VSS
parasitics          trk_top_CORNER.spef,          the flow's extraction of the final databases
                    trk_slice_CORNER.spef
constraints         trk_top_MODE.sdc,             the committed constraints of each mode, read on the
                    trk_slice_MODE.sdc            final database with the parasitics of all three
                                                  corners and written out
=================== ============================= ===================================================

CORNER is slow (1.08 V, 125 C), typ (1.20 V, 25 C) or fast (1.32 V, -40 C,
and -55 C for the SRAMs). MODE is func, shift or mbist. The extraction uses
the kit's nominal rules for typ, and takes the capacitance times 1.12 for
slow and 0.88 for fast.

The timing models describe the func mode, and list the ten supply pins as
inputs without arcs, as the slice's own views do. Shift and mbist are timed
on the netlists and parasitics with the constraints of their mode, whose
clocks are propagated and whose port delays name the reference register
found on the final layout. The netlists contain all cells that hold devices,
antenna diodes and ties included, and leave out the fill cells, which hold
none. The top's netlist instantiates ``trk_slice`` four times, and the
slice's netlist defines it. Each step of ``make handoff`` fails on a missing
or inconsistent input, for example a cell that differs between the two
layouts, an unstitched scan output or a keep-out with supply shapes in it.
The logs of the openroad sessions are kept in handoff/logs.

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 is a physical change only: the RTL, the constraints, the
slice outline and the pins are those of release 1.0. The flow's antenna
repair now counts the metal that each SRAM input carries inside the SRAM
(Floorplan, section Antenna protection of the SRAM inputs), so that both
levels were routed anew with a few more diodes on SRAM input nets.

- Pins and outlines: unchanged at both levels. The slice abstract
  trk_slice.lef is identical, byte for byte, to release 1.0's (run 31).
- Layout: the routing of both levels differs from release 1.0's; the
  slice has 208 antenna diodes against 204, and no gate over the kit's
  cumulative antenna ratio of 200 remains in the merged top GDS, where
  release 1.0 had eight inside its SRAMs.
- Slice timing views: the same 102 output arcs and 213 input constraint
  arcs. The clock-to-output delays moved by -0.019 to +0.023 ns at fast,
  -0.035 to +0.039 ns at typ and -0.062 to +0.071 ns at slow (fast 1.030
  to 1.322 ns, slow 2.233 to 3.096 ns), and the input setup and hold
  constraints by up to 0.10 ns at fast and 0.32 ns at slow, since the
  slice's input nets were routed anew. A level above that used release
  1.0's views has to read release 1.1's.
- The top's timing models, netlists, parasitics and GDS are rebuilt by
  ``make handoff`` from release 1.1's databases; the constraints are
  unchanged.

Changes from release 1.1 to release 1.2
---------------------------------------

Release 1.2 draws less power, mends two faults of register accesses and
makes the L1 code loop a second-order loop. The pins, the outlines and the
constraints are those of release 1.1.

- Code loop: the L1 code word (band 0, kind 1) is now the code frequency
  integrator plus a proportional term of the early-minus-late error, set
  by the new gain field kd in bits 29:25 of the gains register
  (Specification, section Loop filters). State words 4 and 5 hold the
  integrator, which is no longer the word sent. With release 1.1's code
  word, the integrator alone, the loop has two integrators and no zero,
  so its code phase error does not settle at any kc. Software that wrote
  the gains with bits 29:25 at 0 gets kd = 0, a proportional term of
  e_dll itself.

- Register accesses: a cfg write of a state word that a loop update has
  read and not yet written back is held until the write-back (Interface,
  section cfg bus), and the data that a register access or the MBIST
  status holds for another clock domain has no reset, so a reset of
  either domain no longer tears it (Interface, section Resets). Software
  sees no other change.
- Clock trees: both levels' trees are built of sg13g2_buf_4 leaves under
  sg13g2_buf_8 in place of sg13g2_buf_16 (Power grid, section Power
  recovery of release 1.2). The slice's clock arrives at its port
  registers 2.04 ns after clk_core on average at the slow corner in run
  39's signoff, and its clock-to-output arcs moved with it.
- Slice timing views: the same 102 output arcs. Read at the first entry
  of each table, clock to output is 1.020 to 1.302 ns at fast, 1.485 to
  1.972 ns at typ and 2.327 to 3.175 ns at slow in run 39. A level above
  that used release 1.1's views has to read release 1.2's.
- Layout: both levels were placed and routed anew from the new netlists.
  The slice's route stage has a third ECO round that buffers slow
  single-strength gates, and both levels' route stages end with a hold
  loop on the extracted database (Clocks, resets and test, section Port
  registers).

Changes after release 1.2
-------------------------

Release 1.2's top GDS breaks the kit's slit rules Slt.c.TM1 and
Slt.c.TM2, since its north and south supply rails are solid TopMetal1
75 um wide and TopMetal2 50 um wide, where the kit requires a slit in any
shape wider than 30 um; so do those of releases 1.0 and 1.1, whose rails
are the same. signoff's runs of the top leave those rules out. Run 40
(commit 8afbd34 and later) draws each rail as strips of at most 22.5 um
with 5 um slots and 20 um bridges (Power grid, section Top grid).

- Supply taps: the same ten taps at the same x, on TopMetal2 at the die
  edge, 40 um wide and now 26.5 um deep in place of 30 um.
- The RTL, constraints, pins, outlines and the slice are release 1.2's.
  The slice's final database of run 40 has the checksum of run 39's
  (c1ad3d97), so its views are the same; the top was placed and routed
  anew on the new grid, and its route stage's closing check now also
  repairs pins over their capacitance or slew limit. Run 41 signed off
  that top (SIGNOFF PASS, 30 checks), but no release was made of it, so
  the hand-off views of release 1.2 were not built again.

Open items
----------

The items below stand at run 39, release 1.2 (run record "Run 39" in
runs/). Each level's signoff verdict and the figures of its whole run are
in the README with the run and its commit, and the project's own checks
on those databases are in the test plan, section Netlist and layout
checks. None of them fails a check.

- The top's flow times scan_en at the core clock's period, since it
  leaves the enable free; its last setup figure (-0.075 ns on
  u_slice_0/scan_en in run 26) is that artifact, while signoff times
  scan_en only in shift, where it meets.
- Each slice drives its outputs through an ``sg13g2_buf_1`` placed for
  the slice's own port load, and the slice's view counts up to 0.129 pF
  of the slice's own wire at a pin. The top puts a repeater beside every
  slice output pin (Floorplan, section Slice output repeaters); a level
  above that placed the slice without them would see the same weak
  drivers.
- MBIST draws 1.41 times the workload's power with release 1.2's clock
  tree (258.3 mW against 183.7 mW at the top in run 39, section Power by
  mode), above the 1.25 times at which the grid's IR drop and current
  density limits are stated. Its current is about that of release 1.1's
  workload (250.6 mW), at which both levels' grids passed signoff's IR
  drop (0.51% and 0.58% at the top) and the current-density check, but no
  IR run was made with MBIST's activity, whose current gathers at the
  SRAMs.
- The testbench's twelve runs, twelve being the most that signoff's
  bench allows, come near the plan's 15 s: their Verilator wall times add
  up to 13.7 s in run 39's top bench, while bench checks of the same RTL
  read 19.7 to 22.3 s by the runs' whole wall time.
- The 4,632 registers of each slice without a clock gate, up to about
  13 mW a slice by the estimate in Power grid, section Power recovery of
  release 1.2, keep their
  free clock, since release 1.2 changes the RTL only for the register
  access mends and the code loop.

Design review
=============

The plan was reviewed before design work by reading it against the
requirements and recomputing its budgets. Each finding below was shown with a
concrete failing case. Findings R1 to R10 came from the first reading. R11 to
R14 came from a second reading and were settled in the specification and the
interface specification before any RTL was written. R15 to R19 came from the
review of the revised top grid, which recomputed its budgets and solved a
resistor network of its straps, rails and taps from the plan's figures.

The last column names the testbench run or the signoff run that shows the
fix. Every testbench run named here passes on the RTL (commit 22e9ad3 and
later). Both levels have been routed and put through a whole signoff run (run 11,
whose top DRC, LVS and RTL proof had not ended when it was recorded), and
the physical rows name its figures and those of the project's own checks on
the same databases. The rows of the revised top grid (R6, R15 to R19) name
the grid network and the routed tops on that grid: run 19, the first, and
run 29, one ``make signoff`` from an empty build at commit 7c560bb, whose
top is that of run 27, with its rail drops on the straps' centre lines
since run 22.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - #
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - A single queue ahead of the L1/L5 split lets a channel's four pilot
       records hold its L1 prompt for 32 cycles of bin work, so the aid leaves
       after about 44 cycles instead of 19.
     - serious
     - The slice input register sends L1 prompts straight to the arctangent,
       other L1 records to a four-entry tap queue and pilot records to an
       eight-entry pilot queue. Dump distribution keeps a four-entry
       fall-through queue per slice.
     - latency (four L5 records ahead of the four L1 records in every code
       period)
   * - R2
     - A short fabric reset clears the fabric's view of buffer ownership, and
       the first AHB read after it reads the buffer that port A is writing. A
       snapshot period shorter than the readout overwrites the buffer being
       read.
     - serious
     - Ownership is two-way. The core hands a buffer over and software returns
       it through the release register. The writer fills only a released
       buffer, otherwise it skips and sets the overrun bit. Each buffer carries
       a sequence number word. After a reset of either domain, that side reads
       the other's ownership state again, and a read of a buffer that is not
       readable ends with ERROR.
     - snapshot (period shorter than the readout), resets (each domain in
       mid-fill and mid-readout, with a read in the first cycle after)
   * - R3
     - A carrier word that carries from 0x0000_FFFF_FFF0 to 0x0001_0000_0010
       between the reads of its two halves is stored as 0x0001_FFFF_FFF0.
       Direct AHB reads of a 48-bit value tear the same way.
     - serious
     - The measurement capture returns the seven measurement words as one
       consistent set (see R12). A read of the low state word of a pair reads
       both halves together and latches the high half in the holding register.
     - invariant (snapshot and direct reads across carries through bit 32,
       against the model)
   * - R4
     - The planned prompt update also needed an FLL arctangent stage, a late
       state read and an unbudgeted queue stage, which uses all three spare
       cycles of the 19.
     - serious
     - One four-quadrant arctangent per prompt gives both the Costas and the
       FLL error. Queues fall through when empty. The recounted budget is 16
       cycles for the carrier aid and 17 for the code aid.
     - latency (FIGURE aid_latency_cycles 17, at most 19)
   * - R5
     - Reading the prompt's state when the early record arrives lets records
       such as ch3 early, ch7 early, ch3 prompt update channel 3 from channel
       7's state.
     - serious
     - The carrier state is read when the prompt arrives, in parallel with
       the arctangent, under a reservation register that gives the carrier
       update priority on the state SRAM. Early and late magnitudes pair by
       arrival, and the specification states what a missing, duplicate or
       out-of-order tap does.
     - taps (shuffled, duplicated and dropped taps)
   * - R6
     - A vertical VDD strap on TopMetal2 from a north tap crosses about 14
       horizontal VSS straps over the NW slice. With taps of both nets on
       both edges, one layer cannot join all taps of a net. The first fix
       ran TopMetal2 horizontally over the slices and all vertical current
       on TopMetal1 in the top's own regions, so each tap's current ran
       sideways along a 10 um edge rail to a few straps. Run 13, the first
       with the slices' current, read 7.92% on VDD and 5.22% on VSS against
       0.8%.
     - serious
     - TopMetal2 runs vertically only, over the whole die, with 56 straps of
       each net on the slices' 75.6 um pin pitch. Each strap joins the slice
       or band TopMetal1 strap of its own net under it, and the 19.12 um
       channel puts both slice columns on the one pattern. Sideways current
       runs only in the north and south rails, one net's on TopMetal2 at the
       die edge and the other's on TopMetal1 under it, and the inner net's
       taps sit in notches of the outer rail. VDD and VSS never cross on one
       layer (Power grid, section Top grid).
     - grid network at run 17's geometry: 4.52 mV (0.377%) on VDD and
       4.04 mV (0.336%) on VSS against the top's 9.6 mV (Power grid,
       section Top grid network). Run 19, routed, with each slice's
       current: signoff's ir reads 0.57% on VSS and 0.94% on VDD, open as
       a tool row, since its network joins the straps' south ends through
       one 1.4 to 2.4 ohm resistor (Power grid, section Routed top, run
       19). Since run 22 each strap's drop onto the inner rail is six cut
       columns on its centre line, which signoff's network joins to the
       strap; run 29's whole signoff run, with each slice's current:
       0.52% (6.20 mV) on VDD and 0.58% (6.92 mV) on VSS, met (run 27
       the same, run 25: 6.23 and 6.92 mV). On the
       first grid, run 11 read 0.96% and 0.93% without the slices' current
       and run 13 7.92% and 5.22% with it
   * - R7
     - B_DOUT of the 2P 512x32 is timed only from B_CLK, so a core-speed
       BIST read of port B on a fabric-clocked B_CLK is never timed and shows
       as an unsynchronized crossing. An AHB poll during MBIST start can also
       break the datasheet's rule around a change of B_BIST_EN.
     - serious
     - The mbist mode sets test_mode 1 and scan_en 0. A wrapped clock mux
       drives B_CLK and B_BIST_CLK together from clk_core in that mode. Every
       A_CLK shares a net with its A_BIST_CLK. The engines change a BIST
       enable only with both memory enables low. Snapshot reads are refused
       during MBIST, and the core and fabric resets follow it.
     - mbist (all 14 SRAMs on the RTL); run 11: mode mbist at the slow
       corner times port B of u_snap_1 from B_CLK through B_DOUT to the
       MBIST capture register at +0.048 ns; the own MBIST runs pass on the
       final slice netlist and on the final top netlist with the slices as
       RTL. Run 13: the same path misses by 0.775 ns in mode mbist. Run 18,
       with port B's clk_core input tapped 0.363 ns ahead of its capture
       registers: -0.233 ns on two read data bits behind long wires. Run
       19, after the second ECO round resized on extracted parasitics:
       signoff's slack passes in mbist at every corner, and the own MBIST
       run of all 14 SRAMs passes on run 19's netlists (545 s). Run 25:
       slack passes in mbist at every corner (+0.019 ns at slow), and the
       own MBIST run passes on its netlists (643 s). Run 27: slack passes
       in mbist at every corner (+0.173 ns at slow), and the own MBIST run
       of all 14 SRAMs with the stuck-bit runs passes on its netlists
       (669 s). Run 29, one make signoff from an empty build: the same
       slack, and the own MBIST run passes on its netlists (748 s)
   * - R8
     - The shift mode had no TAP clock, so every TAP register was unclocked
       and tap_tms, tap_tdi and tap_tdo had no delays in shift.
     - serious
     - tap_tck is defined at 40 ns in every mode, and the tap port budgets
       apply in every mode. The locked limits carry both.
     - signoff run --early at both levels, and runs 11 and 13 at both
       levels: constrained, sdc and exceptions pass in mode shift
   * - R9
     - With the slice chosen by channel[5:4], a channel-ordered stream sends
       128 records in a row to slice 0, so the workload measures 32 cycles per
       pilot dump and loads one slice.
     - minor
     - The slice is channel[1:0], dump distribution has a queue per slice,
       and the specification fixes the workload's record order.
     - workload (FIGURE pilot_dump_cycles 15.996 against 16/NumBinRot = 16);
       per-slice activity in the power report not run yet
   * - R10
     - The planned 7 mA per coherent-sum bank is below the kit's figures
       (9.14 mA from the datasheet), so Metal5 and Via4 sized from it would
       run at 75% to 85% of the limit.
     - minor
     - The SRAM grid is sized from 9.14 mA per bank times 1.25, then
       confirmed with signoff's per-instance power.
     - run 11: the own current-density check on the routed slice puts the
       worst SRAM supply pin segment at 0.010 and the worst Via4 array on a
       pin at 0.003 of 70% of the limit at 1.25 times the workload's
       current. The workload draws 1.08 mA in a bank, so at the datasheet's
       9.14 mA the pins would stand near 0.085. Run 13: worst SRAM pin
       segment 0.009, worst slice strap or via 0.238 (a Metal1 rail)
   * - R11
     - The meaning of the L5 carrier frequency word was undefined. If the
       block sent the total and the correlator bank added the aid, L5 would
       be tuned twice. If the bank used the latest word alone, the next aid
       would remove the correction.
     - serious
     - The band 1 carrier frequency word is the FLL correction alone. The
       bank sets its L5 carrier NCO to the latest aid plus the latest
       correction, and the model and testbench use that sum.
     - epochs and workload (L5 correction words against the model), and the
       words-sent table of the interface specification
   * - R12
     - A locked measurement burst on the single-port state SRAM would delay
       a prompt's state reads by six cycles, so the aid leaves at cycle 20 or
       21. Breaking the lock instead could tear a 48-bit word across a carry
       through bit 32.
     - serious
     - The capture reads words 2 to 8 with single accesses in free cycles,
       with the carrier update keeping its priority. The capture of a channel
       restarts if any of its measurement words is written before the last
       read.
     - latency (with snapshots active), invariant (snapshot and direct reads
       across carries through bit 32)
   * - R13
     - Nothing cleared the state SRAM, so MBIST patterns, or a reset that
       falls between the two halves of a 48-bit write, survive into a
       restarted channel.
     - serious
     - Every core reset writes zero to all 256 state words before dump_ready
       rises or a cfg access is acknowledged.
     - mbist (MBIST patterns, then the resets, then the short case against
       the model), resets
   * - R14
     - ahb_hreadyout had no defined value during and just after the fabric
       reset, so a write in the first cycle after the pin released could be
       taken by a slave still in reset and lost.
     - serious
     - ahb_hreadyout is low from the assertion of rst_fab_n until the cycle
       after its synchronizer releases.
     - ahb (accesses timed from the reset pin)
   * - R15
     - The plan's 52 mA a tap at 1.25 times assumed five equal taps. Each
       net has three taps on one edge and two on the other, and a tap on the
       two-tap edge carries about 65 mA at 1.25 times, which puts a 4.7 um
       TopMetal2 stub at 86% of the LEF limit and eight TopVia2 cuts at 81%.
     - serious
     - Every tap pad and drop is checked at the current of the busiest tap
       of a solved network, not at an equal fifth. The pads are 40 x 26.5 um,
       and each inner-net tap drops through 220 TopVia2 cuts. The busiest
       tap (N3) carries 61.9 mA at 1.25 times.
     - grid network: worst pad 10.6% and worst tap drop 2.2% of the LEF
       limit at 1.25 times, with the table of tap currents (Power grid,
       section Top grid network). Run 19's own current-density check: tap
       pads at 0.153 and tap drops at 0.452 of the 70% bound, on signoff's
       current files; runs 25's, 27's and 29's: TopMetal2 rails and tap pads at
       0.096 (25.7 mA at tap N1) and TopVia2 at 0.481 (one cut at tap
       S4), nothing over; run 41, with the slotted rails and 220-cut
       drops: TopVia2 at 0.704 (one cut of tap S4's drop), TopMetal2 at
       0.126, nothing over
   * - R16
     - A tap of the inner rail's net drops to TopMetal1 under the outer
       rail, so its whole current spreads on TopMetal1, which the plan held
       to TopMetal2's limit. At 52 mA a 4.7 um stub carries 11.06 mA/um
       against TopMetal1's 10.5.
     - serious
     - The TopMetal1 under an inner-net tap is the inner rail's 22.5 um
       outer strip, joined to the rail's other strips by 20 um bridges, and
       it is held to TopMetal1's own limit of 15 mA/um (10.5 mA/um at 70%).
     - as R15: TopMetal1 under a tap at 1.69 mA/um at 1.25 times (11.3% of
       the LEF limit, under S4); run 19's own check: the TopMetal1 inner
       rails at 0.065 of the bound, 40.8 mA under tap S2; runs 25's, 27's
       and 29's: 0.057, 35.8 mA under tap S4; run 41's, on the 22.5 um
       strip and its bridge: 0.210, 35.3 mA under tap N2
   * - R17
     - The plan's rail drop took taps 430 um apart, but one net's taps on an
       edge are 1,552 to 1,712 um apart and the south rails run 1,164 um
       past their outer taps. That end run alone drops 7.6 mV on a 50 um
       TopMetal1 rail, an 18 um stub of 4.7 um TopMetal1 drops 3.35 mV more,
       and a solved network with a 10 um outer rail read 10.5 mV against
       9.6 mV.
     - serious
     - The rails, drops and tap pads are sized from a solved network that
       includes them. The outer rail is 50 um of TopMetal2 and the inner
       rail 75 um of TopMetal1 under it, the outer one notched around the
       other net's taps. Both are drawn as strips of at most 22.5 um with
       5 um slots and bridges, since the kit requires a slit in a shape
       wider than 30 um.
     - grid network: 4.52 mV on VDD, 2.37 mV of it in the rails, and
       11.69 mV with a 10 um outer rail, which fails. Signoff's ir on run
       19: 0.57% on VSS; 0.94% on VDD, where its network leaves the south
       rails joined to the straps through one resistor each, so that the
       north rails carry nearly all of both nets' current (open, tool
       row); runs 25, 27 and 29, with the drops on the straps' centre lines:
       0.52% on VDD and 0.58% on VSS, met
   * - R18
     - The plan let the east and west margins shrink while the north and
       south margins grew. With the slices and a band of at least 520 um
       fixed, the 1.25:1 outline ties the east and west margin to about 1.25
       times the north and south margin less 7 um (with a 40 um channel),
       so 30 um east and west margins would leave under 30 um for the
       rails.
     - minor
     - The margins are derived from the outline (Floorplan, section Top
       size). The north and south margins are 100 um (102.06 um on the
       rows) for 79 um of rails, the band is about 640 um, and the east and
       west margins come out at 203.52 um. The die is 4,265.76 x 3,413.34 um.
     - run 17's floorplan (1.2497, channel 19.12 um); the floorplan check
       passes on the routed tops of runs 19, 25 and 29 (outline, keep-out, ten
       taps, every slice supply pin under a TopMetal2 strap of its net)
   * - R19
     - The plan fed the straps over the keep-out from the south TopMetal2
       rail and from the north. The south TopMetal2 rail carries one net
       only, and the other net's TopMetal1 rail stops at the keep-out, so
       that net's straps there are fed from the north alone over about
       3 mm.
     - minor
     - The five VDD straps east of the south VDD rail's end have no south
       drop, and the grid network models them fed from the north alone.
       Their load is the east band north of the keep-out. The worst VDD
       node lies west of the keep-out.
     - as R17

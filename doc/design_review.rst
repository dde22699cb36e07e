Design review
=============

The plan was reviewed before design work by reading it against the
requirements and recomputing its budgets. Each finding below was shown with a
concrete failing case. Findings R1 to R10 came from the first reading. R11 to
R14 came from a second reading and were settled in the specification and the
interface specification before any RTL was written.

The last column names the testbench run or the signoff run that shows the
fix. Every testbench run named here passes on the RTL (commit 22e9ad3 and
later). Both levels have been routed and put through a whole signoff run (run 11,
whose top DRC, LVS and RTL proof had not ended when it was recorded), and
the physical rows name its figures and those of the project's own checks on
the same databases.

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
       both edges, one layer cannot join all taps of a net.
     - serious
     - Over the slices TopMetal2 runs horizontally only, nets alternating.
       Vertical current runs in the top's own regions, on TopMetal1 and, in
       the east and west ring margins, on TopMetal2 for one net. Tap
       connections never cross the other net on one layer. The slices'
       TopMetal1 is not counted in the top's IR, and its through-current is
       bounded for the slices' current density.
     - run 11: the top's static drop fed at the ten taps is 0.96% on VDD
       and 0.93% on VSS against the top's 0.8%, which is a miss. The own
       current-density check on the routed top passes: it bounds the
       through-current in the slices' TopMetal1 at 0.60 mA a strap, and with
       it no slice strap stands over 0.172 and no TopVia2 array on a slice
       over 0.038 of 70% of the limit at 1.25 times the workload's current.
       The worst of the top's own grid is a single-cut TopVia2 of a tap
       feed at 0.657. Runs 11 and 12 drew no current at the slices, and run
       13, the first with each slice's 54.98 mW, reads 7.92% on VDD and
       5.22% on VSS, with 138 mA in the channel's VDD strap. The grid must be
       redesigned (Power grid, section Vertical current in the top).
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
       RTL. Run 13: the same path misses by 0.775 ns in mode mbist, and the
       own MBIST run passes again on both final netlists (489 s)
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

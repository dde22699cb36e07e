Verification
============

The block is verified by one self-checking testbench, ``trk_tb`` in
``tb/trk_tb.sv``, which places ``trk_top`` as ``dut`` and drives it only at
its ports. It was written from the specification and the interface
specification, not from the RTL. Every NCO word and every measurement
snapshot is compared with the words that the reference model writes into
``tests/cases``, in the format of the specification's section "Test case
files". Other checks (the aiding invariant, the bundle order, the aid latency,
the register map, buffer ownership and the resets) are computed by the
testbench from the port rules alone.

The testbench is built with Verilator (``--binary --timing``) from the
project root. A run is selected with ``+test=NAME``, ends with a count line
and then ``BENCH PASS`` or ``BENCH FAIL``, and writes no file. ``+seed=N``
reseeds the random stalls and gaps, and ``+cases=FOLDER`` reads the cases from
another folder.

Testbench structure
-------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== =========== ==================================================
clock       period      source
=========== =========== ==================================================
clk_core    8.333 ns    ``+period_ns``, which signoff appends to every run
clk_fab     16.667 ns   fixed, free-running from a different phase
tap_tck     40 ns       fixed, free-running
=========== =========== ==================================================

Each reset is asserted at a random time within a clock period and released
at the pin, a few nanoseconds after a clk_fab edge. An access "in the first
cycle after a reset" is driven at the moment of the pin release, so that the
first clock edge after the release already samples it. The TAP is the
exception, because its own synchronizer holds it in Test-Logic-Reset for two
TCK edges after the pin. TMS is therefore held low from the first edge and
the scan starts from Run-Test/Idle three edges later.

clk_core and clk_fab are stopped low while test_mode changes. In the snapshot
run clk_core alone is also stopped for a while, to read a held buffer on
clk_fab alone. No input changes at an edge that samples it. The AHB address
phase and the TAP inputs change on a falling edge, and the other inputs
0.5 ns after the rising edge that they follow, because Verilator lets a
process that resumes at an edge update a signal before the design samples it
at that edge.

Drivers
~~~~~~~

The dump driver presents the records of ``dumps.hex`` with their gaps and
holds each until ``dump_ready``. The ahb run also sends pilot records of its
own, with I and Q zero: channel 4 with taps 0, 2 and 3 and never a prompt,
and channel 0 with tap 0 alone, so that neither makes an NCO word. The
AHB-Lite master is a single process that serves every caller in turn: one
word transfer at a time, with wait states, the two-cycle ERROR response,
transfers with ``ahb_hsel`` low, and one pipelined write and read. A
transfer that waits 2,000 clk_fab cycles fails the run. The JTAG driver is
a single process for instruction scans, data scans and TMS resets. TMS and
TDI change on the falling edge of tap_tck and TDO is sampled on the rising
edge.

Checks
~~~~~~

============================ =================================================
check                        rule
============================ =================================================
NCO words                    The words received for each key ``{channel,
                             band, kind}`` equal the model's words of that key
                             in order, and no word is missing or extra once
                             the traffic has drained (400 cycles without a
                             word).
measurements                 A snapshot taken after the drain equals meas.hex
                             at buffer indices 0 to 6 of every channel, and
                             index 7 of every channel holds one sequence
                             number.
carrier bundle               Within a slice, a carrier aid is followed by the
                             code aid and then the L1 carrier word of the same
                             channel and sequence number.
aiding invariant             For every bundle,
                             ``|154 A - 115 W| <= 154`` and
                             ``|154 B - W| <= 154``, with A the carrier aid,
                             B the code aid and W the L1 carrier word.
48-bit reads                 Every 48-bit value read back (direct reads of
                             state words 2 to 7, and snapshot indices 0 to 5)
                             is, together with its sequence number, a word
                             that the channel sent, or zero. Words 4 and 5
                             hold the code integrator C, which is not sent:
                             the bench rebuilds each channel's C from the
                             code words sent, the gains in force and the
                             last write of words 4 and 5 (0 after a core
                             reset), since each code word V less the previous
                             C is e_dll times 2^kc + 2^kd with abs(e_dll) at
                             most 16,384. A code word that is no such
                             multiple is an error, and a value read from
                             words 4 and 5 must be one of the rebuilt C with
                             the sequence number that it was written with.
aid latency                  Cycles from the handshake of an L1 prompt to the
                             handshake of the channel's carrier aid and code
                             aid of the same sequence number.
pilot dump rate              For each slice, the cycles between the 17th and
                             the last accepted pilot record, divided by the
                             records between them.
channel status               After the drain, the channel status (0x101+2c)
                             of all 64 channels equals status.hex, which the
                             reference model writes beside the case files.
test-mode reset              After a core reset applied with the clocks
                             stopped in test mode, dump_ready is first high
                             at rising edge 260 of clk_core, counted from the
                             restart of the clocks.
MBIST run length             The end of the run is due 21,586 clk_core cycles
                             after the tap_tck edge that leaves Update-DR
                             (three edges to take the start, then 21,583).
                             An MBIST_STATUS capture 25 to 30 cycles before
                             that end must show running, and one 16 to 21
                             cycles after it must show done. The status
                             synchronizer takes 9 to 15 cycles, so a run that
                             ends 13 or more cycles late, or 46 or more early,
                             fails.
============================ =================================================

A case can also be moved to other local channels. The testbench then swaps
local channels 0 to 3 of every slice with four others in the setup writes,
the records, the expected words, meas.hex and status.hex. This is valid
because every channel of a slice follows the same rules, and it reaches
local channels that only the workload uses otherwise.

Assertions
~~~~~~~~~~

================== ===========================================================
assertion          rule at the ports
================== ===========================================================
nco_held           nco_valid stays high and nco_data stable until the transfer
core_reset_quiet   dump_ready and nco_valid are low while rst_core_n is low,
                   and 0.1 ns after it falls
fab_reset_quiet    ahb_hreadyout is low while rst_fab_n is low, and 0.1 ns
                   after it falls
mbist_quiet        dump_ready and nco_valid are low from the first to the
                   last MBIST_STATUS capture that shows MBIST running
error_two_cycles   an ERROR response is ``ahb_hresp`` high with
                   ``ahb_hreadyout`` low for one cycle, then both high
\*_known           dump_ready, nco_valid, ahb_hreadyout and ahb_hresp are
                   never unknown after the first reset, nor nco_data while
                   nco_valid is high
================== ===========================================================

Runs
----

All runs start with every reset asserted and released, and wait until the
status register shows core ready and fabric ready.

============ ============ ===================================================== ==========
run          case         what it checks                                        finding
============ ============ ===================================================== ==========
workload     workload     Sustained peak: no gaps, nco_ready high, periodic     R9, R11
                          snapshots every 6,000 cycles read out in full and
                          released. All words, the final snapshot, the pilot
                          dump rate against 16/NumBinRot.
latency      latency      Aid latency of every prompt against 19 cycles, with   R1, R3,
                          the channel's own pilot records ahead of its L1       R4, R12
                          records and periodic snapshots running. The case
                          then runs again from reset, and each code period
                          starts 0 to 23 cycles (one more for each period of
                          the slice) after a direct read of the channel's
                          carrier word is issued, so that the carrier update
                          writes the word before, between and after the reads
                          of its two halves.
invariant    invariant    The aiding invariant, and direct 48-bit reads and     R3, R12
                          periodic snapshots while carrier words carry through
                          bits 31, 32 and 47.
backpressure backpressure Random nco_ready stalls (up to 48 cycles) and extra
                          random dump gaps. All words and the final snapshot.
                          Then stalled traffic on local channels 8 to 11 of
                          every slice, unused by the case: 21 code periods of
                          early and late records of equal magnitude and pilot
                          records of zero, in the workload order, while
                          nco_ready is low for 400 cycles in every 440. DLL
                          and L5 results then wait behind full output queues.
                          Every error is zero, so each code word and the L5
                          correction at the epoch end are zero with the next
                          sequence number, and every one must arrive.
taps         taps         Shuffled, duplicated and dropped taps, then the case  R5
                          again from reset, moved to local channels 9 and 14,
                          and once more on 6 and 4.
epochs,      epochs,      One run of two tests, each from its own reset:        R11
presets      presets      integration lengths from 20 to 256 and epoch flips,
                          then every state word written before traffic, idle
                          channels, partial tap sets, gains per slice.
ahb          none         Identification, status, every size but word, unmapped R14
                          and read-only addresses, capture addresses, channel
                          status and holding register writes, gains broadcast
                          and read from slice 0, read-write registers, the
                          holding register, an unselected transfer, a pipelined
                          write and read, random core-domain accesses, 32 L5
                          restarts with start phases 20 to 31, whose own queued
                          pilot record reaches the channel one cycle later in
                          each, so that one meets the start in its cycle, each
                          checked in the channel status, core-domain ERROR
                          during a core reset, and a write issued at the fabric
                          reset pin release.
snapshot     short        Reads of a buffer that is not readable, sequence      R2
                          numbers, a held buffer read with clk_core stopped, a
                          readout slower than the 4,096-cycle period (overrun,
                          no held buffer rewritten), a request with both
                          buffers held, release and refill, a core reset in
                          mid-fill and in mid-readout, and a fabric reset in
                          mid-fill and in mid-readout, each with a read at the
                          pin release.
resets       short        A core reset in mid-traffic with a read at the pin    R2, R13
                          release, dump_ready low for at least 256 cycles, a
                          core-domain access in flight when the core reset
                          asserts, then the whole case with a fabric reset and
                          a TAP reset in mid-traffic. All words and the
                          snapshot.
mbist        short        IDCODE, BYPASS and other IR values, a start in        R7, R13
                          functional mode ignored, a core reset in test mode
                          (dump_ready counted, a state word of each slice
                          cleared), MBIST of all 14 SRAMs in mbist mode with
                          snapshot reads and slice accesses (state words,
                          gains, channel control) ending with ERROR and a TAP
                          reset during the run, the run length, then both
                          resets and the case against the model.
ordering     none         A write of state word 0 of channel 13 whose address
                          phase lies at every core cycle from 40 before to 40
                          after the transfer of that channel's L1 prompt, and
                          of word 4 around the late record that completes an
                          early and late pair. Each trial starts from the
                          same words 0 and 1 (4 and 5) and reads the pair
                          after the update. The pair and the NCO word sent
                          must be those of the write followed by the update
                          (a trial with the write 326 cycles ahead), or the
                          written word must stand with the rest as the update
                          alone leaves it (a trial without the write). Every
                          offset from -40 to +40 must be covered.
codeloop     none         A closed L1 carrier and code loop on channel 22. The
                          bench models the correlator bank: each 1 ms code
                          period it sends early, prompt and late records of
                          amplitude 2^20 for a signal at 3.2 Hz of carrier
                          Doppler and 3.2/1540 chip/s of code Doppler, that
                          starts 0.2 chip ahead of the replica, and moves the
                          signal's carrier and code phase by the latest
                          carrier word W and code word V. Gains kp 24, ki 21,
                          kf 8, kc 19, kd 24; 400 periods. Over the last 100
                          the code phase error must stay under 0.02 chip, the
                          carrier phase error under 0.01 rad and the mean W
                          within 0.01 Hz of the Doppler. Then state words 4
                          and 5 must hold the integrator that the words sent
                          imply.
============ ============ ===================================================== ==========

The slice is tested where it stands. Its own sign-off run builds this
testbench with the top's RTL, runs all twelve runs, and takes power from
``dut.u_slice_0`` of the workload run. Findings R6, R8 and R10 concern the
power grid and the shift-mode constraints and have no testbench run.

Results
-------

These results are from the RTL with NumBinRot = 1 and Verilator 5.046, in
the bench check (``signoff run --only lock,design,bench``) after run 16, with
two merge registers per slice. Wall time is for one run, without the build,
with six runs at a time on a machine shared with layout runs.

============ ======== ============= =========== =========================
run          result   simulated     wall time   figure
============ ======== ============= =========== =========================
workload     pass     370 us        1.5 s       pilot_dump_cycles 15.989,
                                                bin_rotators 1
latency      pass     397 us        1.6 s       aid_latency_cycles 17
invariant    pass     283 us        1.5 s
backpressure pass     245 us        1.3 s
taps         pass     379 us        1.9 s
epochs       pass     360 us        1.4 s
presets      pass     155 us        0.5 s
ahb          pass     103 us        0.7 s
snapshot     pass     448 us        2.3 s
resets       pass     105 us        0.4 s
mbist        pass     333 us        1.1 s
ordering     pass     258 us        1.5 s
total                 3,436 us      15.8 s
codeloop     pass     132 us        0.9 s       largest code phase error
                                                0.000027 chip over the
                                                last 100 periods
============ ======== ============= =========== =========================

The ordering and codeloop runs were added later and timed alone on the RTL
of release 1.2, so their lines are not from the same bench check as the
others, and epochs and presets now run one after the other in one run
(515 us simulated). The codeloop run's carrier loop held its phase error
under 0.00035 rad and its mean W at 3.20004 Hz for 3.2 Hz; on the loop of
release 1.1, whose code word was the integrator alone, its code phase
error reached 0.200 chip over the last 100 periods and the run failed. With it the
runs together take longer than the plan's 15 s, and the twelve runs are the
most that signoff's bench allows. In the bench check of release 1.2's RTL,
on a machine without layout runs, the twelve runs took 19.9 s together
(16.4 s for the first eleven) before the codeloop run, and 19.7 s with it
and with epochs and presets in one run. The ordering run sorted its 81 offsets of
word 0 into 33 trials of the write followed by the update and 48 of the
update followed by the write, and those of word 4 into 54 and 27.

The pilot dump rate of 16 cycles per record matches 16/NumBinRot. The worst
aid latency of 17 cycles is the code aid, one cycle after the carrier aid,
within the limit of 19, in both passes of the latency run. After the core
reset in test mode, dump_ready was first high at edge 260. The MBIST run
reported no failing SRAM, and MBIST_STATUS showed running 26 cycles before
the end of the run that the interface specification gives and done 17 cycles
after it. The third taps pass and the test-mode checks added 132 us to the
3,046 us that the eleven runs simulated before.

Two runs failed on an earlier RTL and passed after its fixes: ahb, on a
state word 15 read that never completed, and mbist, on a run that did not
start after a start had been written in functional mode.

Checks shown to fail
--------------------

Each check was made to fail once, on a case folder with one altered file, on
a copy of the design with a fault added at its ports, or on a copy of the RTL
with one mutant of the section below applied by hand. None of these is part
of the project.

=============================== ===========================================
bad input                       first failure reported
=============================== ===========================================
one bit of expect.hex flipped   mismatch of the key, expected and received
one expected word added         the word never arrived
one expected word removed       an extra word
one bit of meas.hex flipped     the snapshot word against meas.hex
dumps.hex missing               the missing case file
NCO words delayed 4 cycles      aid latency of 20 against 19
code aid bit 5 flipped          the model compare and the invariant
nco_valid dropped in a stall    nco_held
dump_ready high in core reset   core_reset_quiet, 0.1 ns after the fall
dump_ready high in test_mode    mbist_quiet
ERROR without its first cycle   error_two_cycles
one dump accepted in four       pilot_dump_cycles 32 against 16
snapshot word bit 0 flipped     the snapshot compare and the 48-bit read
tap_tdo inverted                IDCODE and the IR capture bits
slice accesses OKAY in MBIST    state word read during MBIST with OKAY
port B clocked by clk_core      held buffer read with clk_core stopped
start phase 29 taken as 11      L5 carrier correction of channel 0
start phase 23 taken as 1 when  status of channel 0 after the start
a record meets the start
pair read restart lost          latency, a carrier word of channel 0 that
                                was never sent
slice 0 out of a test-mode      dump_ready first high at edge 262 against
reset two edges late            260
MBIST tail of snapshot buffer   MBIST_STATUS still shows running 17 cycles
0's port A at 32 cycles         after the end of the run
MBIST lead and tail of the      MBIST_STATUS shows done 26 cycles before
snapshot engines cut, 54 cycles the end of the run
shorter
cfg writes granted between a    ordering: the write is lost at offsets -7
loop update's read and its      to 0 of word 0 and 14 to 18 of word 4 (the
write-back (the loop of release loop of release 1.1)
1.1)
the code word sent as the       codeloop: the code loop did not settle,
integrator C alone (the loop of code phase up to 0.200 chip over the last
release 1.1)                    100 periods; the traffic runs: code words
                                that are not the integrator plus the
                                proportional term
sequence number of word 5 one   invariant: 148 of 153 integrator reads not
update behind                   among the rebuilt values
the low half of V written as    workload: all 256 integrator reads not
C's low half                    among the rebuilt values
gains bits 29:25 not stored     ahb: gains read back without kd
(the gains register of release
1.1)
=============================== ===========================================

Mutants
-------

The signoff mutant check draws 30 mutants over all modules, of which 26 must
be caught, and 20 in control logic, of which 14 must be caught. The first
draw caught 22 of 30 over all modules (4 more were proved equivalent) and
passed the control draw. Three of its survivors led to the checks below. Each
check was seen to fail on a copy of the RTL with the mutant applied by hand,
in slice 0 alone where the mutant lies in slice 0, and to pass on the RTL.

=========================== ============================== ====================
mutant                      effect at the ports            answered by
=========================== ============================== ====================
trk_wipe, bit 1 of a start  a record that meets an L5      ahb, L5 restarts met
phase above 19 inverted     start with a phase of 20 to    by a queued record
where a record meets the    31 begins two chips off
start
trk_slice_cfg, restart      a pair or capture read mixes   latency, second pass
only before the first read  halves of two updates
trk_clock_mux, select       port B runs on clk_core in     snapshot, held
stuck at 1                  functional mode                buffer read with
                                                           clk_core stopped
=========================== ============================== ====================

With these checks the draw caught 24 of 30 over all modules (3 more were
proved equivalent), two short of the bar, and 18 of 20 in control logic (3 of
them by a hang). The RTL had changed since the first draw, so two of its
survivors (trk_disc over all modules and trk_ahb_regs in control logic) were
no longer drawn, and two new ones over all modules were.

Run 13 and a mutants-only run on the RTL with two merge registers per slice
drew the same mutants, with the same counts. In these draws the pilot queue
entry of trk_slice_in that is never reset is set aside by rule, as a change
of reads that no output uses, and a clock gate of trk_disc takes its place.
Three of the six survivors over all modules change what a port sequence can
show: two once the interface specification gives the behaviour (section MBIST
and TAP), and one in ordinary traffic on two channels of a slice whose numbers
differ in bit 1 alone. The checks below were added for them. Each mutant was
applied by hand to a scratch copy of the RTL, in the named instance alone,
and failed the run given. Every run passes on the RTL.

=========================== ============================== ====================
mutant                      effect at the ports            answered by
=========================== ============================== ====================
trk_reset_sync, bypass      In test mode slice 0 leaves a  mbist: dump_ready
inverted in slice 0         core reset two edges after the first high at edge
                            other slices.                  262 against 260
trk_mbist_engine, close     The tail of port A's engine of mbist: MBIST_STATUS
wait count (port A of       buffer 0 takes 32 cycles in    still shows running
snapshot buffer 0)          place of 4, in both port A     17 cycles after the
                            steps, and the run ends 56     end of the run
                            cycles late.
trk_disc, channel bit 1     A pending early or late        taps, third pass:
stuck at 1 in the pending   magnitude of channel 27 is     code words of
magnitude gate of local     overwritten by one of channel  channel 27 differ
channel 6 (slice 3)         19 before its pair completes.
=========================== ============================== ====================

With these checks a second mutants-only run on the same RTL caught 27 of 30
over all modules (90%, where 85% is needed) and 18 of 20 in control logic, one
of them by a hang, in 779 s on six cores. The remaining survivors change
nothing that a port sequence can show.

=========================== ===================================================
mutant                      reason
=========================== ===================================================
trk_cfg_bridge, register    The fabric side refuses every core-domain access
strobe not blocked in       once it sees MBIST running, so the strobe can only
MBIST                       act on an access that meets the start in the
                            synchronizers. It reaches only the snapshot
                            control, period and overrun bit, none of which acts
                            while MBIST runs, and the core reset that must
                            follow MBIST clears them before any read.
trk_sram_2p_512x32, port B  The BIST engine drives the expected word on the
BIST write enable of        data pins during reads, and the macro returns the
buffer 0 stuck at 1         written word when write and read enables are both
                            high. Every read that becomes a write therefore
                            returns the expected word and leaves the word that
                            was there, so MBIST still passes.
trk_cohacc, first write     The bank is also read on a first write, in a cycle
reads the bank              that the record holds the bank anyway, and the data
                            is discarded.
trk_slice, slice 3 MBIST    The top holds mbist_start high until the next core
stop without bist_active    reset, so the stop holds without it.
(control)
trk_mbist_engine, step of   Single-operation March elements take two cycles
one-operation elements      for each address. The state SRAM's engine then
(control, state SRAM of     takes 1,024 cycles more but still ends before the
slice 3)                    engines of the two banks, so neither the slice's
                            done nor the run length changes.
=========================== ===================================================

Netlist and layout checks
-------------------------

Besides signoff, the project runs checks of its own on each level's final
netlist and routed database. ``make own-checks`` runs them all, and ``make
signoff`` runs them after both signoff runs. Release 1.1's figures, from
run 33 (one ``make signoff`` from an empty build at commit b100e7c), are
given first where it has them; the rest are from
run 29, one ``make signoff`` from an empty build at commit 7c560bb: the
simulations ran on its final netlists of both levels, and the layout checks
on its final databases and its two signoff output folders. Run 28, the same
command on the same commit, built the same databases and passed the three
simulations before the machine stopped in its top's whole run; its times
follow. Earlier runs' figures (run 27 for the top with run 26's slice, run
25 and run 19 for the top, run 18 for the slice, run 13) follow them where
they differ.

=================== ======================================== ====================================
check               result                                   shown to fail on
=================== ======================================== ====================================
scan shift          slice: both chains (3,951 and 3,950      an SCD moved to another chain, SCE
                    flops) shift a pattern unchanged; top:   tied low
                    all ten chains through the four slices
                    (up to 3,951 flops); run 33: pass,
                    2,683 s; run 29: pass,
                    4,476 s (run 28: 4,342 s, run 27:
                    4,659 s, run 19: 3,847 s)
reset, four-state   every control output known after its     a flop without reset on a control
                    reset; dump_ready rises 262 core cycles  output
                    after the pin releases; run 33: pass,
                    39 s; run 29: pass,
                    88 s (run 28: 118 s)
MBIST               all 14 SRAMs written and read on every   a tied BIST write enable, a tied
                    BIST port, and each stuck-bit run names  fail flag, crossed fail wires
                    exactly its SRAMs, on the top netlist
                    with the slice netlists; run 33: pass,
                    359 s; run 29: pass,
                    748 s (run 28: 1,107 s, run 27:
                    669 s)
floorplan           pass at both levels (outline 1.25:1,     a TopMetal1 signal wire added to
                    keep-out empty below TopMetal2, ten      the slice
                    taps, every slice supply pin under a
                    TopMetal2 strap of its net); runs 23,
                    25, 26, 27 and 29 pass
clock report        pass, see below                          a missing SPEF, an unparsed report
flat timing         pass, run 29: every mode at both         a missing SPEF, an unlinkable slice
                    corners, setup +0.023 ns at slow,
                    hold +0.055 ns at fast, rst_core_n's
                    bound met in shift and mbist
                    (+2.335 ns); run 25: setup -0.033 ns
                    at u_slice_1's cfg_ack into the cfg
                    bridge; run 19: rst_core_n -0.501 ns
current density     run 29: pass at both levels,             an overdriven Metal5 segment, an
                    none over, none unchecked; slice worst   unknown layer, an unmatched segment,
                    0.343, top worst 0.722 (VDD cell pins;   a link between two straps with no
                    0.861 in run 25); run 19's top failed    shape between them
                    (48 VDD Metal1 segments and pins over,
                    worst 1.813)
antenna, stricter   no gate over the kit's cumulative ratio  release 1.0's slice GDS (run 31:
deck                of 200 on the slice's GDS or the merged  252.1 and 201.7, four gates); a
                    top GDS; run 33: pass, slice 949 s and   drawn gate under 60 um2 of Metal1,
                    3.2 GB, top 2,554 s and 5.2 GB; run 31:  a diode joined only through Metal2,
                    pass, slice 749 s, top 2,843 s; run 34:  a missing GDS, a truncated or
                    fail, one sg13g2_o21ai_1 input at 200.3  unparsed report (tests)
                    in both GDS
extra rules, top    no marker of the kit's main deck or its  the early top's grid of release
margins             extra rules (sg13g2_maximal.drc) in the  1.2 (15 markers, Slt.c.TM1 and
                    four margins outside the top's core, cut Slt.c.TM2 on every margin); a
                    out of its GDS with 60 um of context;    drawn 75 um plate, a doubled
                    runs 40 and 41: pass; run 41: 1,668 s    bridge, a plate in a placed cell
                    north, 1,650 s south, 310 s east, 404 s  placed wrongly by a deep run, a
                    west, side by side, at most 2.3 GB       missing cell or GDS, a broken
                                                             report (tests)
held data reset     the 93 registers that hold data for      the synthesized netlist of release
                    another clock domain (the register       1.1's RTL (all 93 with a reset); a
                    access's address, write data and         reset pin on a reset net, a name
                    direction, its read data and error, and  that matches no register, a missing
                    the MBIST fail bits) have their reset    netlist (tests)
                    pins tied high in the top's final
                    netlist; runs 38 and 39: pass
=================== ======================================== ====================================

On run 39, release 1.2, every own check of ``make signoff`` passed: the
antenna check (slice 858 s and 3.2 GB, top 2,633 s and 5.5 GB, no gate
over 200 and none allowed), the scan shift (2,700 s), reset (56 s) and
MBIST (479 s) simulations, flat timing in every mode at both corners
(setup +0.050 ns at slow, hold +0.044 ns at fast, rst_core_n's bound with
+3.062 ns, +0.152 ns on the worst path across a slice boundary), the clock
report, the current-density check (none over, none unchecked; slice
worst 0.214, top worst 0.699 of the limit with the slices' current), the
floorplan checks at both levels and the held data check. The route
stage's hold check (flow/lib/hold_check.tcl) read run 38's top at
-0.029 ns at fast and failed it, and fails on a database without its
extraction.

The held data check (scripts/held_data_reset.py) stands in for a judgment
that signoff's crossings check does not make. That check proves the
structure of each crossing, but its help lists reset-domain crossings as
not judged, and it passed on the synthesized netlist of release 1.1's RTL with the reset entry
narrowed to the synchronizers' release, although a reset of the holding
domain there cleared data that the other domain could still take (Clocks,
resets and test, section Clock-domain crossings). A zero-delay simulation
clears every bit at one instant, so the testbench cannot show it either.
The check reads the registers of the qualified crossings by name and fails
on any whose reset or set pin is not tied high.

The antenna check (scripts/antenna_check.py, ``make own-antenna``) writes
the stricter copy of the kit's antenna deck that the signoff command's
help gives (topic closing, section ihp-sg13g2) at run time, runs it with
KLayout and reads its report. It fails on any marked gate, on a deck copy
that lacks one of the help's substitutions, on a KLayout run that fails,
times out or does not reach the deck's last rule, and on a report that is
missing, unreadable or holds a value it does not parse. A gate of at most
220, which the help lets stand, passes only when an allow file lists it
with a reason. flow/lib/antenna_allow.txt lists none for run 39; run 38's
layout needed two there (200.6 and 200.2), which commit 996eed4 lists. In
run 31 the check inside ``make
signoff`` failed on its own report path (KLayout opened a relative path
from the GDS's folder); the fix has a test that runs the check from a
relative folder. tests/test_antenna.py draws its cases with KLayout and
runs the deck on each in seconds. Beside it, scripts/sram_antenna_report.py
gives each SRAM input's ratio with the SRAM's own metal as OpenROAD reads
the routed wires, which is a report and not a check.

The extra rules check (scripts/extra_rules.py, ``make own-extra-rules``)
runs the kit's main deck and its extra rules, sg13g2_maximal.drc, on the
top's four margins outside the core: the north and south 102.06 um and
the east and west 203.52 um, which hold the supply rails, the tap pads
and the pins. signoff's runs of the top leave the extra rules out (the
top's configuration sets extra_rules to false for their time on the
whole die, and a release of over 10,000 cells leaves them out in any
case), and among them are the slit rules, which no metal shape wider
than 30 um without a slit may break. The top's rails were solid until
run 40 and broke Slt.c.TM1 and Slt.c.TM2 on every margin (Power grid,
section Top grid). The check cuts each margin out of the GDS with 60 um
of context, runs both decks on the cut flat with KLayout, and fails on
any marker that reaches into the margin; markers wholly in the context
come from the cut, which breaks cells and wires at its edge, and on run
40 every one of them lay within 0.7 um of the cut line, except 136 of the
main deck's pin off-grid markers inside the NW slice's cut, up to 48 um
from it. It fails on a KLayout run that fails, times out or does not
print the deck's end, and on a report that is missing, unreadable, of
another cell or holds an item in a cell other than the cut's top cell,
whose place it would not know: run in KLayout's deep mode, the decks
placed markers in their own cells' coordinates, and the first run of the
check inside run 40's ``make signoff`` counted cut cells' markers in the
south margin. tests/test_extra_rules.py draws its cases. The core of the
top is not checked against the extra rules: the slices' own signoff runs
keep them, and the top's bands and snapshot SRAMs are read only by the
main deck in signoff's run.

Two power reports read signoff's outputs after ``make signoff``. ``make
power-breakdown`` (scripts/power_breakdown.py) divides signoff's power
table of each level by module, clock tree and clock gate, and gives each
clock gate's open share from the workload's activity (Power grid, section
Power at the workload). It fails on a missing file or report section, an
unparsed line, a cell that it cannot assign and groups that differ from
signoff's total by more than 0.1%, and tests/test_power_breakdown.py shows
a pass and both failures on small drawn inputs. ``make mode-power``
(scripts/mode_power.py) simulates idle, scan shift and MBIST on the final
netlists and computes each mode's power (Integration notes, section Power
by mode). It fails on a missing tool or input, a failed or timed-out
simulation, a scan mismatch, an empty or truncated activity file, fewer
than 95% of pins with an activity and a report it cannot parse, and
prints any mode over 1.25 times the workload. tests/test_mode_power.py
covers its parsers and checks. Run 34's outputs passed both (mode power
336 s at 3 threads).

The floorplan check's routed mode stopped on its first routed database in
run 19 (a module left unimported), which counted as a failure, and passes at
both levels since the fix.

Clock arrival at the slow corner in run 29, from the
clock report, which passes (mean and spread, in ns):

====================================== ======== ======== ==========
sinks                                  mean     spread   SRAM lead
====================================== ======== ======== ==========
slice registers, slice alone           1.951    0.324
slice SRAM clock pins, slice alone     1.474             0.47, 0.48,
                                                         0.49
top registers, top alone               3.649    0.820
top snapshot SRAM port A clock pins    3.178             0.36, 0.41
clk_core registers, flat               3.501    0.931
====================================== ======== ======== ==========

Flat, the slices' registers arrive at 3.261 to 3.708 ns, around the top's
mean of 3.649 ns, and the slice SRAMs' clock pins lead their capture
registers as in the slice alone. In run 25 the top's mean was 3.671 ns
with a spread of 0.912 ns. In run 19 the top's mean was 3.593 ns
with a spread of 0.835 ns; in run 13 the top's registers came 0.2 to
0.4 ns before the slices' and the snapshot SRAMs' clock pins lagged their
capture registers.

Flat timing links both final netlists with signoff's parasitics. In run 29
it passes: setup is met in every mode at both corners
(+0.023 ns at slow in func and mbist, on a path inside a slice), hold too
(+0.055 ns at fast), and shift meets rst_core_n's bound (+2.335 ns at
slow). The worst path across a slice boundary is now +0.390 ns, from
``u_slice_3``'s cfg_ack register into ``u_cfg_bridge.resp_rdata[25]``. In
run 25 the same path from ``u_slice_1`` missed by 0.033 ns, where the top's
own run with the slice views read +0.019 ns: the slice's ``sg13g2_buf_1``
output driver saw 0.268 pF of the top's net, and the top's placement now
puts a repeater beside each slice output pin (Floorplan, section Slice
output repeaters). In run 19 func met setup and hold at both corners: +0.054 ns of setup at the slow
corner, and the worst path across a slice boundary is +0.107 ns from
``u_slice_2``'s dump_ready to dump distribution (-0.244 ns from the NCO
merge into ``u_slice_1`` in run 13, before the merge registers). In shift
and mbist the 8.333 ns bound on rst_core_n missed by 0.501 ns at 134
registers of ``u_slice_3``'s output unit (-2.904 ns in run 13): the top's
reset tree brings the pin to ``u_slice_3``'s rst_core_n in 2.4 ns, and the
slice's own distribution behind its test-mode bypass took about 6.4 ns
more (Clocks, resets and test, section Resets). The slice views
carry that arc since run 18, with the slice's clock latency credited, so
the top's own run meets it. The check compares its figures with signoff's
top run, and failed that comparison once in run 19 because it ran before
the top's report had been written.

MBIST on the netlists
~~~~~~~~~~~~~~~~~~~~~

The gate-level MBIST run is split by level, because the top testbench on
all netlists took about four hours in Verilator. The slice's own engine is
run on the slice netlist by ``tb/slice_mbist_tb.sv`` in Icarus, which drives
the slice's ports as ``trk_mbist_ctrl`` does in mbist mode. One netlist
serves all four slice instances. The testbench's mbist run is then built in
Verilator from the top netlist with the slices as RTL. This covers the two
snapshot SRAMs and the MBIST wiring of the four slices.

The SRAM models count the addresses that are written and read through each
BIST port, and every word of every port must be both written and read. Each
level also runs the same image again with one read data bit of the models
held at 1 (``+sram_fault`` and ``+sram_fault_bit``). SRAM i is faulted in
the runs given by the bits of i + 1, which is two runs for the slice and
four for the top. Every run must report exactly the SRAMs that it faulted,
so a fail bit that is lost, stuck or crossed with another SRAM's fails at
least one run. The runs of one level share three cores.

.. code-block:: sh

   python3 scripts/netlist_sim.py mbist none \
     build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/6_final.v WORK --level slice --jobs 3
   python3 scripts/netlist_sim.py mbist TOP_NETLIST none WORK --level top --jobs 3

The first positional argument is the top netlist and the second the slice
netlist. A level's run leaves the other one unused. A database (``.odb``)
can be given instead and is written out without supply pins and without
fill, decap and antenna cells.

============================== ====== ========= ==================================
netlist                        result wall time result lines
============================== ====== ========= ==================================
trk_slice 6_final.v            pass   51 s      mbist_done 10257 cycles after the
                                                start, mbist_fail 000. Each SRAM's
                                                BIST port wrote and read every
                                                word (512, 512, 256). Stuck bit in
                                                bank even and state: mbist_fail
                                                101. Stuck bit in bank odd and
                                                state: mbist_fail 110.
trk_top 1_2_yosys.v, slice     pass   356 s     MBIST status 0x0001, running seen
views from global placement                     from 485 to 21502 cycles after the
                                                start, BENCH PASS. All 14 SRAMs
                                                wrote and read every word on each
                                                BIST port. Fault runs gave status
                                                0x5555, 0x9999, 0xe1e1 and 0xfe01,
                                                as expected.
============================== ====== ========= ==================================

The top's wall time includes 179 s of Verilator and C++ build, and each
simulation takes about 85 s. The slice also passed on its synthesized
netlist (29 s), on the placed netlist (29 s) and after global route (53 s),
with the same results.

Each check was made to fail on a copy of the netlist with one edit. The
slice edits were made to 6_final.v and the top edits to the same
1_2_yosys.v.

=================================== =============================================
bad input                           first failure reported
=================================== =============================================
slice, A_BIST_WEN of bank odd       bank odd failed; bank odd port A: BIST wrote
tied low                            0 and read 512 of 512 words (84 s)
slice, D of the state engine's      plain run passes; fault run 0 (bank even,
fail flop tied low                  state): mbist_fail 001, expected 101 (85 s)
top, B_BIST_WEN of snapshot buffer  snapshot buffer 1 failed; snapshot buffer 1
1 tied low                          port B: BIST wrote 0 and read 512 of 512 words
                                    (334 s)
top, mbist_fail of slices 1 and 2   plain run passes; fault run 0: MBIST status
crossed                             0x52b5, expected 0x5555 (339 s)
=================================== =============================================

The final top netlist of run 13 passed the same run, with the four
stuck-bit runs as expected. The simulations have no delays, so the timing of the core-speed BIST reads is left to mbist-mode
static timing. The fault model is a data bit held at 1 on the read data,
which shows that the compare and the reporting work. It does not exercise
March C- against address or coupling faults.

The slice's own sign-off run draws 30 mutants of the slice's modules and 20
in its control logic, and runs the testbench against each, with the mutant in
all four slices. Runs 11 and 12 drew the same set. The slice's bench then
listed the workload run alone, so no mutant met the mbist, taps, resets or
backpressure runs. The testbench caught 18 of the 30 (2 more were proved
equivalent), short of the 26 needed, and 16 of the 20 in control logic.

The slice's bench now lists all eleven runs, and three checks were added: the
channel status after every case, the taps case again on local channels 9 and
14, and the stalled traffic at the end of the backpressure run. Each survivor
was applied by hand to a scratch copy of the RTL, and every run was made
against it. The table gives the runs that failed and what they reported.
Every run passes on the RTL.

=============================== ================ ======= ==================================
mutant                          module           draw    answered by
=============================== ================ ======= ==================================
address bit 5 stuck at 0 in the trk_mbist_engine all     mbist: MBIST not done after 400
last-address compare (bank                               status polls, since the ascending
even)                                                    elements of bank even never end
the arm of ``if (!step_done)``  trk_mbist_engine all     mbist: the state SRAM of every
never taken (state SRAM)                                 slice fails (status 0x2491)
background stuck at 0 (bank     trk_mbist_engine all     no check, see below
even)
background inverted (bank even) trk_mbist_engine control mbist: bank even of every slice
                                                         fails (status 0x0925)
launched inverted               trk_slice_bist   all     no check, see below
A_BIST_EN of the state SRAM     trk_sram_256x32  all     mbist: status 0x2491
stuck at 0
BIST data bit 1 of bank odd     trk_sram_512x64  all     mbist: bank odd of every slice
stuck at 0                                               fails (status 0x1249)
bit 1 of the pilot read         trk_slice_in     all     latency, backpressure, taps,
pointer's next value inverted                            epochs, presets, snapshot, resets
                                                         and mbist: L5 corrections differ
                                                         or never arrive
decided_first inverted          trk_wipe         all     workload, backpressure, taps,
                                                         epochs, presets, snapshot, resets
                                                         and mbist: L5 corrections differ
a bit of ch_period inverted at  trk_wipe         all     taps, second pass: the L5
an L5 start (local channel 9)                            correction of channel 39
cfg_ack never reset             trk_slice_cfg    all     no check, see below
bins_channel bit 3 stuck at 0   trk_cohacc       all     backpressure, stalled traffic: an
                                                         L5 correction of channel 36
                                                         arrives as one of channel 4
ops[63] stuck at 0              trk_cohacc       control no check, see below
dll_pending_late[14] stuck at 0 trk_disc         all     taps, second pass: the code word
                                                         of channel 59
bit 9 of the dll_pending_late   trk_disc         control presets and taps, second pass:
update condition inverted                                channel status bit 2 of channel
                                                         39 (presets) and 36 (taps)
``l5_valid && l5_ready`` stuck  trk_disc         control backpressure, stalled traffic:
at 1 in result_taken                                     88 words never arrive
=============================== ================ ======= ==================================

The slice draw with these tests (a mutants-only run before run 13) caught
28 of the 30 over all modules, 2 of them by a hang, and 19 of the 20 in
control logic, 1 by a hang. Five were proved equivalent and redrawn, and one
(background stuck at 0) was set aside as a change of a RAM's idle pins and
redrawn. Both bars are met, and the whole sign-off run of the slice in run
13 passed its mutant check. The survivors change nothing that the specification lets a test see at the
ports:

=============================== ===========================================
mutant                          reason
=============================== ===========================================
launched inverted               Each slice's engines start again whenever
                                they finish, until the core reset that must
                                follow MBIST. mbist_done and the fail flags
                                hold from the first run, and the top starts
                                no second run before that reset.
cfg_ack never reset             cfg_ack can stay high from the assertion of
                                the core reset to the next clk_core edge,
                                which clears it. Its readers, the top's cfg
                                bridge and snapshot writer, are in reset by
                                the same reset over that time.
ops[63] stuck at 0              ops[63] is the prompt-read flag of pipeline
                                stage 5 with one rotator. Stuck at 0, the
                                prompt reads of a finished epoch also write
                                that epoch's prompt words of bins 0, 2, 4 and
                                6 in bank even. The next integration in that
                                epoch overwrites them with its first write
                                before any read. The writes share no cycle
                                with a bank read that the record needs,
                                because the record that ends an epoch is the
                                first of its tap and writes its bins without
                                reading them.
=============================== ===========================================

The background stuck at 0 acts only in the lead, open, close and tail phases
of bank even's engine. A start clears the background before the run, and in
those phases it reaches only the BIST data pins while A_BIST_MEN is low.

The mbist run sees each SRAM only through MBIST_STATUS (done, running and one
fail bit per SRAM) and the length of the run, which the snapshot buffers set.
The bench may not reach inside dut, and the kit's SRAM model has no fault to
inject, so the run cannot show that each BIST port carried all its patterns.
A change that drops or repeats patterns of a slice SRAM, as a lost background
or a second run would, passes it, because the slice engines end before the
snapshot buffers' steps. Only the own netlist MBIST run counts the words on
each BIST port.

The channel status is read once after each case, so a period count that
toggles every cycle passes or fails that check by the parity of the read's
cycle. The ch_period mutant, applied by hand, passes it in the workload, and
the taps run catches it through the L5 corrections. Local channels 5, 7,
12, 13 and 15 carry traffic only in the workload, with its taps in order and
no back-pressure.

Not covered
-----------

From random starts other than signoff's (seeds 5, 7 and 10 of Verilator's
random initial state), the testbench's reset checks 0.1 ns after a reset
pin falls fail on dump_ready, nco_valid or ahb_hreadyout. The top's port
registers then keep their start value until the first clock edge, because
their reset synchronizer started at 0 and gives no reset edge in a
two-state simulation. In silicon the asynchronous clear acts on the level.

Scan is not exercised, since scan_en and scan_in stay low. The unknown-value
assertions only act in a four-state simulator, because Verilator has none.
The snapshots taken while traffic runs are only held to the words that the
channels sent, since the model gives the measurements after the drain alone.
After a fabric reset that cuts a core-domain write, the written word may hold
either value, and only the next access is checked. In the second latency
pass, a carrier update falls between the reads of a pair at one step of the
24, at present step 12 of slice 0 (counted from 0). Likewise, the queued
record of the ahb run meets the L5 start at one step of the 32, at present
step 15. A change of the RTL that moves either by more than 11 or 15 cycles
needs another lead for the reads or the restarts.

Signoff's antenna check passes both levels, as OpenROAD's check does; the
flow's antenna repair reads the SRAMs' input gate areas scaled for their
own metal since run 31 (Floorplan, section Antenna protection of the SRAM
inputs). The own antenna check reads the whole GDS, the SRAMs' own layout
included, with the stricter deck.

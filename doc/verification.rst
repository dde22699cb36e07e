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

clk_core and clk_fab are stopped low while test_mode changes. No input
changes at an edge that samples it. The AHB address phase and the TAP inputs
change on a falling edge, and the other inputs 0.5 ns after the rising edge
that they follow, because Verilator lets a process that resumes at an edge
update a signal before the design samples it at that edge.

Drivers
~~~~~~~

The dump driver presents the records of ``dumps.hex`` with their gaps and
holds each until ``dump_ready``. The AHB-Lite master is a single process that
serves every caller in turn: one word transfer at a time, with wait states,
the two-cycle ERROR response, transfers with ``ahb_hsel`` low, and one
pipelined write and read. A transfer that waits 2,000 clk_fab cycles fails
the run. The JTAG driver is a single process for instruction scans, data
scans and TMS resets. TMS and TDI change on the falling edge of tap_tck and
TDO is sampled on the rising edge.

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
                             that the channel sent, or zero.
aid latency                  Cycles from the handshake of an L1 prompt to the
                             handshake of the channel's carrier aid and code
                             aid of the same sequence number.
pilot dump rate              For each slice, the cycles between the 17th and
                             the last accepted pilot record, divided by the
                             records between them.
============================ =================================================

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
latency      latency      Aid latency of every prompt against 19 cycles, with   R1, R4,
                          the channel's own pilot records ahead of its L1       R12
                          records and periodic snapshots running.
invariant    invariant    The aiding invariant, and direct 48-bit reads and     R3, R12
                          periodic snapshots while carrier words carry through
                          bits 31, 32 and 47.
backpressure backpressure Random nco_ready stalls (up to 48 cycles) and extra   
                          random dump gaps. All words and the final snapshot.
taps         taps         Shuffled, duplicated and dropped taps.                R5
epochs       epochs       Integration lengths from 20 to 256 and epoch flips.   R11
presets      presets      Every state word written before traffic, idle
                          channels, partial tap sets, gains per slice.
ahb          none         Identification, status, every size but word, unmapped R14
                          and read-only addresses, capture addresses, channel
                          status and holding register writes, gains broadcast
                          and read from slice 0, read-write registers, the
                          holding register, an unselected transfer, a
                          pipelined write and read, random core-domain accesses,
                          core-domain ERROR during a core reset, and a write
                          issued at the fabric reset pin release.
snapshot     short        Reads of a buffer that is not readable, sequence      R2
                          numbers, a readout slower than the 4,096-cycle period
                          (overrun, no held buffer rewritten), a request with
                          both buffers held, release and refill, a core reset
                          in mid-fill and in mid-readout, and a fabric reset in
                          mid-fill and in mid-readout, each with a read at the
                          pin release.
resets       short        A core reset in mid-traffic with a read at the pin    R2, R13
                          release, dump_ready low for at least 256 cycles, a
                          core-domain access in flight when the core reset
                          asserts, then the whole case with a fabric reset and a
                          TAP reset in mid-traffic. All words and the snapshot.
mbist        short        IDCODE, BYPASS and other IR values, a start in        R7, R13
                          functional mode ignored, MBIST of all 14 SRAMs in
                          mbist mode with snapshot reads refused and a TAP
                          reset during the run, then both resets and the case
                          against the model.
============ ============ ===================================================== ==========

The slice is tested where it stands, as ``dut.u_slice_0`` of the workload
run. Findings R6, R8 and R10 concern the power grid and the shift-mode
constraints and have no testbench run.

Results
-------

These results are from the RTL with NumBinRot = 1 and Verilator 5.046. Wall
time is for one run, without the build.

============ ======== ============= =========== =========================
run          result   simulated     wall time   figure
============ ======== ============= =========== =========================
workload     pass     356 us        0.7 s       pilot_dump_cycles 15.996,
                                                bin_rotators 1
latency      pass     161 us        0.3 s       aid_latency_cycles 17
invariant    pass     269 us        0.6 s
backpressure pass     185 us        0.4 s
taps         pass     112 us        0.3 s
epochs       pass     346 us        0.7 s
ahb          pass     30 us         0.1 s
snapshot     pass     445 us        1.2 s
resets       pass     91 us         0.3 s
mbist        pass     314 us        0.9 s
total                               5.5 s
============ ======== ============= =========== =========================

The pilot dump rate of 16 cycles per record matches 16/NumBinRot. The worst
aid latency of 17 cycles is the code aid, one cycle after the carrier aid,
within the limit of 19. The MBIST run reported no failing SRAM and showed
MBIST running from 461 to 21,478 cycles after the start.

Two runs failed on an earlier RTL and passed after its fixes: ahb, on a
state word 15 read that never completed, and mbist, on a run that did not
start after a start had been written in functional mode.

Checks shown to fail
--------------------

Each check was made to fail once, on a case folder with one altered file or
on a copy of the design with a fault added at its ports. Neither is part of
the project.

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
=============================== ===========================================

Not covered
-----------

Scan is not exercised, since scan_en and scan_in stay low. The unknown-value
assertions only act in a four-state simulator, because Verilator has none.
The snapshots taken while traffic runs are only held to the words that the
channels sent, since the model gives the measurements after the drain alone.
After a fabric reset that cuts a core-domain write, the written word may hold
either value, and only the next access is checked.

Neemucha-TRK interface
======================

This is what a user of the block sees at its ports and registers. Timing
budgets of the ports are in the constraints and their derivation in the
specification.

Ports of trk_top
----------------

=================== ===== ====== ======== ===================================
port                dir   width  clock    function
=================== ===== ====== ======== ===================================
clk_core            in    1               core clock, 120 MHz
rst_core_n          in    1               core reset, active low, asynchronous
dump_valid          in    1      clk_core dump record valid
dump_ready          out   1      clk_core dump record accepted
dump_data           in    57     clk_core dump record
nco_valid           out   1      clk_core NCO word valid
nco_ready           in    1      clk_core NCO word accepted
nco_data            out   64     clk_core NCO word
clk_fab             in    1               fabric clock, 60 MHz
rst_fab_n           in    1               fabric reset, active low, asynchronous
ahb_hsel            in    1      clk_fab  AHB-Lite select
ahb_haddr           in    16     clk_fab  byte address
ahb_htrans          in    2      clk_fab  transfer type
ahb_hwrite          in    1      clk_fab  write
ahb_hsize           in    3      clk_fab  size, only 2 (word) is accepted
ahb_hwdata          in    32     clk_fab  write data
ahb_hready          in    1      clk_fab  bus ready
ahb_hrdata          out   32     clk_fab  read data
ahb_hreadyout       out   1      clk_fab  slave ready
ahb_hresp           out   1      clk_fab  error response
scan_en             in    1               scan shift enable
test_mode           in    1               test mode (shift and mbist)
scan_in             in    10     see scan scan chain inputs
scan_out            out   10     see scan scan chain outputs
tap_tck             in    1               TAP clock, 25 MHz
tap_trst_n          in    1               TAP reset, active low, asynchronous
tap_tms             in    1      tap_tck  TAP mode select
tap_tdi             in    1      tap_tck  TAP data in
tap_tdo             out   1      tap_tck  TAP data out (falling edge)
=================== ===== ====== ======== ===================================

scan_in[7:0] and scan_out[7:0] carry two chains per slice (slice ``s`` on bits
``2s+1:2s``), scan_in[8] and scan_out[8] the top's core domain and scan_in[9]
and scan_out[9] its fabric domain. The TAP is not scanned. The chains are
stitched by the layout flow, so the RTL ties scan_out low, and in the final
netlist each scan_out follows the last flop of its chain in every mode.

Ports of trk_slice
------------------

================= ===== ===== =============================================
port              dir   width function
================= ===== ===== =============================================
clk_core          in    1     core clock
rst_core_n        in    1     core reset, active low, asynchronous
dump_valid        in    1     dump record valid
dump_ready        out   1     dump record accepted
dump_data         in    55    dump record without channel[1:0]
nco_valid         out   1     NCO word valid
nco_ready         in    1     NCO word accepted
nco_data          out   62    NCO word without channel[1:0]
cfg_req           in    1     cfg access, one cycle per access
cfg_we            in    1     cfg write
cfg_addr          in    10    cfg word address
cfg_wdata         in    32    cfg write data
cfg_ack           out   1     cfg access done, one cycle
cfg_rdata         out   32    cfg read data, valid with cfg_ack
mbist_start       in    1     start MBIST (level, in mbist mode)
mbist_done        out   1     MBIST finished
mbist_fail        out   3     MBIST failure: bank even, bank odd, state
scan_en           in    1     scan shift enable
test_mode         in    1     test mode
scan_in           in    2     scan chain inputs
scan_out          out   2     scan chain outputs
================= ===== ===== =============================================

Every slice output is driven by a flip-flop and every input is captured by
flip-flops.

Streams
-------

dump and nco are valid/ready streams. A word transfers on a rising edge of
clk_core at which both valid and ready are high. The sender keeps valid high
and the data stable until the transfer. The block never makes nco_valid
depend on nco_ready, and may drop dump_ready in any cycle.

Dump record (57 bits)

====== =====================================================
bits   field
====== =====================================================
56:51  channel; slice = channel[1:0], local channel = channel[5:2]
50     band: 0 L1 C/A, 1 L5 pilot
49:48  tap: 0 early, 1 prompt, 2 late, 3 noise
47:24  I, signed
23:0   Q, signed
====== =====================================================

NCO word (64 bits)

====== =====================================================
bits   field
====== =====================================================
63:58  channel
57     band
56:54  kind: 0 carrier frequency, 1 code frequency, 2 carrier aid,
       3 code aid; 4 to 7 are not sent
53:48  sequence number of the update, per channel and loop, modulo 64
47:0   NCO word, two's complement
====== =====================================================

A slice sees dump_data[54:0] (``{local channel, band, tap, I, Q}``) and sends
nco_data[61:0] (``{local channel, band, kind, sequence, word}``). The top
removes and inserts ``channel[1:0]``.

Words sent per channel

========================= ==== ==== ===========================================
event                     band kind word
========================= ==== ==== ===========================================
L1 prompt                 1    2    L5 carrier aid, then
                          1    3    L5 code aid, then
                          0    0    L1 carrier NCO word
early and late paired     0    1    L1 code NCO word
L5 epoch with a prompt    1    0    L5 carrier correction
========================= ==== ==== ===========================================

Bits 47:0 of every word are a frequency offset from the NCO's nominal rate
in units of 2^-32 Hz, so bits 47:32 hold whole hertz (-32,768 to 32,767 Hz).
Carrier words (kinds 0 and 2) are in hertz of carrier and code words (kinds 1
and 3) in chips per second, and a larger word makes the NCO run faster. The
aid words follow from this unit: the L5 carrier Doppler is the L1 carrier
Doppler times 115/154, and the L5 code Doppler in chips per second is the L5
carrier Doppler over 115.

======================= ======================================================
quantity                sign
======================= ======================================================
prompt phase            atan2(Q, I) of the L1 prompt record; a positive phase
                        raises the carrier word W
early minus late        a record magnitude of early above late raises the code
                        word V and the code integrator C
L5 FLL error            more power in bins 4 to 7 than in bins 0 to 3 raises
                        the L5 carrier correction G
======================= ======================================================

The loops therefore close when the correlator bank forms each record as the
sum of the input times the conjugate of its replica, so that a signal ahead
of the replica in carrier phase gives a positive prompt phase and one ahead
in code gives an early magnitude above the late one.

The sequence number counts the channel's carrier updates in carrier words
and aid words, its DLL updates in code words and its L5 FLL updates in L5
correction words, each from 0 after reset (the first update sends 1).

The correlator bank sets the L5 carrier NCO to the latest carrier aid plus
the latest L5 carrier correction, and the L5 code NCO to the latest code aid.

Records of the same channel and band are processed in arrival order. L1 taps
may arrive in any order; an L1 prompt reads the state as left by every earlier
prompt of that channel. L5 pilot taps of a channel must arrive in tap order
within a code period; the specification states how a duplicated, dropped or
early record is counted.

cfg bus
-------

The top's cfg masters issue ``cfg_req`` for one cycle with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata``, and issue no further request to that slice
until ``cfg_ack``, which is high for one cycle. ``cfg_rdata`` is valid with
``cfg_ack`` (zero for a write). No access is acknowledged while the slice
clears its state SRAM after a reset or while MBIST runs.

Slice address map (word addresses)

============= ====== ========================================================
address       access contents
============= ====== ========================================================
0x000-0x0FF   RW     state SRAM word ``{local channel[3:0], word[3:0]}``
0x100+2c      RW     channel control of local channel c
0x101+2c      R      channel status of local channel c
0x120         RW     gains
0x140+c       R      capture local channel c, returns capture status
0x150-0x156   R      capture buffer, state words 2 to 8 of the captured channel
0x160         R      high-half holding register
other         R      reads 0, writes are ignored
============= ====== ========================================================

Over AHB, a write to the channel status, the capture addresses or the holding
register ends with ERROR and changes nothing. A write to an address marked
"other" completes and is ignored.

A read of state word 0, 2, 4 or 6 of a channel reads that word and the next
one as a consistent pair (as the measurement capture does), returns the low
word and stores the high word in the holding register. A read of word 1, 3,
5 or 7 returns the holding register, so a 48-bit value is read low half first.
Other state words are read directly.

A write of a state word that a loop also updates (words 0 and 1 by the
carrier loop, 4 and 5 by the DLL, 6 and 7 by the L5 FLL) is held while an
update of that channel has read the word and not yet written it back, and
is done after the write-back. The result is therefore always that of one of
the two orders: either the update uses the written value, or the written
value stands after the update. Software cannot choose between them.

Channel control (0x100+2c), reset value 0

====== ======================================================================
bits   field
====== ======================================================================
31     L1 enable
30     L5 enable; a write that sets it (from 0) restarts the channel's L5 state
29     reads 0, writes are ignored
28:24  secondary-code phase of the first L5 code period (0 to 19)
23:16  integration length N in code periods (20 to 160 specified; 0 reads as
       256); lengths outside 20 to 160 follow the same rules
15:0   bin offset unit h (bins at (2b - 7) h), units of 2 pi / 2^16 per
       code period
====== ======================================================================

Records accepted before a control write has completed may be handled under
the old or the new control. The L1 enable is read as a record leaves the
slice input register, and the L5 enable as a pilot record leaves the pilot
queue.

Channel status (0x101+2c)

====== ======================================================================
bits   field
====== ======================================================================
23:16  code period count n of the current epoch
12:8   secondary-code phase k
4      epoch bit
3      a DLL magnitude is pending
2      the pending DLL magnitude is a late one (0 while bit 3 is 0)
0      L5 started, set by the first record after a start and cleared by the
       start
====== ======================================================================

Gains (0x120), reset value 0: kp [4:0], ki [9:5], kf [14:10], kc [19:15],
k5 [24:20], kd [29:25], each a left shift of 0 to 31. kc and kd are the
DLL's integral and proportional gains.
Records accepted before a gains write has completed may be handled under the
old or the new gains, and a DLL update can take kc from the old gains and kd
from the new. Records accepted after the write use the new gains.

Capture status: bit 0 torn (the capture restarted 16 times), bits 7:4 the
number of restarts. The capture buffer is owned by the snapshot writer: AHB
accesses to 0x140 to 0x15F of a slice end with an ERROR response.

AHB-Lite registers
------------------

Only word transfers (``ahb_hsize`` = 2) are accepted; any other size, an
unmapped address, a write to a read-only location and an access that the
block refuses end with the two-cycle ERROR response. Fabric registers answer
with no wait state, snapshot reads with two, and core-domain accesses with
wait states until the core has done the access.

============== ====== ====== ================================================
address        domain access contents
============== ====== ====== ================================================
0x0000         fabric R      identification 0x4E54524B
0x0004         fabric R      status: [0] core ready, [1] MBIST active,
                             from the start of a run until the next core
                             reset, [5:4] buffer readable, [6] fabric ready
0x0008         fabric W      snapshot release: 1 in bit b releases buffer b
0x0100         core   RW     snapshot control: [0] request (write 1, reads
                             0), [1] periodic enable
0x0104         core   RW     snapshot period in core cycles, at least 4,096,
                             reset value 4,096
0x0108         core   RW     snapshot status: [0] overrun (write 1 clears),
                             [1] writer busy, [5:4] buffer handed over,
                             [31:16] sequence number of the last snapshot
0x010C         core   RW     gains of all four slices (read from slice 0)
0x4000-0x7FFF  core   RW     slice s = haddr[13:12], cfg address haddr[11:2]
0x8000-0x87FF  fabric R      snapshot buffer 0, word {channel, index}
0x8800-0x8FFF  fabric R      snapshot buffer 1
============== ====== ====== ================================================

Reads of the release register return 0, unused bits of the gains read 0, and
a snapshot period below 4,096 is stored as 4,096. A new period applies from
the end of the current one. Status bit 0 is set once
the core is out of reset and has exchanged its buffer state with the fabric.
It does not wait for the state SRAM clear, during which core-domain accesses
get wait states.

Snapshot
--------

A snapshot is taken on a write of the request bit or every ``period`` core
cycles while the periodic enable is set. The writer takes a buffer that
software has released, captures every channel's measurement words slice by
slice, writes them with the snapshot's sequence number, and hands the buffer
to the fabric. A buffer holds eight words per channel at word address
``{channel[5:0], index[2:0]}``:

===== =======================================================
index contents
===== =======================================================
0-6   state words 2 to 8 of the channel, as captured together
7     snapshot sequence number (32 bits, counts from 1 after reset)
===== =======================================================

One snapshot of an idle block takes the writer 3,220 core cycles, as seen at
the ports, and state SRAM traffic lengthens it. The minimum period and the
overrun bit depend on this time.

If no buffer is free when a snapshot is due, the writer skips it and sets the
overrun bit. A skipped snapshot takes no sequence number. After a core reset
the fabric gives up both buffers, and snapshot reads end with ERROR until the
core hands a buffer over again. Buffer ownership is two-way: the core hands a buffer over and the
fabric gives it back when software writes the release bit, each through a
synchronized handshake. A snapshot read of a buffer that is not readable ends
with ERROR. A buffer becomes readable only once the fabric has seen the
hand-over, so the two SRAM ports never meet on one buffer. In functional
mode port B runs on clk_fab alone, so a held buffer can be read while
clk_core is stopped. Core-domain accesses wait while clk_core is stopped.

Resets
------

Each clock domain has its own reset. Each is asserted asynchronously and
released through its own synchronizer.

While ``rst_core_n`` is low or its synchronizer has not yet released,
dump_ready and nco_valid are low and AHB accesses to core-domain addresses end
with ERROR until status bit 0 is set again. After release the slices clear their state SRAMs, which takes
256 cycles after the slice's own reset synchronizer has released; only then
does dump_ready rise. All channels are disabled, gains are 0, and both
snapshot buffers are free once the fabric shows that it reads neither.
A core-domain access ends with ERROR when the core reset asserts more than
four clk_fab cycles before the access ends. A reset within those four cycles
leaves the core's answer.

``ahb_hreadyout`` is low while ``rst_fab_n`` is low and rises at the third
rising edge of clk_fab after ``rst_fab_n`` rises, so no transfer is accepted
in between. This departs
from the usual AHB rule of HREADYOUT high in reset, because no port may accept
a transfer while the logic behind it is in reset. In a system with several
slaves the bus's hready must therefore follow this slave during its reset. The core keeps
tracking. A core-domain access that the core has already started is completed
and its response is dropped. After the release the fabric reads the core's
hand-over state again before any buffer is readable; snapshot reads before
then end with ERROR.

While ``tap_trst_n`` is low the TAP is in Test-Logic-Reset with IDCODE
selected. The TAP stays in Test-Logic-Reset for the first two rising edges of
tap_tck after tap_trst_n rises, so TMS is held at 1 for them. An MBIST run in
progress continues.

MBIST and TAP
-------------

MBIST runs only with test_mode high and scan_en low. It is started through
the TAP and tests all 14 SRAMs with a March C- algorithm at core speed, each
through its BIST port, on a solid and a checkerboard background. A run starts
when the MBIST_CTRL bit changes from 0 to 1, at most once per core reset. An
Update-DR of MBIST_CTRL while test_mode is low loads 0, so a start written in
functional mode is ignored and a later one in mbist mode still starts the run.
An Update-DR of MBIST_CTRL in shift mode stores the bit and starts no run.
From the start until the next core reset, no cfg access is acknowledged, and
AHB accesses to core-domain addresses and snapshot reads end with ERROR. A
transfer can still take place at the fourth rising edge of clk_core after the
tap_tck edge that leaves Update-DR; after it, dump_ready and nco_valid are low
until the next core reset. The core and fabric resets are then required,
because the SRAMs hold test patterns.

The start crosses to clk_core through a two-flop synchronizer and an edge
detector, so it is taken at the third rising edge of clk_core after the
tap_tck edge that leaves Update-DR. Done is set exactly 21,583 cycles after
that edge. The snapshot buffers set this length, with 21,504 cycles of
operations, one address a cycle, in three steps: March C- through port A
(10,240), a check of port A's data and March C- through port B (10,752), and
a check of port B's data through port A (512). The lead, tail and hand-over
of the steps take the other 79 cycles. The slice engines run at the same
time and finish earlier, because each slice SRAM has one port and is tested
in one step.

While test_mode is high the reset synchronizers are bypassed, so each reset
acts straight from its pin. test_mode changes only while the clocks are
stopped, and the resets that follow MBIST are applied after test_mode has
returned to 0.

A core reset in test mode is also applied and released with the clocks
stopped, since nothing synchronizes it. It clears the top's core domain and
all four slices at once, and its release reaches every one of them at the
same clk_core edge. Counting the first rising edge of clk_core after the
clocks start again as edge 1, the slices write their 256 clearing words at
edges 1 to 256 together, dump_ready is low at every edge up to 259, and a
record that waits at the release is accepted at edge 260. In functional mode
the top's and the slice's synchronizers add two edges each.

TAP instructions (4-bit IR)

====== ============= ======= ================================================
IR     name          DR bits contents
====== ============= ======= ================================================
0x1    IDCODE        32      0x17A1D001
0x8    MBIST_CTRL    1       1 starts MBIST on Update-DR
0x9    MBIST_STATUS  16      [0] done, [1] running, [15:2] fail of each SRAM
0xF    BYPASS        1       bypass
====== ============= ======= ================================================

Other IR values select BYPASS. The MBIST_STATUS fail bits read 0 until done
is seen in the TAP clock domain, two TAP clock edges after it is set. The fail bits are, from bit 2 up: slice 0 bank
even, bank odd, state; slices 1, 2 and 3 likewise; snapshot buffer 0;
snapshot buffer 1.

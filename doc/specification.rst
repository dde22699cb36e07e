Neemucha-TRK specification
==========================

Neemucha-TRK is the cross-band aiding tracker of a dual-frequency GNSS
receiver. It takes correlator dumps for 64 channels, each with an L1 C/A and
an L5 pilot signal, closes the L1 carrier and code loops, runs a narrow FLL on
the L5 pilot after long coherent integration, and returns carrier and code NCO
words to the correlator bank. The L5 carrier and code NCOs are aided from the
L1 carrier Doppler. The block is built in IHP SG13G2 at 120 MHz as a top level
(``trk_top``) that places one hardened partition (``trk_slice``) four times.

Ports, records and registers as seen from outside are given in the interface
specification. This document gives the internal organisation and the
arithmetic that the reference model and the RTL share bit for bit. Clocks,
resets and test, the floorplan and the power grid have documents of their
own.

Conventions
-----------

All arithmetic is two's complement. The following operators are used below.

============== ==========================================================
operator       meaning
============== ==========================================================
``asr(x, k)``  arithmetic shift right by k (rounds toward minus infinity)
``wrap(x, n)`` x reduced to n bits and read as signed
``sat(x, n)``  x clamped to the signed n-bit range
``abs(x)``     magnitude, one bit wider than x
============== ==========================================================

One cycle is one period of ``clk_core`` (8.333 ns). A code period is the
1 ms interval in which the correlator bank sends one record per tap of a
channel and band.

Top level
---------

============== ======== ==========================================================
unit           clock    function
============== ======== ==========================================================
trk_dump_dist  core     input register, one queue per slice, back-pressure
trk_nco_merge  core     round-robin merge of the four slice streams
trk_ahb_regs   fabric   AHB-Lite slave, register file, snapshot read port
trk_cfg_bridge both     register accesses from fabric to the core and cfg buses
trk_snapshot   both     snapshot writer, two 2P buffers, buffer ownership
trk_mbist_ctrl core     starts the slice engines and its own, collects results
trk_tap        TAP      IEEE 1149.1 TAP with MBIST data registers
============== ======== ==========================================================

Dump distribution
~~~~~~~~~~~~~~~~~

The input register accepts one record per cycle. The slice is
``channel[1:0]``, so a channel-ordered stream spreads over all four slices.
Each slice has a four-entry queue that falls through when it is empty. The
input register forwards its record to the queue of the addressed slice and
holds it while that queue is full, so ``dump_ready`` falls only when the
addressed slice's queue is full. The top strips ``channel[1:0]`` and the slice
sees ``dump_data[54:0]``.

NCO merge
~~~~~~~~~

Each slice stream ends in a one-entry merge register. A round-robin arbiter
picks among the merge registers that hold a word, so a slice that does not
assert valid never holds up another. The chosen word goes to the output
register, with the slice number inserted as ``channel[1:0]``. Words of one
slice leave in the order that the slice sent them.

Snapshot ownership
~~~~~~~~~~~~~~~~~~

Each snapshot buffer has two handshake bits, ``handed[b]`` from the core and
``released[b]`` from the fabric, and the two sides exchange ``core_alive`` and
``waiting_core``. Every one of these crosses through a two-flop synchronizer.

========== ================= ============================ ====================== =================
side       state             outputs                      leaves when            next
========== ================= ============================ ====================== =================
core       wait for fabric   handed 0, core_alive 0       waiting_core seen 1    both buffers free
core       free              handed 0                     snapshot due, chosen   filling
core       filling           port A writes                last word written      handed
core       handed            handed 1                     released seen 1        returning
core       returning         handed 0                     released seen 0        free
fabric     waiting           waiting_core 1, none         core_alive seen 1      idle
                             readable                     for two cycles
fabric     idle              released 0                   handed seen 1          readable
fabric     readable          port B reads allowed         release write          releasing
fabric     releasing         released 1                   handed seen 0          idle
========== ================= ============================ ====================== =================

The core starts in "wait for fabric" after its reset, and the fabric in
"waiting" after its own. When the fabric sees ``core_alive`` fall, both of its
buffers return to idle and it waits again. A buffer is therefore readable
only while the core holds it in "handed", and the core writes only a buffer
that the fabric has shown idle, so the two ports of one SRAM never meet. A
release written just before a fabric reset can be lost, and the buffer then
becomes readable again. Snapshot reads are refused while test_mode is high,
because port B then runs on clk_core. A snapshot that falls due while the
writer is busy or no buffer is free is skipped and sets the overrun bit. The
capture status of each channel is not kept in the buffer.

Slice
-----

================ ============================================================
unit             function
================ ============================================================
trk_slice_in     input register and split into L1 path, L1 tap queue and
                 pilot queue
trk_wipe         L5 code-period tracking and secondary-code wipe-off
trk_binrot       complex rotation of a wiped dump by a bin phase
                 (NumBinRot instances)
trk_cohacc       read-modify-write of the two coherent-sum banks, epoch control
trk_disc         four-quadrant arctangent, magnitudes, shared divider,
                 early-minus-late and L5 bin discriminators
trk_loop         Costas PLL with FLL assist, DLL and L5 FLL filters, state
                 SRAM arbiter
trk_aid          aiding scaler
trk_slice_out    NCO word queues and output register
trk_slice_cfg    cfg bus target, channel registers, measurement capture
trk_slice_bist   MBIST engine for the three slice SRAMs
================ ============================================================

Every slice output is driven by a flip-flop and every slice input is captured
by flip-flops, so no combinational path crosses the slice boundary.

Input split
~~~~~~~~~~~

The slice input register holds one record. From it, an L1 prompt goes straight
to the arctangent when the carrier update may start (see the state SRAM
schedule), other L1 records go to a four-entry L1 tap queue, and pilot records
go to an eight-entry pilot queue. The register holds its record while the
destination cannot take it. L1 records wait behind pilot records only while
the pilot queue is full, as it is under the workload order. The aid latency
budget holds without that contention. Records of a
channel and band that is not enabled are accepted and dropped.

L5 code periods
~~~~~~~~~~~~~~~

The correlator bank sends a channel's pilot taps in tap order (early, prompt,
late, noise) within a code period. Records of different channels may
interleave freely. For each channel, ``trk_wipe`` keeps the last pilot tap
seen, the code period count ``n`` in the current epoch, the epoch bit, the
secondary-code phase ``k`` (0 to 19) and the bin phase base ``theta``.
A pilot record of tap ``t`` for channel ``c`` is handled as follows.

1. If ``t`` equals the channel's last tap, the record is a duplicate. It is
   dropped and nothing changes.
2. Otherwise, if ``t`` is lower than the last tap, a new code period
   begins: ``n = n + 1``, ``k = (k + 1) mod 20``,
   ``theta = wrap(theta + h, 16)``. If ``n`` then equals the channel's
   integration length ``N``, the epoch ends: ``n = 0``, ``theta = 0``, the
   epoch bit flips, the first-write flags of the channel are cleared, and an
   L5 FLL update of the finished epoch is requested.
3. The record is wiped with chip ``k``, rotated and accumulated into the
   current epoch. The last tap becomes ``t``.

When a channel's L5 path is enabled, its state starts at ``n = 0``,
``theta = 0``, epoch 0, first-write flags clear, ``k`` from the channel
register and the last tap set to none. Rule 1 and rule 2 do not apply to the
first record after the start, which therefore opens code period 0.

The count ``n`` is eight bits and wraps, and the epoch ends when the
incremented count equals ``N`` modulo 256 (``N`` = 0 stands for 256). A
secondary-code phase above 19 in the channel register starts at that value
modulo 20. A record of a disabled channel changes nothing, and enabling the
channel again restarts it. When the start of a channel and one of its records
meet in one cycle, the record sees the restarted state. The status bit "L5
started" is set by the first record after a start and cleared by the start.

Disabling the L5 path freezes its state. An L5 FLL update requested before a
disable is still made. A restart sets only the code-period
state above; the loop states F, C and G and the sequence counts are kept
until a core reset. A control write while the L5 path stays enabled takes the
new ``N`` and ``h`` at once, and the new secondary-code phase at the next
start. Aid words are sent for every L1 prompt of a channel whose L1 path is
enabled, whatever its L5 enable.

Consequences that the testbench checks: a dropped tap changes nothing else, a
duplicated record is ignored, and two code periods that each deliver only the
same single tap are taken as one period.

The secondary code is the 20-chip Neuman-Hofman code
``0 0 0 0 0 1 0 0 1 1 0 1 0 1 0 0 1 1 1 0`` (chip 0 first). A chip of 1
negates the record: ``I5 = -I``, ``Q5 = -Q`` on 25 bits, else
``I5 = I``, ``Q5 = Q``.

Bin rotation
~~~~~~~~~~~~

The eight bins ``b = 0..7`` are offsets of ``(2b - 7) h`` phase units per
code period from the aided L5 frequency, so adjacent bins are ``2h`` apart,
with ``h`` the channel's bin step in units of 2 pi / 2^16. The bin phase of a record is
``phi_b = wrap((2b - 7) * theta, 16)``. The rotator uses
``p = phi_b[15:6]`` (ten bits, truncated) and the sine table

``T[j] = floor(2047 * sin(2 pi j / 1024) + 0.5)`` for ``j = 0..256``.

With quadrant ``q = p[9:8]`` and ``r = p[7:0]``, ``S(p)`` is ``T[r]``,
``T[256 - r]``, ``-T[r]`` or ``-T[256 - r]`` for ``q`` = 0, 1, 2, 3, and
``C(p) = S((p + 256) mod 1024)``. The rotated dump is

::

   Ir = asr(I5 * C + Q5 * S + 1024, 11)
   Qr = asr(Q5 * C - I5 * S + 1024, 11)

With NumBinRot = 2, rotator 0 handles the even bins and rotator 1 the odd
bins, one bin each per cycle. With NumBinRot = 1, one rotator handles bins 0
to 7 in order.

Coherent accumulation
~~~~~~~~~~~~~~~~~~~~~

Bank even holds bins 0, 2, 4, 6 and bank odd bins 1, 3, 5, 7. The word address
is ``{epoch, local channel[3:0], b[2:1], tap[1:0]}`` and the word is
``{I[31:0], Q[31:0]}``. For each record and bin,

::

   first:     I = sat(Ir, 32)            Q = sat(Qr, 32)
   otherwise: I = sat(I + Ir, 32)        Q = sat(Q + Qr, 32)

where "first" holds for the first record of that channel and tap in the
epoch (the channel's first-write flag of the tap is clear). The first write
does not read the bank.

A pilot record occupies each bank for ``16 / NumBinRot`` cycles: first all of
its reads, then all of its writes (with NumBinRot = 2, four reads then four
writes on each bank). The next record's reads start only after the last write,
so a record of the same channel and tap never reads a word whose update is in
flight, and the pipeline needs neither forwarding nor a hazard stall. This
gives ``FIGURE pilot_dump_cycles`` = 16 / NumBinRot at saturation.

When an epoch ends, ``trk_cohacc`` reads the finished epoch's eight prompt
bins (tap 1) of the channel between two records and passes them to the L5 bin
discriminator. If the finished epoch received no prompt record, the read is
skipped and no L5 FLL update is made.

The largest rotated value is 11,857,920, so 160 dumps sum to at most
1,897,267,200 and fit in 32 bits. The sum still saturates, because the length
field allows up to 256 code periods and the sum can overflow from 182 on.

Arctangent
~~~~~~~~~~

Every L1 prompt starts one CORDIC arctangent in five stages of two
iterations each. With 26-bit ``x`` and ``y`` and a 16-bit angle ``z`` in units
of 2 pi / 2^16:

::

   if I < 0: x = -I, y = -Q, z = 32768
   else:     x =  I, y =  Q, z = 0
   for i in 0..9:
       if y >= 0: x, y, z = x + asr(y, i), y - asr(x, i), z + A[i]
       else:      x, y, z = x - asr(y, i), y + asr(x, i), z - A[i]
   phase = wrap(z, 16)

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20``. Because the
shifts truncate, the error against atan2 depends on the prompt's magnitude
``sqrt(I^2 + Q^2)``. It is at most about 22 units (0.12 degree) from a
magnitude of 2^16 up, 25 units at 2^12, 93 at 2^8 and 1,243 at 16. Each iteration is a
26-bit add whose sign steers the next, so two iterations are what one stage
holds at 120 MHz at the slow corner.

The Costas error folds the phase to plus or minus 90 degrees, and the FLL
error is the wrapped difference from the channel's previous prompt phase,
folded the same way so that a data bit transition does not count:

::

   fold(a)  = ((a + 16384) mod 32768) - 16384
   e_pll    = fold(phase)
   e_fll    = fold(wrap(phase - prev_phase, 16))

Magnitudes and divider
~~~~~~~~~~~~~~~~~~~~~~

A tap's magnitude is ``m = abs(I) + abs(Q)`` (25 bits, unsigned). The shared
divider computes

::

   div14(n, d) = 0                                   if d == 0
               = sign(n) * floor(abs(n) * 16384 / d) otherwise

for ``abs(n) <= d`` and ``d < 2^40``, so the result lies in -16384 to 16384.
It is a restoring divider of 15 steps, one per cycle, shared by the DLL and
the L5 bin discriminator. The DLL has priority.

Loop filters
~~~~~~~~~~~~

Gains are left shifts from the gain register: ``kp``, ``ki``, ``kf`` for the
carrier loop, ``kc`` and ``kd`` for the DLL and ``k5`` for the L5 FLL, each 0
to 31.
``<<`` is a left shift on 48 bits.

Carrier loop, on every L1 prompt of an enabled channel:

::

   F  = wrap(F + (e_pll << ki) + (e_fll << kf), 48)
   W  = wrap(F + (e_pll << kp), 48)
   prev_phase = phase
   P  = P + asr((m_prompt >> 9) - P, 4)                 (16 bits)
   seq_carrier = (seq_carrier + 1) mod 64

``W`` is the L1 carrier NCO word (band 0, kind carrier frequency) and the L1
carrier Doppler ``D`` that the aid uses.

DLL, when the early and late taps of a channel pair up: the early and late
records are paired by arrival. A channel keeps one pending magnitude and
which tap it came from. An early (late) record with a pending late (early)
magnitude completes the pair and clears it; otherwise its magnitude becomes
the pending one, replacing any earlier one. On each pair:

::

   e_dll = div14(m_early - m_late, m_early + m_late)
   C     = wrap(C + (e_dll << kc), 48)
   V     = wrap(C + (e_dll << kd), 48)
   seq_dll = (seq_dll + 1) mod 64

``C`` is the code frequency integrator and ``V`` the L1 code NCO word (band
0, kind code frequency), the integral and proportional paths of a second-order
code loop. The correlator bank integrates ``V`` into code phase, so the
proportional path is what lets the loop settle: with ``C`` alone as the word
the loop would be two integrators without a zero and would oscillate at
every ``kc``. For a signal ``tau`` chips ahead of the replica with
``abs(tau) < 1/2``, ``e_dll`` is ``32768 * tau``, so at a code period of
``T`` seconds the proportional path corrects ``2^(kd - 17) * T`` of the code
phase error per update and the integral path adds ``2^(kc - 17)`` times the
error to the code rate in chips per second (``2^(kc - 17) * T`` chip per
period). The loop is damped when ``2^kc`` is near
``2^(2 * kd - 19) * T`` or below it; at ``T`` = 1 ms, ``kd`` = 24 and ``kc``
= 19 give 0.128 and 0.004 per update. An L1 disable keeps the pending
magnitude.

Noise tap, on every L1 noise record: ``N = N + asr((m_noise >> 9) - N, 4)``
(16 bits).

L5 FLL, when an epoch's prompt bins are read with magnitudes ``m0..m7`` (each
``abs(I) + abs(Q)`` of the 32-bit sums, 33 bits):

::

   lo    = m0 + m1 + m2 + m3
   hi    = m4 + m5 + m6 + m7
   e_l5  = div14(hi - lo, hi + lo)
   G     = wrap(G + (e_l5 << k5), 48)
   seq_l5 = (seq_l5 + 1) mod 64

``G`` is the L5 carrier frequency correction (band 1, kind carrier
frequency). The correlator bank sets the L5 carrier NCO to the latest
carrier aid plus the latest correction ``G``. The band 1 carrier frequency word
therefore carries the correction alone, never the total.

Aiding scaler
~~~~~~~~~~~~~

From the carrier update's ``W`` (``D``):

::

   carrier aid = asr(D * 840769410953908 + 2^49, 50)
   code aid    = asr(D * 467906454791740 + 2^55, 56)

The constants are ``round(115/154 * 2^50)`` and ``round(2^56/154)``. Both
results lie within 0.57 LSB of the exact values ``D * 115/154`` and
``D / 154`` over the whole 48-bit range of ``D``. Each aid word carries the
sequence number of the carrier update that it comes from.

Order of output words
~~~~~~~~~~~~~~~~~~~~~

A carrier update emits three words in this order: L5 carrier aid (band 1,
kind carrier aid), L5 code aid (band 1, kind code aid), L1 carrier word
(band 0, kind carrier frequency). They leave the slice on consecutive cycles
when the output is ready. DLL and L5 FLL words wait in a second queue and
leave only between carrier bundles. Each word carries the sequence number of
the update that made it, counted per channel and per loop (carrier, DLL, L5
FLL) from 0 after reset. The two aid words carry the carrier update's number.
Separate counts keep every word independent of the timing between the loops.

State SRAM
~~~~~~~~~~

The 256x32 state SRAM has 16 words per channel at address
``{local channel[3:0], word[3:0]}``.

===== ======================================================== ============
word  contents                                                 writer
===== ======================================================== ============
0     F[31:0], carrier frequency integrator                    carrier
1     prev_phase[15:0] in bits 31:16, F[47:32] in bits 15:0    carrier
2     W[31:0], L1 carrier NCO word                             carrier
3     seq_carrier in bits 21:16, W[47:32] in bits 15:0         carrier
4     C[31:0], code frequency integrator                       DLL
5     seq_dll in bits 21:16, C[47:32] in bits 15:0             DLL
6     G[31:0], L5 carrier correction                           L5 FLL
7     seq_l5 in bits 21:16, G[47:32] in bits 15:0              L5 FLL
8     N[15:0] in bits 31:16, P[15:0] in bits 15:0              status
9-15  free for software                                        cfg
===== ======================================================== ============

Words 2 to 8 are the channel's seven measurement words. The loops and the
status client write unused bits as 0. A software write stores all 32 bits.
The three sequence counts of each channel are kept in flip-flops and copied
into words 3, 5 and 7 by the writes that update those words.

The port does one access per cycle. The carrier update has a fixed pattern:
reads of words 0 and 1 at offsets 0 and 1 from its start, and writes of
words 0, 1, 2 and 3 at offsets 8 to 11. A reservation register of 12 bits
shifts each cycle. A prompt starts when its pattern is free in the
reservation register, when no carrier update of the same channel is in flight,
and when the output queue has room for its bundle. Every other client (DLL,
L5 FLL, cfg and measurement capture) makes single accesses in cycles that the
reservation register leaves free, so it can never delay a carrier start.
Among those clients the order is DLL, L5 FLL, status, cfg. Each of the DLL
and L5 FLL clients handles one update at a time (read, compute, write). A cfg
write of a word that a carrier, DLL or L5 FLL update of the channel has read
and not yet written back waits until that write-back, so that the update
never overwrites it. P and
N are kept in flip-flops; the status client writes word 8 from them whenever
either has changed since the channel's last status write, so the word settles
to the latest P and N once traffic stops, unless software has written it
since. A software write of word 8 stands until P or N next takes a new
value.

After every core reset the slice writes zero to all 256 words before it
raises ``dump_ready`` or acknowledges a cfg access. MBIST leaves test
patterns in the SRAMs, and a reset can fall between the two writes of a
48-bit value. The coherent-sum banks need no clearing, because the
first-write flags are cleared by the reset.

Measurement capture
~~~~~~~~~~~~~~~~~~~

A channel's seven measurement words are captured as one consistent set for
the snapshot. The capture reads words 2 to 8 with single accesses and
restarts if any of the channel's words 2 to 8 is written before the last read.
The carrier update keeps its priority, so a capture never adds to the aid
latency, and the set never mixes the halves of two updates. A capture that
restarts more than 15 times reports the set as it stands with the status bit
``torn`` set. This cannot happen at the input rates of the requirements.

Aid latency budget
------------------

From an L1 prompt at the top's ``dump_data`` to the channel's L5 carrier aid
at ``nco_data``, counted between the two handshakes, without contention:

================================================ ======
stage                                            cycles
================================================ ======
top input register, per-slice queue              2
slice input register and split                   1
arctangent, two iterations a stage               5
carrier loop filter with FLL assist              3
aiding scaler                                    2
slice output register                            1
top merge register, top output register          2
total                                            16
================================================ ======

The code aid leaves one cycle after the carrier aid (17), and the L1 carrier
word one cycle later. The testbench reports the worst of the two aid words as
``FIGURE aid_latency_cycles``, against the limit of 19. The state words are
read during the arctangent, so they add no cycle.

Test case files
---------------

The reference model writes each test case as a folder ``tests/cases/NAME``
that the testbench reads with ``$readmemh``. Every file holds one hex value a
line, with no comments or blank lines.

=========== ================ ===================================================
file        digits a line    contents
=========== ================ ===================================================
counts.hex  any              four lines: setup entries, dump entries, expected
                             words, measurement words (448, or 0 if unchecked)
setup.hex   12               ``{ahb address[15:0], data[31:0]}``, AHB word
                             writes done in order after reset, each completed
                             before the next, before any dump
dumps.hex   16               ``{gap[6:0], record[56:0]}``: dump_valid stays low
                             for ``gap`` cycles, then the record is presented
                             until it is accepted
expect.hex  16               the expected NCO words in the model's order
meas.hex    8                448 words, channel 0 to 63, state words 2 to 8 of
                             each, as they stand once every dump is processed
=========== ================ ===================================================

The testbench compares the words it receives for each key
``{channel, band, kind}`` in order with the model's words of that key, and the
totals must match. A snapshot taken once the traffic has drained must equal
meas.hex at buffer indices 0 to 6.

The cases are:

============ ================================================================
case         contents
============ ================================================================
workload     all 64 channels on both bands, integration length 20, records in
             the workload order, no gaps, at least one epoch end per channel
latency      traffic on a few channels, one at a time, each code period with
             the channel's four L5 records ahead of its four L1 records and
             about 100 idle cycles between periods
invariant    carrier words crossing bit 32 both ways and near the 48-bit
             extremes, large gains
backpressure a few channels and code periods with random gaps
taps         L1 taps shuffled, duplicated and dropped; L5 records duplicated
             and dropped in tap order; channels interleaved
epochs       integration lengths from 20 to 160, several epoch flips
presets      every state word written before traffic, idle channels,
             partial tap sets, gains per slice
short        four channels, one in each slice, for 21 code periods, with
             records of a channel without L5 and of a disabled channel, for
             the checks around resets, snapshots and MBIST
restart      L5 stopped and restarted, length and step changed while enabled,
             written between records, checked by the model's own tests only
============ ================================================================

The workload order is: for each code period, for each tap (early, prompt,
late, noise), for each channel 0 to 63, the channel's L1 record and then its
L5 record. Consecutive pairs of records therefore go to the four slices in
turn, and
each slice receives one pilot record every eight cycles, which keeps every
slice's bin engine saturated. Generated signals carry a drifting carrier
phase, L1 data bits, the L5 secondary code and noise from a seeded generator,
so every loop sees nonzero errors. Each case stays under about 25,000 records.

Size and NumBinRot
------------------

Cells were counted at the first synthesis of each level, flat, with the
flow's area mapping, and exclude buffers and ties.

=================== ========== ================ ==================
level               NumBinRot  logic cells      flip-flops
=================== ========== ================ ==================
trk_slice           2          71,830           8,455
trk_slice           1          57,832           7,760
trk_top (own)                  10,761           2,380
=================== ========== ================ ==================

Four slices and the top's own logic come to 298,081 cells with two rotators
and 242,089 with one. Both are far above the planned 79,000, and one rotator
comes nearest, so NumBinRot is 1. A pilot dump then takes 16 cycles, which
still keeps up with the correlator bank: a slice receives 64 pilot records a
code period, or 1,024 cycles of bin work in 120,000.

The top's own logic is at its estimate of 11,000. The slice is about 3.4
times its estimate of 17,000. Each rotator holds four 25 x 12 products and a
sine table, the arctangent ten 26-bit add-subtract stages, the loop filters
three 48-bit shifted sums, and the aiding scaler two 48-bit constant
multiplies. None of this can be cut without cutting function, so the slice
stays above its estimate.

Power
-----

Power is measured at the workload of the testbench, in functional mode at
the typical corner (1.20 V, 25 C), with the final layout's parasitics.

=========== =================== ======================================
release     trk_top at the      status
            workload
=========== =================== ======================================
1.1         250.6 mW            measured (run 33)
1.2         at most 225 mW      target
=========== =================== ======================================

The target of release 1.2 is a recovery of at least 10% of release 1.1's
figure, with the function, interfaces, outlines and every other target
unchanged. The grid's IR drop and current-density limits are set at 1.25
times the workload's power. The breakdown by module and the measured
figures are in Power grid, section Power at the workload.

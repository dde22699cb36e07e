Clocks, resets and test
=======================

The block has three clocks, each with its own reset, and three modes selected
by ``test_mode`` and ``scan_en``. The core clock runs the slices, dump
distribution, NCO merge, the snapshot writer and MBIST. The fabric clock runs
the AHB-Lite slave and the snapshot read port. The TAP clock runs only the
TAP. The three clocks are asynchronous to each other, and every crossing
between them is a synchronized handshake.

Clocks
------

======== ========= ======= ==========================================
clock    period    source  logic
======== ========= ======= ==========================================
clk_core 8.333 ns  pin     slices, trk_dump_dist, trk_nco_merge,
                           trk_snapshot writer, trk_mbist_ctrl
clk_fab  16.667 ns pin     trk_ahb_regs, fabric side of trk_cfg_bridge
                           and trk_snapshot
tap_tck  40 ns     pin     trk_tap
======== ========= ======= ==========================================

The core period is set at the slow corner (1.08 V, 125 C). Setup uncertainty
is 3% of each period and hold uncertainty is 50 ps. Timing uses 5% early and
late derates at every corner.

======== ============== ============= =========
clock    setup          hold          derate
======== ============== ============= =========
clk_core 0.25 ns        0.05 ns       0.95/1.05
clk_fab  0.50 ns        0.05 ns       0.95/1.05
tap_tck  1.20 ns        0.05 ns       0.95/1.05
======== ============== ============= =========

Modes
-----

Each mode is a constraint set with case analysis on the two test pins.

====== ========= ======= =========================================== ===========================
mode   test_mode scan_en periods                                     what it times
====== ========= ======= =========================================== ===========================
func   0         0       clk_core 8.333, clk_fab 16.667, tap_tck 40  normal operation
shift  1         1       every clock 40 ns from the tester           scan shift
mbist  1         0       clk_core 8.333, clk_fab 16.667, tap_tck 40  MBIST and at-speed capture
====== ========= ======= =========================================== ===========================

The TAP is clocked in every mode, and its port budgets (10 ns of
``tap_tck``) apply in every mode, because MBIST is started and read through it.
In shift mode ``clk_core`` and ``clk_fab`` are separate tester clocks at
25 MHz, and no scan chain crosses between them.

Port budgets are taken from the mean clock arrival.

============================= ================ ============= ==========
ports                         clock            in and out    modes
============================= ================ ============= ==========
dump\_, nco\_                 clk_core         3.3 ns        func, mbist
ahb\_                         clk_fab          9.0 ns        func, mbist
scan_in, scan_out             shift clocks     10 ns         shift
tap_tms, tap_tdi, tap_tdo     tap_tck          10 ns         all
============================= ================ ============= ==========

Resets
------

Each domain has one active-low reset pin. The reset is asserted
asynchronously and released through a two-flop synchronizer
(``trk_reset_sync``) clocked by the domain's own clock, so the release is
an ordinary timed path with recovery and removal checks.

========== ======== ================================================
pin        clock    synchronized copy drives
========== ======== ================================================
rst_core_n clk_core core logic of the top, and rst_core_n of each slice
rst_fab_n  clk_fab  fabric logic, including ahb_hreadyout
tap_trst_n tap_tck  trk_tap
========== ======== ================================================

Each slice passes its ``rst_core_n`` through its own ``trk_reset_sync``
again. The top's copy reaches four slices over long wires, and the second
synchronizer keeps every recovery path inside the slice short.

With ``test_mode`` high the synchronizer is bypassed and the reset pin drives
the domain directly, so the tester controls reset during scan and MBIST. The
resets that follow MBIST are applied after ``test_mode`` has returned to 0,
so they are released through the synchronizers as in normal operation.
``test_mode`` changes only while the clocks are stopped, because it also
switches the snapshot SRAMs' port B clock.

In shift and mbist the core reset therefore runs from the pin through the
top's bypass and each slice's own to every register of the block, and it is
bounded by one core period (8.333 ns) at the slow corner. The slice's timing
views are written with ``test_mode`` free, so they carry that path as a setup
arc from ``rst_core_n`` to ``clk_core`` (4.19 ns rising at the slow corner in
run 17's views), and the top's own sign-off run times the whole path in every
mode. In func the same arc applies to the top's synchronized copy, which
reaches the slices well inside it. The top's part must then stay under about
4 ns. The resizer's fanout tree of single-strength buffers took 6.8 ns to the
top's registers alone in run 13 (the flat path read 11.2 ns), so the top
rebuilds the distribution before the clock tree. Its buffers are taken out,
and the loads are split at the median of their positions into groups of at
most eight, each driven by an ``sg13g2_buf_8`` at the group's centre, level
by level, under one ``sg13g2_buf_16`` beside the synchronizer's multiplexer
(run 17: 2,419 loads, 584 buffers in three levels).

The slice's own part took about 6 ns behind its bypass in runs 18 to 21,
through the resizer's tree of 1,303 buffers, and flat timing missed the
bound by 0.501 ns at ``u_slice_3``. Since run 22 the slice rebuilds its net
the same way before its clock tree (flow/trk_slice/pre_cts.tcl, with the
top's procedure in flow/lib/reset_tree.tcl): the net is the output of the
first multiplexer behind the synchronizer's second stage, since it has no
name of its own after synthesis, and the leaves are ``sg13g2_buf_4`` under
``sg13g2_buf_8`` levels (7,947 loads, 1,170 buffers in four levels). At the
slow corner, on the placement estimate after the tree, the slice's pin
reaches its last register in 2.76 ns.

What a reset of one domain alone does at the ports is given in the interface
specification, section Resets.

Clock-domain crossings
----------------------

Every crossing carries held data with a two-flop synchronizer (``trk_sync``)
on the control signal, the scheme that signoff calls "qualified". The data
is stable for at least two destination cycles before the synchronized
control signal samples it, and it stays stable until the destination has
taken it.

Held data has no reset. A reset of the holding domain drops the control
signal at once, but the synchronizer can still show it high to the other
domain for up to three of that domain's edges, and data cleared with it
would then be taken in part. Without a reset the data stays as written until
the next access, whichever domain is reset. This covers the request fields
of a register access, the read data and error of its answer, and the MBIST
fail bits.

======================== =========== ============ ==================================
crossing                 from        to           signals
======================== =========== ============ ==================================
register access          clk_fab     clk_core     request, address, write data
access done              clk_core    clk_fab      acknowledge, read data
buffer hand-over         clk_core    clk_fab      hand-over state of each buffer
buffer release           clk_fab     clk_core     release state of each buffer
MBIST start              tap_tck     clk_core     start level from MBIST_CTRL
MBIST status             clk_core    tap_tck      done, running, fail bits
resets                   pin         each domain  rst_core_n, rst_fab_n, tap_trst_n
======================== =========== ============ ==================================

Each crossing path, from the launching register (or the reset pin) to the
first synchronizer stage and to the held data's capture register, has a
``set_max_delay`` of 8.333 ns, one core period, and a false hold path. The
bound keeps the data and the control signal within one fast cycle of each
other, which is all that the handshake needs. Hold is not checked on these
paths because the data is held by the protocol and not by the clock.

The two ports of a snapshot SRAM are not a crossing. The buffer ownership
handshake keeps port A (core) and port B (fabric) off the same buffer, and
the macro has no timing arc between its ports.

Snapshot SRAM port B clock
--------------------------

In the 2P 512x32 Liberty, B_DOUT is timed only from B_CLK. A wrapped clock
mux (``trk_clock_mux``) therefore drives B_CLK and B_BIST_CLK together. It
selects ``clk_fab`` with ``test_mode`` low and ``clk_core`` with
``test_mode`` high. Case analysis on ``test_mode`` leaves one clock on port B
in each mode, so the core-speed BIST read of port B is timed in mbist mode.
Its clock to B_DOUT is about 6.6 ns at the slow corner (6.9 ns with the late
derate), against 8.08 ns.

Port B's functional enables, its address and its read data on the way to
ahb_hrdata are held at zero while ``test_mode`` is high, and the MBIST
engines of port B see its read data only then. No path therefore crosses
between clk_fab and clk_core at port B in any mode. The AHB slave reads port
B from fabric flops that hold the captured address phase, so no AHB input
reaches the macro in the same cycle.

Port A of every SRAM has A_CLK and A_BIST_CLK on one net, for the same
reason.

SRAM read path
--------------

The SRAM read is the longest path in the core domain. The 512x64 banks give
6.42 ns from clock to DOUT at the slow corner, and 6.74 ns with the late
derate, against 8.08 ns of period less setup uncertainty. Every SRAM output
goes straight into a register placed at the macro pins, with no logic
between.

The placer does not yet keep every capture register at the macro pins, and
placement repair then buffers the read data against the SRAM outputs'
0.06 pF load limit. In run 7 this put one buffer on every read-data net of
the state SRAM and on 51 of 64 of bank odd, still with positive slack.

The SRAM clock pins are tapped about 0.4 ns earlier in the clock tree than
their capture registers. Each SRAM's A_CLK and A_BIST_CLK are moved to a net
of their own before the tree is built, and after it that net is fed through
one buffer from the tree net that arrives nearest to 0.4 ns ahead of the
capture registers. In run 7 the lead is 0.35 to 0.41 ns at the slow corner
and about 0.15 ns at the fast corner. The top's snapshot SRAMs have their
port A clock tapped the same way since run 14 (0.43 ns at the slow corner).
In run 13 they were still on the tree, which put A_CLK 0.73 to 0.94 ns
behind their capture registers. Port B is clocked through the clock mux,
whose delay put B_CLK behind the MBIST engine's capture registers in mbist
(run 13: -0.775 ns on B_DOUT). The mux's ``clk_core`` input is held off the
tree in the same way and fed after it from the tree net that puts B_CLK
about 0.4 ns ahead of the ``clk_core`` capture registers of B_DOUT (run 17:
0.363 ns at the slow corner). Its ``clk_fab`` input stays on the fabric tree,
where the read path has a whole fabric period. This moves 0.4 ns of margin from the SRAM input
paths, which are short, to the read path. The earlier SRAM clock also covers
part of the SRAM input hold time, which reaches about 1.2 ns at the slow
corner, and placed hold buffers cover the rest. The cell budget allows about
1,000 hold cells per slice.

Clock gating
------------

Register groups that share a load enable are clocked through
``trk_clock_gate``, which wraps ``sg13g2_slgcp_1``. Its test enable (SCE) is
tied to ``scan_en``, so every gated register shifts in shift mode. No gate is
placed on the SRAM clock pins or on the synchronizers.

The tree builder puts the gates on a coarse tree of their own and balances
it against the free registers' tree only roughly. In run 12 the registers
behind the slice's noise average gates were clocked about 0.45 ns before the
free registers at the slow corner, which cost the path from
``u_disc.noise_channel`` into the averages that much. After the tree is
built, every gate whose registers arrive more than 60 ps before the free
registers' mean gets clock buffers ahead of its clock pin, about 0.1 ns
each, in up to three passes. The tree is also built without dummy loads,
which had put 16 loads on one gated net against the kit's fanout limit of 8.

The five gates of ``u_disc``'s divider stages are balanced to 0.2 ns after
the free registers instead. The path from ``u_in`` into the first stage is
the slice's longest, and it missed by 0.06 to 0.09 ns at the slow corner
once the tree was built of ``sg13g2_buf_4`` leaves under ``sg13g2_buf_8``
(runs 34 and 35), while the stages passed 0.13 ns and more to each other
and 0.91 ns out of the last. Since all five stages move together, only the
paths into the first stage and out of the last one see the skew.

The tree's leaves are ``sg13g2_buf_4``, each driving at most 8 clock pins
within 50 um, with ``sg13g2_buf_8`` above them and buffers at most 100 um
apart. The tree builder's own choice, ``sg13g2_buf_16`` at every level,
drew half of each slice's power (Power grid, section Power recovery of
release 1.2).

At the top, clock wires longer than 250 um are buffered after the tree,
since the fabric clock's registers lie up to a millimetre apart and a leaf
wire of 800 um broke the 150 ps clock slew limit at the typical corner in
run 12. The extra levels cleared the slew but spread the fabric clock's
registers by 1.08 ns at the slow corner in run 13, beyond the 0.5 ns port
skew bound.

The gates of the channel control registers and of the prompt and noise
averages are also open while the slice's reset is asserted. These registers
are read before their first write, and a two-state simulation that starts
with the reset already low gives a gated register no reset edge.

Port registers
--------------

Signoff holds each clock's registers on port paths within 0.5 ns of the
clock's mean arrival at every corner (3% of the period or 0.5 ns, with
macros). The mean is taken over all the clock's registers, the same mean
from which the port budgets count (section Modes above). Two steps keep the port
registers near it. The registers of each interface are placed at their
pins: the AHB slave's guide in the east band holds the AHB-Lite port
registers and the 32 cfg bridge registers that the AHB ports feed, and the
dump distribution and NCO merge guides hold the correlator bank's port
registers at the west end of the middle band. After the tree is built, and
after the port B tap and its repair, the port registers of clk_core (ports
dump\_ and nco\_) and of clk_fab (ports ahb\_) are brought to the clock's
mean arrival at the slow corner. First every wire buffer that the
buffering of long clock wires put on a port register's clock path becomes
an ``sg13g2_buf_16``. Then each port register that arrives more than
0.15 ns after the mean is moved from its leaf to a net higher up the tree,
one level at a time up to three levels, until a level whose net has fewer
than eight loads puts it within 0.15 ns of the mean. The register stays on
the level that puts it nearest the mean, and no move puts it more than
0.3 ns before the mean. The moves are made in three passes, each from new
arrivals, since a move loads the net above. A hold repair follows.

The NCO merge's leaves lie 800 to 900 um west of their tree buffer, and in
run 23 the buffering of long clock wires had put four wire buffers on that
wire, a ``sg13g2_buf_2`` and two ``sg13g2_buf_8`` among them, 0.83 ns from
the tree buffer to the leaves. Moving registers onto those nets loaded the
weak buffers and made the leaves below them later still, so that run 23's
tree stage, which moved 104 of clk_core's 194 port registers without the
upsizing, ended with registers 0.695 ns after the mean on its own
estimate. Made ``sg13g2_buf_16`` on that database, the 36 wire buffers on
port registers' clock paths moved the clock's mean from 4.350 to 3.978 ns,
and the registers then lay from -0.151 to +0.566 ns about it; two passes
of moves with a 0.2 ns margin brought them to -0.153 to +0.310 ns.

The last stage of the top's routing checks the same on its own extraction
(flow/trk_top/port_eco.tcl), with the port registers counted as signoff
counts them: every register on a path to or from a port that has a budget
on the clock, which takes in the scan ports, since the constraints give
them the dump ports' budget outside shift, and so the first and last
register of each top chain. Each one that arrives more than 0.4 ns after
the clock's mean at the slow corner moves from its leaf to the net above,
where that net has a free load and the move brings it nearer the mean,
and both nets are routed again. In run 24 signoff found chain 8's last
register, ``u_snapshot.u_to_core.q[2]``, 0.507 ns after clk_core's mean of
3.671 ns, with every interface register within 0.5 ns; the stage, run on
that database as run 25, read the same 0.507 ns and 3.671 ns on its
extraction, and moved that register alone, to about 0.35 ns after the
mean.

Moves up the tree can leave a port register on a long net. In run 26 the
tree stage had hung seven of the NCO merge's port registers on
``clknet_6_39_0_clk_core_regs``, whose ``sg13g2_buf_16`` stands some
850 um east of them, and signoff's clocks check read 156.08 ps at the
typical corner against 150 ps on six of their clock pins (191.4 ps at the
slow corner). The same route stage therefore also reads every register's
clock slew at the slow corner, the one that it loads, against 0.165 ns,
which is 1.1 times the 150 ps bound and, at the ratio of 1.23 between the
corners that run 26 showed, about 134 ps at typical. Each net whose
registers read over it gets an ``sg13g2_buf_16`` at the centroid of those
registers, fed from the net, with the registers moved to its output and
the net's other loads left; detailed placement legalises the new buffer
alone and both nets are routed again. On run 26's databases as run 27
the stage split two nets, the seven registers above (181.0 to 191.4 ps)
and three NCO output registers at 165.2 to 165.6 ps on a wire buffer's
net; the buffer adds its delay to those registers only, which the port
skew and the hold of signoff's run judge.

Hold is repaired in the first ECO round of each level's route stage, and
the later rounds (resizing, the slice's slow-driver buffers, the top's
port register moves, clock buffers and SRAM output buffers) change cells
and route nets again. Each level's route stage therefore ends with a hold
loop: the last round's database is extracted and its hold read at slow,
typ and fast (flow/lib/hold_check.tcl); while any corner reads under
0.02 ns, a hold-only ECO round repairs it with setup held at its 0.1 ns
margin, and the result is extracted and read again, three rounds at most,
or the stage fails. A database that passes the first reading is kept as
it is. In run 39 both levels passed the first reading, the slice at
+0.048 ns and the top at +0.053 ns at fast, and signoff's runs read the
same hold.

Up to run 22 the step compared each register with the mean of its clock's
port registers alone and moved it one level only. The flow's estimate at
that stage runs about 0.2 ns short of signoff's extraction on these
registers: in run 18 the flow put the NCO merge's latest output registers
0.31 ns after the port registers' mean, and signoff found 0.509 ns on
``u_nco_merge.skid_data[35]``; in run 22 signoff found 0.582 ns on
``u_nco_merge.skid_data[7]``, with 27 of clk_core's 196 port registers
over 0.5 ns.

Scan
----

The design has full scan. The TAP is not scanned, because it must keep
working while the chains shift.

================ ============== ==================================
chain pins       clock in shift contents
================ ============== ==================================
scan_in[2s+1:2s] clk_core       slice s, two chains, on the slice's
                                scan_in[1:0]
scan_in[8]       clk_core       top core domain
scan_in[9]       clk_fab        top fabric domain
================ ============== ==================================

The flow orders each clock's scan flops along a serpentine through 50 um
bands of rows and cuts the order into chains of equal length. A
synchronizer's first stage must drive only its second stage, so that its
output net stays short for the settling time. The two stages are therefore
kept next to each other in the order, the first stage's output reaching the
second stage's scan input as well as its data input, and no chain ends
between them. A shift simulation of every chain runs on the final netlist.

MBIST
-----

MBIST runs in mbist mode at the functional periods. ``trk_mbist_ctrl``
starts the four slice engines and its own engine for the two snapshot SRAMs
from the TAP's MBIST_CTRL register, through the TAP to core crossing. Every
BIST path is then a single-cycle path on ``clk_core``, port B of the
snapshot SRAMs included. The same mode times scan capture at speed.

An engine changes an SRAM's BIST enable only while both its functional and
its BIST memory enables are low, as the datasheet requires one cycle before
and after the change.

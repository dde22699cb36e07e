Runs 31 to 33: SRAM inputs within the antenna ratio, and release 1.1
=====================================================================

Release 1.0 held eight gates inside SRAMs over the kit's cumulative
antenna ratio of 200 once each input's own metal inside the SRAM is
counted (run 30). These runs rebuild both levels with the flow's antenna
repair counting that metal (Floorplan, section Antenna protection of the
SRAM inputs) and add an own antenna check, the stricter deck of the
signoff command's help, to ``make signoff``. Each ran with ``NUM_CORES=12``
and ``SIGNOFF="signoff run -j 6"`` from an empty build folder, in a clean
checkout of the commit named.

Release 1.0's slice, and the check failing on it
------------------------------------------------

Run 31 began with ``make NUM_CORES=12 slice-final`` at commit 700d9b4,
release 1.0's flow, from an empty build folder (02:18 to 03:05). The
slice's final database had the checksum of run 30 (MD5 e1274c92). The own
antenna check (scripts/antenna_check.py) on its GDS took 736 s and 3.1 GB
at 3 threads and failed::

   FAIL   gate in trk_slice at (200.55, 1198.697): cumulative ratio 252.1, first over at Ant.b_Metal3
   FAIL   gate in trk_slice at (200.55, 1200.51): cumulative ratio 252.1, first over at Ant.b_Metal3
   FAIL   gate in trk_slice at (1425.28, 1089.903): cumulative ratio 201.7, first over at Ant.b_Metal4
   FAIL   gate in trk_slice at (1425.28, 1088.09): cumulative ratio 201.7, first over at Ant.b_Metal4
   antenna_check: 4 gates over the cumulative ratio of 200, 0 other markers, 4 not allowed
   ANTENNA FAIL

These are the two gate polygons of the state SRAM's A_ADDR[7] (252.1) and
of u_bank_even's A_DIN[38] (201.7), run 30's figures. The SRAM input
report (scripts/sram_antenna_report.py) read 251.8 and 201.4 on the same
database.

Run 31: make signoff at c713ebf
-------------------------------

The first ``make signoff`` with the run-time SRAM LEFs ran from 02:22.
Its slice reached its views at about 03:20 and its top's GDS at 04:19.

- trk_slice, whole run: SIGNOFF PASS, 29 checks passed (DRC with the
  extra rules 3,216 s). Setup +0.013 ns and hold +0.051 ns (release 1.0:
  +0.018 and +0.056 ns), IR drop 0.084%, 54.98 mW, 60,762 placed cells,
  mutants 93.3% and 95% in control.
- The slice's own antenna check failed on a missing report: the Makefile
  named the report by a relative path, which KLayout opened from the GDS's
  folder. The script now passes absolute paths (commit 8a424a4, with a
  test from a relative folder). Rerun by hand with that script on the
  same GDS: ANTENNA PASS, no gate over 200, 749 s and 3.1 GB.
- trk_top, whole run: SIGNOFF FAIL, 29 checks passed, failed electrical
  alone: the load of u_snap_0's B_DOUT[12] was 64.67 fF at the slow
  corner against the SRAM's limit of 64 fF in each mode. DRC, LVS,
  antenna, timing, clocks and IR passed.
- The top's own antenna check, with the fixed script: ANTENNA PASS on the
  merged top GDS, no gate over 200, 2,843 s and 5.6 GB at 6 threads.
- Flat timing, clock report, current density and floorplan checks passed.
  The netlist simulations were stopped by hand after the top's GDS, so
  that the machine served run 32.

The SRAM input report on run 31's final databases: no SRAM input of the
slice (722) or of the top (624) over 190 with its own metal; worst 184.1
on the state SRAM's A_DIN[16] and 179.1 on u_snap_0's B_ADDR[4]. The
slice has 208 antenna diodes (release 1.0: 204).

Run 32: make signoff at 8a424a4
-------------------------------

The same command at the commit with the fixed antenna check ran from
03:35. Its slice's final database (MD5 2462f436) and its top's (MD5
f5df5399) are run 31's. The slice's whole run gave SIGNOFF PASS with 29
checks and its antenna check inside ``make signoff`` passed. Since its top
was run 31's, whose whole run fails electrical, run 32 was stopped during
its netlist simulations, at 05:44, once a fix for that load was tested.

The load fix
------------

The top's second ECO round resizes gates on setup paths on the first
round's extraction and then checks no driver again. It had grown the
repeater at the end of B_DOUT[12]'s 200 um wire, and the flow's own
extraction of that round read the load at 64.67 fF, as signoff did.
``report_check_types -violators``, which the ECO's load check reads, did
not list a pin that near its limit. The top's last route stage now reads
every SRAM output's load on its extraction and buffers each that is over
95% of the limit (commit b100e7c). On run 31's top that stage buffered
B_DOUT[12] alone (8 nets routed again in the stage), and signoff runs
with ``--only electrical`` and ``--only slack,clocks`` on the result
passed all 28, 63 and 33 items, with run 31's setup (+0.062 ns) and hold
(+0.064 ns).

Run 33: make signoff at b100e7c
-------------------------------

Started at 05:45 with nothing else of the project on the machine until
the top's GDS. The slice's final database has run 31's checksum (MD5
2462f436), and its whole run gave SIGNOFF PASS with 29 checks at 07:51,
with run 31's figures; its antenna check inside ``make signoff`` passed.
The top's GDS existed at 07:40 (final database MD5 13fe8e47). The SRAM
input report read run 31's figures on both levels: none over 190, worst
184.1 at the slice and 179.1 at the top. Both release runs and ``make
handoff`` (exit 0) were started beside the netlist simulations, in
output folders of their own.

============================== ============ ======================================
step                           ended        result
============================== ============ ======================================
slice to its views             06:50        MD5 2462f436, as runs 31 and 32
slice whole signoff run        07:51        SIGNOFF PASS, 29 checks
slice antenna check            (in make)    ANTENNA PASS, 949 s, 3.2 GB, 3 threads
top to its GDS                 07:40        MD5 13fe8e47
top antenna check              (in make)    ANTENNA PASS, 2,554 s, 5.2 GB, 6 threads
slice release run              08:01        SIGNOFF PASS, 30 checks
top release run, first         08:14        SIGNOFF FAIL, 30 passed, failed record
scan shift simulation          (in make)    pass, 2,683 s
reset simulation               (in make)    pass, 39 s
============================== ============ ======================================

The top's first release run failed the record check alone: it compares
each figure with runs/signoff.csv, which still held release 1.0's top
(11,758 excepted endpoints against 11,762 now), since the top's whole run
with ``--record`` comes after the simulations in ``make signoff``. Every
other check passed, among them electrical (28 items), DRC (1,458 s),
LVS, slack, clocks and IR. Its figures: setup +0.062 ns in func and
mbist and +2.477 ns in shift at slow, hold +0.064 ns at fast, port skew
0.376 ns on clk_core and 0.241 ns on clk_fab, clock slew 137.26 ps at
typical, IR drop 0.51% on VDD and 0.58% on VSS, 250.62 mW, 18,917 placed
cells, mutants 27 of 30 and 18 of 20 in control. A whole run of the top
with ``--record`` in an output folder of its own, then a second release
run, were started at 08:16.

============================== ============ ======================================
step                           ended        result
============================== ============ ======================================
MBIST simulation               (in make)    pass, 359 s, each stuck-bit run names
                                            its SRAMs
top whole run, --record        08:41        SIGNOFF PASS, 30 checks (own folder)
top whole run in make          08:54        SIGNOFF PASS, 30 checks
own checks after it            09:04        flat timing, clock report, current
                                            density and floorplan pass
``make signoff``               09:04        exit status 0
top release run, second        09:12        SIGNOFF PASS, 31 checks; DRC 1,408 s
============================== ============ ======================================

The two whole runs of the top read::

   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the figures of the first release run above, and the slice's::

   SIGNOFF PASS trk_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.013 ns, hold +0.051 ns, IR drop 0.084%, 54.98 mW, 60,762
placed cells. Flat timing of both levels linked passed in every mode at
both corners: setup +0.017 ns at slow, hold +0.050 ns at fast, the
rst_core_n bound met by +2.458 ns in shift and mbist, and +0.221 ns on the
worst path across a slice boundary (u_slice_3's cfg_ack into
u_cfg_bridge.resp_rdata[25]); release 1.0 had +0.023, +0.055, +2.335 and
+0.390 ns. The current-density check found nothing over its bound and
nothing unchecked at either level, and the floorplan check passed on both
routed databases. runs/signoff.csv holds run 33's figures of both levels,
as its whole runs recorded them.

Setup at the top is 0.111 ns lower than release 1.0's in mbist (+0.062
against +0.173 ns) and 0.320 ns lower in func. The worst path is the
top's own, from u_cfg_bridge's request synchronizer to
u_snapshot.channel_count through a buf_1 with a fanout of 8, whose wires
were routed anew; it meets. The port skew of clk_core rose from 0.286 to
0.376 ns at chain 8's last register (u_snapshot.u_to_core.q[2]), within
the last route stage's margin of 0.4 ns, and the clock slew from 115.97
to 137.26 ps at u_nco_merge.nco_data[43], under that stage's split bound;
both are under their limits of 0.5 ns and 150 ps.

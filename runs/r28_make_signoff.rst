Runs 28 and 29: make signoff from an empty build, and the release runs
======================================================================

Both runs are one ``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff``
in a clean checkout of commit 7c560bb, with an empty build folder, on 15
cores. The command builds both levels from RTL to GDS, runs each level's
whole signoff run (``--record``) and the project's own checks, in the
order that make schedules them: the slice's whole run beside the top's
flow, the netlist simulations once both GDS exist, the top's whole run
after the simulations, with nothing else of make's beside its DRC, and the
own checks on both signoff outputs last. Beside each, once the top's GDS
existed, each level's ``signoff run --release`` ran in a folder of its own
(the top's at ``-j 6``, the slice's at ``-j 3``), and ``make NUM_CORES=2
handoff`` built the hand-off views.

Run 28
------

Run 28 started at 02:13. The machine stopped during the top's whole run,
after its ir and macros checks had passed and while its mutant draw ran,
and its build folder was lost, so the command itself did not end. What it
had finished:

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice synthesis to detailed      60 min       the same databases as runs 23 and 26
route
slice ECO rounds 1 and 2         33 min       the same as run 26
slice final stage and views      8 min        three corner views, each its own run
slice whole signoff run          91 min       SIGNOFF PASS, 29 checks passed; DRC
                                              with the extra rules 5,439 s
top synthesis to placement       7 min        the same databases as run 26
top clock tree                   40 min       the same as run 26
top global and detailed route    19 min       no violation; the same as run 26
top ECO rounds, port stage,      21 min       the same final database as run 27
final stage and GDS
netlist simulations              92 min       scan pass (4,342 s), reset pass
                                              (118 s), MBIST pass (1,107 s)
top release run                  55 min       SIGNOFF PASS, 31 checks; DRC 3,261 s
slice release run                64 min       SIGNOFF PASS, 30 checks; DRC 1,592 s
hand-off views                   9 min        every view built, no error
================================ ============ ========================================

Every database of both levels up to the final one had the checksum of the
run that last built it from the same inputs: the slice's those of runs 23
and 26, the top's through its second ECO round those of run 26, and the
top's final database that of run 27, which had taken run 26's top through
the current last route stage (commit d6a36ad) in a build folder of its
own. The GDS files differ from earlier runs' only in their time stamps.

The slice's whole run read::

   SIGNOFF PASS trk_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.018 ns, hold +0.056 ns, 54.98 mW, IR drop 0.084%
(1.007 mV), mutants 27 of 30 and 19 of 20 in control, coverage 99.5% of
lines and 99.4% of branches, DRC with the extra rules and LVS clean: the
figures of run 26. The release runs read::

   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trk_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

the top's with setup +0.173 ns, hold +0.060 ns, 250.64 mW and DRC clean;
its 19 recorded figures matched the lock. A release run of the slice
leaves out the extra rules of DRC above 10,000 cells, which its whole run
passed. The simulations ran on the final netlists of both levels: the
scan shift through all ten chains (3,951 and 3,950 flops in each slice's
two, 2,417 in chain 8, 175 in chain 9), the four-state reset check, and
the MBIST of all 14 SRAMs with the stuck-bit runs, each of which named
exactly its faulted SRAMs.

Run 29
------

Run 29 repeated the command from an empty build folder, started at 08:29.

================================ ============ ========================================
stage                            time         result
================================ ============ ========================================
slice synthesis to detailed      62 min       detailed route ended at 09:31
route
slice ECO rounds and final       37 min       three corner views, each its own run
stage, views
slice whole signoff run          97 min       SIGNOFF PASS, 29 checks passed; DRC
                                              with the extra rules 5,812 s
top synthesis to GDS             93 min       final database 1163b6d7, as runs 27
                                              and 28
netlist simulations              89 min       scan pass (4,476 s), reset pass
                                              (88 s), MBIST pass (748 s)
top whole signoff run            55 min       SIGNOFF PASS, 30 checks passed; DRC
                                              3,251 s, with nothing else running
own checks                       18 min       flat timing, clock report, current
                                              density and floorplan pass at both
                                              levels
top release run                  53 min       SIGNOFF PASS, 31 checks; DRC 3,139 s
slice release run                71 min       SIGNOFF PASS, 30 checks; DRC 1,943 s
hand-off views                   10 min       every view built, no error
================================ ============ ========================================

Both GDS existed 3 h 12 min after the start (11:41), and the command
ended at 14:22 with exit status 0. The release runs and ``make handoff``
ran beside the simulations, from 11:43. The top's final database had
the checksum of runs 27 and 28, and runs/signoff.csv, which both whole
runs rewrote, came out unchanged; the slice's database checksums were not
compared with run 28's, whose build folder was lost. The two whole runs read::

   SIGNOFF PASS trk_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the figures of runs 26 and 27: at the slice setup +0.018 ns, hold
+0.056 ns, 54.98 mW, IR drop 0.084%; at the top setup +0.173 ns (mbist),
+0.382 ns (func) and +2.778 ns (shift), hold +0.060 ns, 250.64 mW, IR drop
0.52% on VDD and 0.58% on VSS, 25,984 timed endpoints, 14 exceptions. The
release runs read::

   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trk_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The simulations traced the same chains as run 28 (3,951 and 3,950 flops
in each slice's two, 2,417 in chain 8, 175 in chain 9) and shifted a
pattern through each unchanged; every control output was known after its
reset; the MBIST of all 14 SRAMs passed and each stuck-bit run named
exactly its faulted SRAMs. Flat timing of both levels linked passed in
every mode at both corners: setup +0.023 ns at slow in func and mbist,
hold +0.055 ns at fast, shift +2.335 ns against rst_core_n's bound, and
+0.390 ns on the worst path across a slice boundary (u_slice_3's cfg_ack
into u_cfg_bridge.resp_rdata[25]).

The clock report passed with the arrivals of the test plan (top registers
at slow: mean 3.649 ns, spread 0.820 ns). The current-density check passed
at both levels with nothing over the bound and nothing unchecked (the
top's worst a VDD cell supply pin at 0.722 of it, TopVia2 0.481 and
TopMetal2 0.096; the slice's worst 0.343), and the floorplan check passed
on both routed databases (outline 1.25:1, channel 19.12 um, nothing below
TopMetal2 in the keep-out, ten taps, each of the 180 slice supply pins
under a TopMetal2 strap of its net). ``make pictures`` on this run drew
both pictures under runs/ byte for byte as committed.

Run 29 is the release run of release 1.0: one ``make signoff`` from an
empty build at commit 7c560bb with SIGNOFF PASS at both levels and every
own check passing, followed by SIGNOFF PASS in both release runs.

# Neemucha-TRK

Neemucha-TRK is the cross-band aiding tracker of a dual-frequency GNSS
receiver, in IHP SG13G2 at 120 MHz. It takes correlator dumps for 64
channels, closes the L1 C/A carrier and code loops, runs a narrow FLL on each
L5 pilot after long coherent integration over eight frequency bins, and
returns carrier and code NCO words to the correlator bank, with the L5 NCOs
aided from the L1 carrier Doppler. The top level `trk_top` places four copies
of the hardened slice `trk_slice` (16 channels each), and holds dump
distribution, the NCO merge, an AHB-Lite register file, a double-buffered
measurement snapshot, MBIST and a TAP. There are 14 SRAMs.

<img src="runs/trk_top_route.png" width="480" alt="trk_top after routing, run 41">

The routed top of run 41 (commit e268f50), TopMetal2 left out: the four
slices outlined in their 2x2 array, the middle band with dump distribution
and the NCO merge at its west end and the two snapshot SRAMs (outlined) at
its east end, the 19.12 um channel between the slice columns with the test
pins at its foot, the east band with the AHB-Lite slave under its pins, and
the empty keep-out at the south east corner. `make pictures` draws it.

## Status

Release 1.2's top GDS breaks the kit's slit rules Slt.c.TM1 and
Slt.c.TM2: its north and south supply rails are solid, 75 um of TopMetal1
and 50 um of TopMetal2, where the kit requires a slit in any shape wider
than 30 um. Releases 1.0 and 1.1 have the same rails. signoff's runs of
the top leave out the kit's extra rules, which hold the slit rules
(`extra_rules = false` in signoff/trk_top.toml for their time on the
whole die, and a release of over 10,000 cells leaves them out in any
case), so their SIGNOFF PASS did not show it. Since commit 8afbd34 each
rail is drawn as strips of at most 22.5 um with 5 um slots and bridges
(Power grid, section Top grid), and an own check runs the kit's main deck
and extra rules on the top's four margins cut out of its GDS
(scripts/extra_rules.py). Run 40, `make signoff` at 8afbd34, gave SIGNOFF
PASS at `trk_slice` (29 checks, the database of run 39) and SIGNOFF FAIL
at `trk_top` on electrical alone: two wire buffers at 323.2 and 306.7 fF
against 300 fF, left by the route stage's last resize round. The route
stage's closing check now fails on any pin over its capacitance or slew
limit and repairs it (commit e268f50). Run 41 ran that check and the
final stage on run 40's top, and `signoff run` gave SIGNOFF PASS at
`trk_top` with 30 checks: setup +0.269 ns, hold +0.056 ns, IR drop 0.45%
on VDD and 0.43% on VSS, 183.7 mW, DRC with the main rules and LVS clean.
The own checks of that top passed: the extra rules check on its four
margins, the antenna check with the stricter deck on the merged GDS, the
scan shift, reset and MBIST simulations of the final netlists, flat
timing of both levels linked, the clock report, current density, the
floorplan checks and the held data check. No release has been made since
release 1.2, and no `--release` run was made of these runs. The run
record is "Runs 40 and 41: slotted ring rails, and the closing check's
capacitance" in runs/.

Release 1.2 is signed off at commit 2197242. One `make signoff` from a
clean checkout of that commit with an empty build folder (run 39) built
both levels from RTL to GDS, and its whole `signoff run` at each level
ended in SIGNOFF PASS: `trk_slice` with 28 checks passed, among them DRC
with the extra rules and LVS, and `trk_top` with 29, among them DRC, LVS,
timing in func, shift and mbist at every corner, clocks with port skew and
clock slew, the IR drop, power against release 1.2's goal of 225 mW, the
RTL and equivalence proofs, the crossings, the gate-level bench and the
mutant draw. The lock check is not applicable in a checkout outside the
project's folder; `signoff lock` passes in the project's own. Every own
check of that command passed: the antenna check with the stricter deck on
both levels' GDS, the scan shift, reset and MBIST simulations of the final
netlists, flat timing of both levels linked, the clock report, the
current-density and floorplan checks and the held data check. `signoff
run --release` then gave SIGNOFF PASS at `trk_slice` (29 checks) and at
`trk_top` (30 checks), each in an output folder of its
own. The run record is "Run 39: the second-order code loop, and the
closing hold loop" in runs/.

Release 1.2 draws 183.7 mW at `trk_top` on the workload, against 250.6 mW
for release 1.1 (Power grid, section Power recovery of release 1.2). Its
RTL differs from release 1.1's in three ways, each in the table of
changes after freeze below: a cfg write of a loop state word waits for an
update that has read the word, the data that a register access or the
MBIST status holds for another clock domain has no reset, and the L1 code
loop is a second-order loop whose code word adds a proportional term,
set by the new gain field kd, to the integrator (Specification, section
Loop filters). Both levels' route stages end with a loop that checks hold
on the extracted database at every corner and repairs it until it holds
(the route stage in the Makefile). What changed for the chip's integrator
is in the integration notes, section Changes from release 1.1 to release
1.2, and what stays open in their section Open items.

Release 1.1 is signed off at commit b100e7c (run 33) and release 1.0 at
commit 7c560bb (run 29); their sections below give their sign-off.

## Targets and results

All figures of release 1.0 are from run 29 (`make signoff` from an empty
build, commit 7c560bb) and its release runs, those of release 1.1 from run
33 (the same at commit b100e7c) and those of release 1.2 from run 39 (the
same at commit 2197242), unless a row names another run. Timing is at the
slow corner with 5% derate and 3% setup uncertainty, hold at the fast
corner. Figures in brackets are earlier runs'. The run records are in
[runs/](runs/README.rst).

| target | limit | release 1.0 (run 29, 7c560bb) | release 1.1 (run 33, b100e7c) | release 1.2 (run 39, 2197242) |
|---|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 | 17 | 17 |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.989 cycles | 15.989 cycles | 15.989 cycles |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 (run 1, 9509da1) | 1 | 1 |
| setup, trk_slice | not negative | +0.018 ns | +0.013 ns (0.005 ns less: the slice routed anew with 4 more diodes on SRAM inputs) | +0.079 ns |
| hold, trk_slice | not negative | +0.056 ns | +0.051 ns | +0.048 ns |
| DRC (with the extra rules), LVS, antenna, routing, trk_slice | clean | clean | clean | clean |
| static IR drop, trk_slice | 0.8% | 0.084% (1.007 mV) | 0.084% (1.005 mV) | 0.062% (0.749 mV) |
| setup, trk_top with the slice views | not negative | +0.173 ns in mbist, +0.382 ns in func, +2.778 ns in shift (+0.019 ns in run 25) | +0.062 ns in func and mbist, +2.477 ns in shift (0.111 ns less than in mbist: the top's own path from u_cfg_bridge's request synchronizer to u_snapshot.channel_count through a buf_1 of fanout 8, routed anew) | +0.181 ns in func and mbist, +3.055 ns in shift |
| hold, trk_top | not negative | +0.060 ns | +0.064 ns | +0.053 ns (run 38: -0.029 ns at one snapshot SRAM data input, before the route stage's hold loop) |
| snapshot SRAM port B in mbist (review R7) | not negative | met (-0.775 ns in run 13, -0.233 ns in run 18) | met | met |
| clock port skew, trk_top | 0.5 ns | 0.286 ns on clk_core, 0.242 ns on clk_fab | 0.376 ns on clk_core (0.090 ns more: chain 8's last register u_snapshot.u_to_core.q[2], which the port stage leaves within its 0.4 ns margin), 0.241 ns on clk_fab | 0.261 ns on clk_core, 0.018 ns on clk_fab |
| clock slew at the clock pins, trk_top | 150 ps at typical | 115.97 ps (156.08 ps in run 26, 144.8 ps in run 25) | 137.26 ps (21 ps more, at u_nco_merge.nco_data[43], under the last route stage's split bound) | 124.51 ps |
| slew, capacitance, fanout, trk_top | Liberty's limits | no pin over | no pin over (run 31: u_snap_0 B_DOUT[12] at 64.67 fF against 64 fF) | no pin over |
| flat timing, both levels linked | not negative; rst_core_n within 8.333 ns in shift and mbist | met in every mode at both corners: setup +0.023 ns, hold +0.055 ns; rst_core_n +2.335 ns (run 25: setup -0.033 ns at u_slice_1's cfg_ack; run 13: rst_core_n -2.904 ns) | met in every mode at both corners: setup +0.017 ns, hold +0.050 ns; rst_core_n +2.458 ns; +0.221 ns across a slice boundary (0.169 ns less than release 1.0's, the same u_slice_3 cfg_ack path into the cfg bridge with the top's wires routed anew) | met in every mode at both corners: setup +0.050 ns, hold +0.044 ns; rst_core_n +3.062 ns; +0.152 ns across a slice boundary |
| DRC (main rules), trk_top | clean | clean | clean | clean (1,486 s) |
| DRC, the kit's main and extra rules on the top's four margins outside the core (own check since run 40) | clean | not run; the same solid rails as release 1.2 | not run; the same solid rails as release 1.2 | not run by signoff; the solid rails break Slt.c.TM1 and Slt.c.TM2 on every margin (15 markers on the TopMetal shapes of its grid at floorplan). Slotted rails: clean on runs 40 and 41 |
| LVS, routing, antenna, trk_top | clean | clean | clean | clean |
| antenna with the SRAMs' own metal, stricter deck (own check since run 31) | no gate over 200 | 252.1 at each slice's state SRAM A_ADDR[7], 250.9 at u_snap_0 A_ADDR[8], six more gates from 201.7 to 219.6, all inside SRAMs (run 30; run 31 on the rebuilt slice: 252.1 and 201.7) | no gate over 200 on the slice's GDS or the merged top GDS (own check, run 33 inside make signoff for the slice; runs 31 and 33 for the top); worst SRAM input with its own metal 184.1 (slice), 179.1 (top) | no gate over 200 on the slice's GDS or the merged top GDS, and none listed as allowed |
| static IR drop, trk_top | 0.8% a net | VDD 0.52% (6.20 mV), VSS 0.58% (6.92 mV); run 21: VDD 0.940% | VDD 0.51% (6.17 mV), VSS 0.58% (6.91 mV) | VDD 0.43% (5.15 mV), VSS 0.42% (5.09 mV) |
| IR drop, both levels | 1.6% at the workload | VDD 0.60%, VSS 0.66% | VDD 0.60%, VSS 0.66% (the sum of the two levels' drops) | VDD 0.49%, VSS 0.49% |
| current density | 70% of the LEF limit at 1.25x | slice: worst 0.343 of it; top: worst 0.722 (a VDD cell supply pin; 0.861 in run 25), TopVia2 0.481, TopMetal2 0.096, slice straps with their through-current 0.170; none over, none unchecked | slice and top: none over, none unchecked | slice and top: none over, none unchecked; top worst 0.699 of it, slice worst 0.214 |
| power, trk_top workload | at most 225 mW from release 1.2 (none before) | 250.6 mW, each slice at 54.98 mW | 250.6 mW, each slice at 54.98 mW (run 34, not signed off: 179.8 mW, each slice at 39.32 mW) | 183.7 mW, each slice at 40.20 mW; goal met |
| cells, trk_slice | about 50,000 logic cells, corrected (ceiling 100,000) | 50,194 logic cells at synthesis, 60,757 placed | 50,194 logic cells at synthesis, 60,762 placed (5 more, 4 of them diodes) | 50,459 logic cells at synthesis, 61,060 placed |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 12,530 logic cells at synthesis (13,698 with buffers), 18,875 placed | 12,530 logic cells at synthesis (13,698 with buffers), 18,917 placed (42 more) | 12,513 logic cells at synthesis, 18,941 placed |
| top outline | 1.25:1 | 4265.76 x 3413.34 um (1.2497) | unchanged | unchanged |
| slice outline | 1719.68 x 1286.30 um at freeze | 1719.68 x 1286.30 um, core 1699.68 x 1266.30 um, 52.0% starting utilization | unchanged | unchanged |
| testbench | every run passes, under 15 s together | all runs pass at both levels; their time together was not measured in these runs (17.5 s in run 15) | all runs pass at both levels | all twelve runs pass at both levels; 13.7 s together in the top's bench of run 39, the sum of the runs' Verilator wall times (signoff's rtl_simulation_s) |
| gate-level testbench | passes from random starts | both levels, both netlists, all runs | both levels, both netlists, all runs | both levels, both netlists, all runs |
| coverage | 90% of lines and branches | slice 99.5% lines, 99.4% branches; top 98.4% lines, 97.7% branches | slice 99.5% lines, 99.4% branches; top 98.4% lines, 97.7% branches | slice 99.5% lines, 99.5% branches; top 98.5% lines, 97.8% branches |
| mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 (90%), control 19 of 20; top 27 of 30 (90%), control 18 of 20 | slice 28 of 30 (93%), control 19 of 20; top 27 of 30 (90%), control 18 of 20 | slice 28 of 30 (93%), control 19 of 20; top 27 of 30 (90%), control 18 of 20 |
| scan, reset, MBIST on the final netlists | pass | scan through all ten chains pass (4,476 s), reset pass (88 s), MBIST of all 14 SRAMs with the stuck-bit runs pass (748 s) | scan pass (2,683 s), reset pass (39 s), MBIST with the stuck-bit runs pass (359 s) | scan pass (2,700 s), reset pass (56 s), MBIST with the stuck-bit runs pass (479 s) |

## Release 1.0

Release 1.0 is signed off, with the figures of commit 7c560bb. From a clean checkout of that commit with an empty build
folder, `make signoff` (run 29) gave SIGNOFF PASS at both levels and every
own script passed, and `signoff run --release` then gave SIGNOFF PASS at
trk_slice (30 checks; a release leaves out the extra DRC rules above
10,000 cells, which the slice's whole run passed) and at trk_top (31
checks), each in an output folder of its own. The hand-off views of the
integration notes were built from run 29's final databases by `make
handoff`.

`.ci/run` passed at commit 7c560bb in 712 s in a fresh clone with an empty
home (test, bench at both levels, mutants, the slice flow through global
placement with its checks, and signoff --early at both levels, side by
side).


## Release 1.1

Release 1.1 is signed off, with the figures of commit b100e7c. It is a physical change of release 1.0 (the antenna repair
at the SRAM inputs, and a buffer at an SRAM output of the top); the RTL,
constraints, outlines and pins are release 1.0's. From a clean checkout
of that commit with an empty build folder, `make signoff` (run 33) gave
SIGNOFF PASS at both levels and every own check passed, and `signoff run
--release` gave SIGNOFF PASS at trk_slice (30 checks) and at trk_top (31
checks), each in an output folder of its own. The hand-off views were
built from run 33's final databases by `make handoff`; the integration
notes, section Changes from release 1.0 to release 1.1, say what changed
for the chip's integrator. Release 1.0 stays buildable from its commit:
run 31 rebuilt its slice from 700d9b4 with the checksum of run 30.

## Release 1.2

Release 1.2 is signed off, with the figures of commit 2197242. It draws
less power than release 1.1 (clock trees of `sg13g2_buf_4` leaves under
`sg13g2_buf_8`), mends two faults of register accesses, and makes the L1
code loop a second-order loop with the new gain field kd. From a clean
checkout of that commit with an empty build folder, `make signoff` (run
39) gave SIGNOFF PASS at both levels with `trk_top`'s power at 183.7 mW
against the goal of 225 mW, every own check passed, and `signoff run
--release` gave SIGNOFF PASS at trk_slice (29 checks) and at trk_top
(30 checks), each in an output folder of its own. The hand-off views
were built from run 39's final databases by `make handoff`; the
integration notes, section Changes from release 1.1 to release 1.2, say
what changed for the chip's integrator. Releases 1.0 and 1.1 stay
buildable from their commits.

## RTL freeze

The RTL is frozen at commit 0b5165a. The slice outline that 52% starting
utilization gave then is a die of 1718.72 x 1286.30 um. From here on an RTL
change needs a reason from a report, a review or a failing test. The first
change after freeze added 1,367 um2 of cells, so the slice outline was fixed
at 1719.68 x 1286.30 um (core 1699.68 x 1266.30 um) and is now a locked goal.
The top die is 4265.76 x 3413.34 um since the revised grid (run 17).

| change after freeze | reason | commit |
|---|---|---|
| the clock gates of the channel control registers and of the prompt and noise averages are open while the slice reset is asserted | signoff gatesim of run 11: BENCH FAIL from random starts 2 and 3, since gated registers saw no reset edge; gatesim passes at both levels in run 13 | b8e6614 |
| the NCO merge registers each slice's stream in two merge registers and drives the slice's nco_ready from a register | own flat timing of run 13: -0.244 ns from u_nco_merge.last_grant into u_slice_1's output registers, where the plan registers every slice port; flat func setup +0.054 ns in run 19 | fe44b5b |
| a cfg write of a state word that a loop update has read waits for the update's write-back, and the register access's request fields and answer and the MBIST fail bits have no reset | the ordering run of the testbench lost the write at 8 offsets of word 0 and 5 of word 4; a reset of the holding domain could clear crossing data while the other domain took it, which scripts/held_data_reset.py finds in release 1.1's netlist | e558e0b |
| the DLL's code word is the integrator plus a proportional term of the early-minus-late error, with the gain field kd in bits 29:25 of the gains register; state words 4 and 5 keep the integrator | a closed code loop with the integrator alone as the word has two integrators and no zero: its code phase error swung by 0.2 chip over the last 100 of 800 periods at every kc from 14 to 28; the testbench's codeloop run fails on it and passes on the mend (0.000027 chip) | 928a281 |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, clocking, floorplan, power grid plan, test plan, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-accurate reference model (Python) |
| tests/ | model tests and the generated test cases |
| sdc/ | constraints of both levels for the modes func, shift and mbist |
| flow/ | flow settings, floorplan, grid and scan scripts per level |
| scripts/ | case generator, sine table generator, flow and floorplan checks, cell count, netlist simulations, flat timing, clock report, current density, antenna check, extra rules check, held data check, power breakdown, power by mode, grid network, hand-off views, layout picture, IR map |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the ORFS flow in `$FLOW_HOME` with OpenROAD and Yosys, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator, Python 3 with pytest and docutils, KLayout (the
antenna check and the extra rules check run the kit's decks with it) and KLayout's Python module
(`$PYTHON_EXE` for the layout pictures, and the tests' drawn cases). `.ci/run` installs the
Python and Debian packages.

## Use

```
make test        # model tests, and the testbench under signoff at both levels
make ci          # test, mutants, the slice flow through global placement with
                 # its checks, and signoff --early at both levels
make top-final   # both levels from RTL to a routed database and GDS
make signoff     # both levels to GDS, signoff at each level, then the own checks
make own-antenna # the stricter antenna deck on the slice's and the merged top's GDS
make antenna-report   # each SRAM input's antenna ratio with the SRAM's own metal
make handoff     # the hand-off views from the final databases (integration notes)
make power-breakdown mode-power   # workload power by module, and power by mode
make pictures    # runs/trk_top_route.png, runs/trk_top_ir.png and runs/trk_top_ring.png from the last run
make slice-report top-report   # placed timing by group
```

In run 39 (release 1.2) `make signoff` took 3 h 13 min from an empty
build, 06:14 to 09:27, on a machine with 15 cores and 47 GB
(`NUM_CORES=12`, the signoff runs at `-j 6`). The antenna checks ran
inside it, 858 s and 3.2 GB for the slice at 3 threads and 2,633 s and
5.5 GB for the merged top at 6 threads. Its own checks are the scan
shift, reset and MBIST simulations of the final netlists
(scripts/netlist_sim.py), flat timing of both levels linked
(scripts/flat_timing.py), the clock report (scripts/clock_report.py), the
current-density check on signoff's current files
(scripts/current_density.py), the floorplan check on the routed databases
(scripts/check_floorplan.py), the antenna check with the stricter deck
on both levels' GDS (scripts/antenna_check.py), which runs beside the
slice's signoff run and beside the netlist simulations, the extra rules
check on the top's margins (scripts/extra_rules.py, since run 40), and
the held data check on the top's final netlist
(scripts/held_data_reset.py).

signoff's crossings check proves the structure of every crossing but
leaves reset-domain crossings unjudged, as its help says, so it cannot
show a register that holds data for another clock domain and is cleared
by its own domain's reset. The held data check stands in for that: it
fails when any register of the qualified crossings in
signoff/trk_top.toml has its reset pin on a net, and it failed on release
1.1's synthesized netlist (all 93 registers). No pending row is kept for
it, because signoff's crossings check passes and a row under which
nothing fails must be removed.

`make power-breakdown` divides signoff's power table of both levels by
module, clock tree and clock gate, and `make mode-power` gives both
levels' power in idle, scan shift and MBIST. Both read signoff's outputs,
so they run after `make signoff`.

`.ci/run` passed at eb7f73e in 550 s from an emptied cache folder in a
fresh clone with an empty home.

A checkout carries no tags. Each release is named by its commit, and
`git tag -a v1.0 7c560bb`, `git tag -a v1.1 b100e7c` and `git tag -a v1.2
2197242` make the tags where they are wanted.

The test command is `make ci`, which `.ci/run` calls. `build/` holds all
results and is not committed.

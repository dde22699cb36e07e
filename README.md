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

<img src="runs/trk_top_route.png" width="480" alt="trk_top after routing, run 25">

The routed top of run 25 (commit 84a698c), TopMetal2 left out: the four
slices outlined in their 2x2 array, the middle band with dump distribution
and the NCO merge at its west end and the two snapshot SRAMs (outlined) at
its east end, the 19.12 um channel between the slice columns with the test
pins at its foot, the east band with the AHB-Lite slave under its pins, and
the empty keep-out at the south east corner. `make pictures` draws it.

## Status

Both levels have a whole `signoff run` that ends in SIGNOFF PASS.

The hardened slice `trk_slice` is signed off from run 23, `make signoff`
from an empty build (commit e04846c): 29 checks pass, among them DRC with
the extra rules and LVS, and its `signoff run --release` also gives
SIGNOFF PASS (30 checks).

The top `trk_top` is signed off from run 25 (commit 84a698c): 30 checks
pass, DRC (the main deck), LVS, timing in func, shift and mbist at every
corner, clocks with port skew, the ir drop, the RTL and equivalence
proofs, the crossings, the gate-level bench and the mutant draw among
them. Its layout is run 23's top placement, taken from the clock tree at commit
d5820fd (run 24) and through the route stage's port register round of
commit 84a698c (run 25), each in a build folder of its own on run 23's
slice, by `make top-final`; it is not yet the product of one `make
signoff` from an empty build, which at commit 84a698c would build the same
stages from the same inputs. Signoff's `ir` now meets 0.8% on both nets
(0.52% on VDD, 0.58% on VSS), since the strap drops onto the inner rails
lie on the straps' centre lines, and the port skew that failed runs 22 and
24 meets its 0.5 ns.

The project's own checks on these databases (test plan, section Netlist
and layout checks): the floorplan check and the current-density check
pass at both levels (no element over 70% of the LEF's limit at 1.25 times
the workload, none unplaced; worst 0.861 of that bound at the top, a VDD
cell supply pin). Flat timing of both levels linked, on run 25 with run
23's slice, meets rst_core_n's bound in shift and mbist (+2.19 ns; -0.501 ns in run 21) and
hold everywhere, but misses setup at the slow corner in func and mbist by
0.033 ns at one endpoint, from u_slice_1's cfg_ack into the cfg bridge,
which the top's own run with the slice views meets; it stands in
signoff/pending. The scan shift simulation through all ten chains, the
four-state reset check and the MBIST of all 14 SRAMs with the stuck-bit
runs pass on run 25's netlists, as does the clock report.

## Targets and results

Slice figures are from run 23 (`make signoff` from an empty build at
e04846c, whose slice stages have the same inputs at every later commit),
top figures from run 25 (commit 84a698c: run 23's top placement, taken from
its clock tree at d5820fd in run 24 and through the port register round of
84a698c), timing at the slow corner with 5% derate and 3% setup
uncertainty, hold at the fast corner. The run records are in
[runs/](runs/README.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 | signoff bench, run 25, 84a698c |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.989 cycles | signoff bench, run 25, 84a698c |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 | run 1, 9509da1 |
| setup, trk_slice | not negative | +0.018 ns | run 23, e04846c |
| hold, trk_slice | not negative | +0.056 ns | run 23, e04846c |
| DRC (with the extra rules), LVS, antenna, routing, trk_slice | clean | clean | run 23, e04846c |
| static IR drop, trk_slice | 0.8% | 0.084% (1.007 mV) | run 23, e04846c |
| setup, trk_top with the slice views | not negative | +0.019 ns in func and mbist, +2.942 ns in shift | run 25, 84a698c |
| hold, trk_top | not negative | +0.038 ns | run 25, 84a698c |
| snapshot SRAM port B in mbist (review R7) | not negative | met (-0.775 ns in run 13, -0.233 ns in run 18) | run 25, 84a698c |
| clock port skew, trk_top | 0.5 ns | 0.364 ns (0.507 ns in run 24, 0.582 ns in run 22) | run 25, 84a698c |
| clock slew at the clock pins, trk_top | 150 ps at typical | 144.8 ps | run 25, 84a698c |
| slew, capacitance, fanout, trk_top | Liberty's limits | no pin over | run 25, 84a698c |
| flat timing, both levels linked | not negative; rst_core_n within 8.333 ns in shift and mbist | func and mbist setup -0.033 ns at one endpoint (u_slice_1/u_cfg.cfg_ack to u_cfg_bridge.resp_rdata[25]), hold +0.035 ns; rst_core_n met, +2.19 ns (-0.501 ns in run 21, -2.904 ns in run 13) | own flat timing on runs 23 and 25 |
| DRC (main rules), trk_top | clean | clean (590 rules) | run 25, 84a698c |
| LVS, routing, antenna, trk_top | clean | clean | run 25, 84a698c |
| static IR drop, trk_top | 0.8% a net | VDD 0.52% (6.23 mV), VSS 0.58% (6.92 mV); run 21: VDD 0.940% | run 25, 84a698c |
| IR drop, both levels | 1.6% at the workload | VDD 0.60%, VSS 0.66% | runs 23 and 25 |
| current density | 70% of the LEF limit at 1.25x | slice: worst 0.343 of it; top: worst 0.861 (a VDD cell supply pin), TopVia2 0.481, TopMetal2 0.096, slice straps with their through-current 0.170; none over, none unchecked | own check on runs 23 and 25 |
| power, trk_top workload | | 250.7 mW, each slice at 54.98 mW | run 25, 84a698c |
| cells, trk_slice | about 50,000 logic cells, corrected (ceiling 100,000) | 50,194 logic cells at synthesis, 60,757 placed | run 23, e04846c |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 12,530 logic cells at synthesis (13,698 with buffers), 18,736 placed | run 25, 84a698c |
| top outline | 1.25:1 | 4265.76 x 3413.34 um (1.2497) | run 25, 84a698c |
| slice outline | 1719.68 x 1286.30 um at freeze | 1719.68 x 1286.30 um, core 1699.68 x 1266.30 um, 52.0% starting utilization | run 23, e04846c |
| testbench | every run passes, under 15 s together | all runs pass at both levels; their time together was not measured in these runs (17.5 s in run 15) | runs 23 and 25 |
| gate-level testbench | passes from random starts | both levels, both netlists, all runs | runs 23 and 25 |
| coverage | 90% of lines and branches | slice 99.5% lines, 99.4% branches; top 98.4% lines, 97.7% branches | runs 23 and 25 |
| mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 (90%), control 19 of 20; top 27 of 30 (90%), control 18 of 20 | runs 23 and 25 |
| scan, reset, MBIST on the final netlists | pass | scan through all ten chains pass (4,262 s), reset pass (71 s), MBIST of all 14 SRAMs with the stuck-bit runs pass (643 s) | own checks on run 25's netlists with run 23's slice |

## Release 1.0

Release 1.0 is not signed off. `signoff run --release` gave SIGNOFF PASS
at both levels: the slice on run 23 (30 checks passed; a release leaves
out the extra rules above 10,000 cells, and the slice's whole run passed
them) and the top on run 25 (31 checks passed, commit 84a698c). Two things
keep the release open: the project's own flat timing of both levels linked
misses setup by 0.033 ns at one endpoint in func and mbist (above, and in
signoff/pending), and no single `make signoff` from an empty build has yet
run at commit 84a698c, whose top was built in two steps on run 23's slice
(runs 24 and 25). The figures of this page are those of commits e04846c
(slice) and 84a698c (top). No commit is tagged v1.0.

`.ci/run` passed at commit 030362a in 836 s in a fresh clone with an empty
home (test, bench at both levels, mutants, the slice flow through global
placement with its checks, and signoff --early at both levels, side by
side).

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
| scripts/ | case generator, sine table generator, flow and floorplan checks, cell count, netlist simulations, flat timing, clock report, current density, grid network, hand-off views, layout picture, IR map |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the ORFS flow in `$FLOW_HOME` with OpenROAD and Yosys, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator, Python 3 with pytest and docutils, and KLayout's
Python module (`$PYTHON_EXE`) for the layout pictures. `.ci/run` installs the
Python and Debian packages.

## Use

```
make test        # model tests, and the testbench under signoff at both levels
make ci          # test, mutants, the slice flow through global placement with
                 # its checks, and signoff --early at both levels
make top-final   # both levels from RTL to a routed database and GDS
make signoff     # both levels to GDS, signoff at each level, then the own checks
make handoff     # the hand-off views from the final databases (doc/integration.rst)
make pictures    # runs/trk_top_route.png and runs/trk_top_ir.png from the last run
make slice-report top-report   # placed timing by group
```

`make signoff` took about two hours to both levels' GDS on 15 cores
in run 18 (`NUM_CORES=12`, the signoff runs at `-j 6`), and each level's
whole signoff run about an hour more. Its own checks are the scan
shift, reset and MBIST simulations of the final netlists
(scripts/netlist_sim.py), flat timing of both levels linked
(scripts/flat_timing.py), the clock report (scripts/clock_report.py), the
current-density check on signoff's current files
(scripts/current_density.py) and the floorplan check on the routed databases
(scripts/check_floorplan.py).

The test command is `make ci`, which `.ci/run` calls. `build/` holds all
results and is not committed.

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

<img src="runs/trk_top_route.png" width="480" alt="trk_top after routing, run 21">

The routed top of run 21 (commits eea2401 and 378d571), TopMetal2 left out: the four
slices outlined in their 2x2 array, the middle band with dump distribution
and the NCO merge at its west end and the two snapshot SRAMs (outlined) at
its east end, the 19.12 um channel between the slice columns with the test
pins at its foot, the east band with the AHB-Lite slave under its pins, and
the empty keep-out at the south east corner. `make pictures` draws it.

## Status

The hardened slice `trk_slice` is signed off. `make signoff` from an empty
build (run 18) built it from RTL through both route-stage ECO rounds, and
its whole `signoff run` ended in SIGNOFF PASS; its `signoff run --release`
also gave SIGNOFF PASS.

The top `trk_top` is not signed off. The whole `signoff run` of run 21
ended in SIGNOFF OPEN: 29 checks pass, DRC and LVS among them, timing in
all three modes at every corner, clocks and port skew, slew and
capacitance, the RTL and equivalence proofs, the crossings, the gate-level
bench and the mutant draw, and one item is open. Signoff's `ir` reads
0.940% on VDD against 0.8% (0.570% on VSS). In the network that it solves,
the south end of every TopMetal2 strap joins the rest of the strap through
one resistor of 1.4 to 2.4 ohm where the drawn strap is one 20 um
rectangle, so the south rails carry almost none of the current; this
stands as a `tool:` row in signoff/pending, and the grid network of the
grid plan stands in for it (0.38% on VDD, 0.34% on VSS). Two of the
project's own checks fail: flat timing misses rst_core_n's 8.333 ns bound
by 0.501 ns in shift and mbist inside u_slice_3, and the current-density
check finds 48 Metal1 rail segments and cell pins over its bound at the
middle band's east end, on the same current files. Each stands in
signoff/pending with its figure and cause.

The top of run 21 is run 19's routed database with its tap pads moved onto
the manufacturing grid by the flow's new grid ECO stage; run 19 was built
by `make top-final` on run 18's slice, in a build folder of its own, after
the top's clock-tree stage and route-stage ECO were changed for run 18's
misses. `make signoff` as one command from an empty build has not yet
been run at the commit of these figures.

## Targets and results

Slice figures are from run 18 (`make signoff` from an empty build at
f08f9c7; the slice's stages have the same inputs at every later commit),
top figures from run 21 (run 19's database, commit eea2401, with the grid
ECO of commit 378d571), timing at the slow corner with 5% derate and 3%
setup uncertainty, hold at the fast corner. The run records
are in [runs/](runs/README.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 | signoff bench, run 21, 378d571 |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.989 cycles | signoff bench, run 21, 378d571 |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 | run 1, 9509da1 |
| setup, trk_slice | not negative | +0.054 ns | run 18, f08f9c7 |
| hold, trk_slice | not negative | +0.054 ns | run 18, f08f9c7 |
| DRC (with the extra rules), LVS, antenna, routing, trk_slice | clean | clean | run 18, f08f9c7 |
| static IR drop, trk_slice | 0.8% | 0.084% (1.01 mV) | run 18, f08f9c7 |
| setup, trk_top with the slice views, func, shift, mbist | not negative | +0.121 ns (the same in func, shift and mbist) | run 21, 378d571 |
| hold, trk_top | not negative | +0.046 ns | run 21, 378d571 |
| snapshot SRAM port B in mbist (review R7) | not negative | met (-0.775 ns in run 13, -0.233 ns in run 18) | run 21, 378d571 |
| clock port skew, trk_top | 0.5 ns | 0.484 ns on clk_core, 0.263 ns on clk_fab (0.603 and 0.846 ns in run 13) | run 21, 378d571 |
| slew, capacitance, fanout, trk_top | Liberty's limits | no pin over | run 21, 378d571 |
| flat timing, both levels linked, func | not negative | setup +0.054 ns, hold +0.046 ns | own flat timing on run 21 |
| flat timing, shift and mbist | rst_core_n within 8.333 ns | -0.501 ns at 134 registers of u_slice_3 (-2.904 ns in run 13) | own flat timing on run 21 |
| DRC (main rules), trk_top | clean | clean (590 rules); run 19 had 80 TopMetal2 edges of the tap pads off the 5 nm grid | run 21, 378d571 |
| LVS, routing, antenna, trk_top | clean | clean | run 21, 378d571 |
| static IR drop, trk_top | 0.8% a net | VDD 0.940% (tool row), VSS 0.570%; grid network 0.38% and 0.34% | run 21, 378d571 |
| current density | 70% of the LEF limit at 1.25x | slice: worst 0.317 of it; top: 48 VDD Metal1 segments and pins over (worst 1.813), 107 segments of signoff's network unchecked (its links of over 1 mm along the straps, see the ir tool row), every TopMetal and TopVia element within (worst 0.452) | own check on runs 18 and 21 |
| power, trk_top workload | | 249.9 mW, each slice at 54.98 mW | run 21, 378d571 |
| cells, trk_slice | about 17,000 (ceiling 34,000) | 50,203 logic cells at synthesis, 60,922 placed | run 18, f08f9c7 |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 12,530 logic cells at synthesis (13,698 with buffers), 18,697 placed | run 21, 378d571 |
| top outline | 1.25:1 | 4265.76 x 3413.34 um (1.2497) | run 21, 378d571 |
| slice outline | 1719.68 x 1286.30 um at freeze | 1719.68 x 1286.30 um, core 1699.68 x 1266.30 um, 52.0% starting utilization | run 18, f08f9c7 |
| testbench | every run passes, under 15 s together | all eleven runs pass at both levels; their time together was not measured in these runs (17.5 s in run 15) | runs 18 and 21 |
| gate-level testbench | passes from random starts | both levels, both netlists, all runs | runs 18 and 21 |
| coverage | 90% of lines and branches | slice 99.5% lines, 99.4% branches; top 98.4% lines, 97.7% branches | runs 18 and 21 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 of 30, control 19 of 20; top 27 of 30 (90%), control 18 of 20 | runs 18 and 21 |
| scan, reset, MBIST on the final netlists | pass | reset pass (73 s), MBIST of all 14 SRAMs with the stuck-bit runs pass (545 s), scan through all ten chains pass (3,847 s) | own checks on run 19's netlists, which are run 21's |

## Release 1.0

Release 1.0 is not signed off. The slice's `signoff run --release` gave
SIGNOFF PASS (30 checks passed; a release leaves out the extra rules above
10,000 cells, and the slice's whole run of run 18 passed them). The top's
was not run, since a release allows no open item and the top's `ir` is
open (a `tool:` row); the project's own flat-timing and current-density
checks fail; and `make signoff` from an empty build has not yet run at the
commit of these figures. No commit is tagged v1.0.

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

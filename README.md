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

<img src="runs/trk_top_route.png" width="480" alt="trk_top after routing">

The routed top (run 13): four slice abstracts around the middle band, the
40 um channel, the east band and the southeast keep-out, with the 200 um
east and west ring margins.

## RTL freeze

The RTL is frozen at commit 0b5165a. The slice outline that 52% starting
utilization gave then is a die of 1718.72 x 1286.30 um (core 1698.24 x
1262.52 um). From here on an RTL change needs a reason from a report, a
review or a failing test. The one change after freeze added 1,367 um2 of
cells, so the slice outline is now 1719.68 x 1286.30 um (core 1699.20 x
1262.52 um). The top die is 4279.68 x 3424.68 um since its ring margins were
widened to 200 um in run 13.

| change after freeze | reason | commit |
|---|---|---|
| the clock gates of the channel control registers and of the prompt and noise averages are open while the slice reset is asserted | signoff gatesim of run 11: BENCH FAIL from random starts 2 and 3, since gated registers saw no reset edge; gatesim passes at both levels in run 13 | b8e6614 |

## Targets and results

The design is not signed off. The hardened slice `trk_slice` is: its whole
`signoff run` of run 15 ended in SIGNOFF PASS (28 checks passed, the rest
not applicable), on the slice of run 13 after two ECO rounds on corner
parasitics. The top has not been signed off.

`make signoff` ran as one command in run 13 (flow at commits fb2ba42 to
73d85c3): the slice's whole sign-off run alongside the top's flow, the top's
whole run, and the own checks. The slice's run of run 13 ended in SIGNOFF
FAIL on its one setup miss of -0.187 ns and two pending rows with nothing
left under them. The top's run ended in SIGNOFF FAIL, and its DRC did not finish: its
back-end deck was stopped by the out-of-memory killer while other runs
shared the machine. Every miss of the top stands in signoff/pending with its figure, and the misses of the own checks
stand there under keys without a colon.

| target | limit | measured | run, commit |
|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 | signoff bench, run 13, 73d85c3 |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.989 cycles | signoff bench, run 13, 73d85c3 |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 | run 1, 9509da1 |
| setup, trk_slice, slow corner | not negative | +0.054 ns (-0.187 ns in run 13, -1.221 ns in run 12) | run 15, 93b826a |
| hold, trk_slice | not negative | +0.054 ns (fast corner) | run 15, 93b826a |
| DRC (with the extra rules), LVS, antenna, routing, trk_slice | clean | clean | run 15, 93b826a |
| static IR drop, trk_slice | 0.8% | 0.084% (1.0 mV) | run 15, 93b826a |
| setup, trk_top alone, slow corner | not negative | -0.585 ns in func (snapshot SRAM port A to the MBIST capture registers), -0.775 ns in mbist (port B) | run 13, 73d85c3 |
| hold, trk_top alone | not negative | -0.090 ns (one endpoint) | run 13, 73d85c3 |
| clock port skew, trk_top | 0.5 ns | 0.846 ns on clk_fab, 0.603 ns on clk_core | run 13, 73d85c3 |
| slew and capacitance, trk_top | Liberty's limits | 29 pins over slew, 8 over capacitance | run 13, 73d85c3 |
| flat timing, both levels linked | not negative | setup -0.585 ns (the top's snapshot SRAM path), -0.244 ns across the slice boundary, hold -0.090 ns; -2.904 ns on rst_core_n's bound in shift and mbist | own flat timing on run 13, 33233a8 |
| DRC, trk_top (main rules) | clean | not judged: the back-end deck ran out of memory, and no earlier run finished the top's DRC | run 13, 73d85c3 |
| routing, antenna, trk_top | clean | clean | run 13, 73d85c3 |
| LVS and level check, trk_top | clean | clean on run 13's top with run 15's slice GDS merged in (run 16); run 13 alone did not accept the slices, whose run 13 verdict was FAIL | run 16, 07e5bee |
| static IR drop, trk_top | 0.8% | 7.92% VDD, 5.22% VSS, the first run that draws the slices' current (0.96% and 0.97% in runs 11 and 12 without it) | run 13, 73d85c3 |
| current density | 70% of the LEF limit at 1.25x | slice: worst 0.238 of it, SRAM pins 0.009; top: 73 segments over, worst 6.34 times (a single-cut TopVia2 at the channel strap) | own check on run 13, 73d85c3 |
| power, trk_slice workload | | 54.98 mW | runs 13 (73d85c3) and 15 (93b826a) |
| cells, trk_slice | about 17,000 (ceiling 34,000) | 50,194 logic cells at synthesis, 60,922 placed | run 15, 93b826a |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 10,921 logic cells at synthesis, 17,056 placed | run 13, 73d85c3 |
| top outline | 1.25:1 | 4279.68 x 3424.68 um (1.2497) | run 13, 73d85c3 |
| slice starting utilization | 52% | 52.1%, core 1699.20 x 1262.52 um | run 13, 73d85c3 |
| testbench | every run passes, under 15 s together | 11 of 11 pass, 17.5 s together in the slice's run | run 15, 93b826a |
| gate-level testbench | passes from random starts | both levels pass all eleven runs on both netlists | run 13, 73d85c3 |
| coverage | 90% of lines and branches | slice modules 99.5% lines, 99.4% branches; top 98.4% and 97.7% | runs 13 (73d85c3) and 15 (93b826a) |
| mutants | 85% of 30, 70% of 20 in control | slice 28 of 30, control 19 of 20; top 24 of 30 (80%) | runs 13 (73d85c3) and 15 (93b826a) |
| scan, reset, MBIST on the final netlists | pass | all pass (scan 4,027 s, reset 79 s, MBIST of all 14 SRAMs 489 s) | own checks on run 13, 73d85c3 |

Runs 14 and 15 took run 13's routed slice through the route-stage ECO with
parasitics scaled per corner as signoff reads them, and then through a
second round that only resizes drivers over their limits. These rounds were
run by hand in build folders of their own from run 13's filled route, and
the final stage, the views and the sign-off run from make and signoff; the
Makefile now holds both rounds. The top was rebuilt from its clock tree on
run 14's slice views with the snapshot SRAMs' port A clock tapped ahead of
its capture registers, and has no sign-off run. Run 16 merged run 15's slice
GDS into run 13's top layout and passed the top's LVS, level and macro
checks.

The slice is about three times its estimate. Its arithmetic (the rotator's
four products, the arctangent, the 48-bit loop filters and the aiding
scaler's constant multiplies) is larger than the plan assumed, and the
specification's size section gives the figures. The runs are recorded in
[runs/](runs/README.rst).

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
| scripts/ | case generator, sine table generator, flow checks, cell count, layout picture |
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
make slice-report top-report   # placed timing by group
```

`make signoff` takes a few hours on 15 cores. Its own checks are the scan
shift, reset and MBIST simulations of the final netlists
(scripts/netlist_sim.py), flat timing of both levels linked
(scripts/flat_timing.py), the clock report (scripts/clock_report.py), the
current-density check on signoff's current files
(scripts/current_density.py) and the floorplan check on the routed databases
(scripts/check_floorplan.py).

The test command is `make ci`, which `.ci/run` calls. `build/` holds all
results and is not committed.

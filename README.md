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

The routed top (run 11): four slice abstracts around the middle band, the
40 um channel, the east band and the southeast keep-out.

## RTL freeze

The RTL is frozen at commit 0b5165a. The slice outline that 52% starting
utilization gives is a die of 1718.72 x 1286.30 um (core 1698.24 x
1262.52 um), and the top die is 4117.44 x 3296.16 um. From here on an RTL
change needs a reason from a report, a review or a failing test.

| change after freeze | reason | commit |
|---|---|---|
| the clock gates of the channel control registers and of the prompt and noise averages are open while the slice reset is asserted | signoff gatesim of run 11: BENCH FAIL from random starts 2 and 3, since gated registers saw no reset edge; the RTL testbench now passes all eleven runs from those starts | b8e6614, not yet through the flow |

## Targets and results

The design is not signed off. Both levels have been taken from the RTL to a
routed, filled database and a GDS by `make`, and each was put through a
whole `signoff run` (run 11, slice at commit 0b5165a, top at 57cd5cb). The
slice's run ended in SIGNOFF FAIL. The top's run was still in DRC three hours
on, so its DRC, LVS, RTL proof, mutant draw and level check are not counted;
every other check of it has its result below. Every miss stands in
signoff/pending with its figure, and the misses of the own checks stand there
under keys without a colon. `make signoff` has not yet been run as one
command. Its parts (`make top-final`, both signoff runs and the own checks)
were run one by one.

| target | limit | measured | run, commit |
|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 (code aid; carrier aid 16) | testbench latency run, run 3, 22e9ad3 |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.989 cycles | signoff bench, run 11, 0b5165a |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 | run 1, 9509da1 |
| setup, trk_slice, slow corner | not negative | -1.178 ns (71 endpoints), func and mbist | run 11, 0b5165a |
| hold, trk_slice | not negative | +0.043 ns (fast corner) | run 11, 0b5165a |
| setup, trk_top alone, slow corner | not negative | -0.110 ns (one endpoint) | run 11, 57cd5cb |
| flat timing, both levels linked | not negative | setup -1.178 ns, hold -0.083 ns; across the slice boundary -0.290 ns | own flat timing on run 11 |
| DRC, trk_slice | clean | 2 NW.b1 markers | run 11, 0b5165a |
| LVS, antenna, routing, trk_slice | clean | clean | run 11, 0b5165a |
| static IR drop, trk_slice | 0.8% | 0.21% (2.58 mV) | run 11, 0b5165a |
| static IR drop, trk_top | 0.8% | 0.96% VDD, 0.93% VSS | run 11, 57cd5cb |
| current density | 70% of the LEF limit at 1.25x | slice: worst 0.31 of it (a Metal1 rail), SRAM pins 0.010; top: worst 0.66 (a single-cut TopVia2), slice straps with their through-current 0.17 | own check on run 11 |
| power, trk_slice workload | | 57.6 mW | run 11, 0b5165a |
| cells, trk_slice | about 17,000 (ceiling 34,000) | 50,050 logic cells at synthesis, 61,565 placed | run 11, 0b5165a |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 10,761 logic cells at synthesis | run 1 |
| top outline | 1.25:1 | 4117.44 x 3296.16 um (1.249) | run 11, 57cd5cb |
| slice starting utilization | 52% | 52.1%, core 1698.24 x 1262.52 um | run 11, 0b5165a |
| testbench | every run passes, under 15 s together | 11 of 11 pass, 16.3 s together | run 6, f45c6d3 |
| gate-level testbench | passes from random starts | trk_slice passes; trk_top fails from two of three random starts | run 11 |
| coverage | 90% of lines and branches | slice modules 92.1% lines, 92.7% branches | run 11, 0b5165a |
| mutants | 26 of 30, 14 of 20 in control | top 24 of 30; slice draw 18 of 30, control 16 of 20 | runs 6, 11 and 12 |
| scan, reset, MBIST on the final netlists | pass | all pass | own checks on run 11 |

A second pass with the fixes that run 11 called for (run 12, commits
d008d33 and f905cc0) cleared the top's supply short and the slice's SRAM
output capacitance, and cut the top's slew and capacitance misses from 69
and 46 pins to 4 and 17. The slice's setup miss stayed (-1.221 ns), since
it lies in the logic of the DLL divider step, and the top's antenna misses
grew to 74 nets. The slice had a whole signoff run in that pass, the top
only its layout and timing groups.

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

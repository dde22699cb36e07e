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

<img src="runs/trk_top_place.png" width="480" alt="trk_top after placement">

The placed top (run 5): four slice abstracts around the middle band, the
40 um channel, the east band and the southeast keep-out.

## Targets and results

The design is not signed off. This is the trial netlist: both levels are
placed, and the slice has been through its clock tree and global route
(run 7, setup -0.322 ns and hold +0.050 ns with estimated parasitics, no
overflow). Nothing is routed in detail yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| aid latency, L1 prompt to L5 aid words | at most 19 cycles | 17 (code aid; carrier aid 16) | testbench latency run, run 3, 22e9ad3 |
| pilot dump at saturation | 16 / NumBinRot cycles | 15.996 cycles | testbench workload run, run 3, 22e9ad3 |
| bin rotators per slice (NumBinRot) | 1 to 2 | 1 | run 1, 9509da1 |
| placed setup WNS, trk_slice, slow corner | no worse than -0.42 ns | -0.048 ns | run 5, f3952f9 |
| placed setup WNS, trk_top, slow corner | no worse than -0.42 ns | clk_core -0.242 ns, clk_fab +0.264 ns | run 5, f3952f9 |
| placed hold WNS, fast corner | not negative | slice +0.001 ns, top +0.024 ns | run 5, f3952f9 |
| cells, trk_slice | about 17,000 (ceiling 34,000) | 49,934 logic cells at synthesis, 58,379 placed | run 5, c536ae4 |
| cells, trk_top own | about 11,000 (ceiling 22,000) | 10,761 logic cells at synthesis, 14,113 placed | runs 1 and 5 |
| placed cells in all | about 79,000 | 247,629 | run 5, f3952f9 |
| top outline | 1.25:1 | 3927.8 x 3145.0 um (1.249) | run 5, f3952f9 |
| slice starting utilization | 52% | 52%, core 1693.4 x 1258.7 um | run 5, f3952f9 |
| testbench | every run passes, under 15 s together | 11 of 11 pass, 16.3 s together | run 6, f45c6d3 |
| coverage | 90% of lines and branches | 98.0% lines, 97.5% branches | sign-off coverage check, 22e9ad3 |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, control 18 of 20; six survivors listed as pending | run 6, f45c6d3 |
| static IR drop, current density | 2%, 70% of the LEF limit | not run | |
| DRC, LVS, routed timing | clean | not run | |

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
make top-place   # both levels from RTL through placement
make slice-report top-report   # placed timing by group
```

The test command is `make ci`, which `.ci/run` calls. `build/` holds all
results and is not committed.

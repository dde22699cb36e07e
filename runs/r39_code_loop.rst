Run 39: the second-order code loop, and the closing hold loop
=============================================================

Two changes went into one layout of both levels.

The DLL sent its integrator as the L1 code word. The correlator bank
integrates the code word into code phase, so the loop had two integrators
and no zero: its code phase error swung without decay at every kc. A
closed loop of the model, with the signal 0.2 chip ahead at a code
Doppler of 3 Hz / 1540 and each word acting on the next 1 ms period, read
these largest errors over the last 100 of 800 periods::

   kc        14     16     18     20     22     24     26     28
   error   0.200  0.200  0.200  0.200  0.201  0.203  0.214  0.286  chip

The code word is now ``V = C + (e_dll << kd)`` with the integrator ``C``
kept in state words 4 and 5, and ``kd`` a new field of the gains register
(Specification, section Loop filters). The update engine adds the
proportional term after it has written ``C`` back, with the adder that
forms ``C``. At kc 19 and kd 24 the same model loop settles to 3e-5 chip
(tests/test_model.py). The testbench's codeloop run closes the loop
through the RTL: on the loop before the mend it failed with a code phase
error of 0.200 chip over the last 100 of 400 periods, and on the mend it
read 0.000027 chip, with the carrier phase error under 0.00035 rad and
the mean W at 3.20004 Hz for 3.2 Hz. The cases' expected words were
generated again from the mended model; their inputs are unchanged.

Hold was repaired in the first ECO round of each level's route stage
alone. The later rounds resize gates, buffer slow drivers (slice), move
port registers and add clock and SRAM output buffers (top), and route
the changed nets again, so they can take hold slack that no later repair
sees: run 38's top failed signoff's hold by 0.029 ns at the fast corner
at u_snap_1 A_DIN[16]. Each level's route stage now ends with a loop that
extracts the last round's database, checks hold at slow, typ and fast on
it (flow/lib/hold_check.tcl) and, while any corner reads under 0.02 ns,
runs a hold-only ECO round and extracts and checks again, three rounds at
most; the stage fails if hold still misses. On a copy of run 38's top
the loop read the miss, then +0.002 ns at fast after one round, since the
rerouted bit 16 changed the coupling of bit 27 from 121 to 82 fF, and
+0.059 ns after the second, with setup unchanged (+0.162 ns at slow in
the flow's extraction) and four delay cells added. Run 38's slice passed
the first check at +0.048 ns and is kept as it was.

Run 39: make signoff at 2197242
-------------------------------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` ran from an
empty build folder in a clean checkout of 2197242 from 06:14 to 09:27
(3 h 13 min), on a machine with 15 cores and 47 GB, with nothing else
running beside it. It ended with exit status 0.

The slice's route stage read, on each round's own extraction, setup
-0.219 ns before the first ECO round, -0.070 ns before the second and
-0.017 ns before the third, which buffered eight slow drivers; the hold
loop's first check then read::

   trk: hold slow 0.201 ns, 0 endpoints under 0.020 ns, setup 0.079 ns
   trk: hold typ 0.113 ns, 0 endpoints under 0.020 ns, setup 1.275 ns
   trk: hold fast 0.048 ns, 0 endpoints under 0.020 ns, setup 1.905 ns
   trk: hold check passed

and the top's, after its two ECO rounds (-0.431 ns and -0.096 ns at their
start) and the port register stage::

   trk: hold slow 0.190 ns, 0 endpoints under 0.020 ns, setup 0.134 ns
   trk: hold typ 0.107 ns, 0 endpoints under 0.020 ns, setup 2.058 ns
   trk: hold fast 0.053 ns, 0 endpoints under 0.020 ns, setup 3.088 ns
   trk: hold check passed

so neither level needed a hold round, and each level's 5_route database
is its last ECO round's.

Both whole signoff runs passed. The lock check is not applicable in a
checkout outside the project's folder, where no locked copy lies beside
it; ``signoff lock`` passes in the project's own checkout.

================================ ============================== ==============================
figure                           trk_slice                      trk_top
================================ ============================== ==============================
verdict                          SIGNOFF PASS, 28 checks        SIGNOFF PASS, 29 checks
setup, slow                      +0.079 ns                      +0.181 ns func and mbist,
                                                                +3.055 ns shift
hold, fast                       +0.048 ns                      +0.053 ns (u_dump_dist scan
                                                                path)
clock slew, typical              59.25 ps                       124.51 ps
port skew, slow                  0.221 ns                       0.261 ns clk_core, 0.018 ns
                                                                clk_fab
power, workload                  40.204 mW                      183.682 mW (goal 225)
IR drop                          VSS 0.062%, VDD 0.058%         VDD 0.429%, VSS 0.424%
DRC                              clean with the extra rules     clean (1,486 s)
                                 (3,037 s)
LVS, routing, antenna            clean                          clean
coverage, lines and branches     99.5%, 99.5%                   98.5%, 97.8%
mutants, all and control         28 of 30, 19 of 20             27 of 30, 18 of 20
logic cells at synthesis         50,459                         12,513
placed cells                     61,060                         18,941
final database sha1              c1ad3d97                       f408f74f
================================ ============================== ==============================

The slice's mutant survivors were trk_slice_bist's launched inverted,
trk_slice_cfg's cfg_ack without reset and trk_cohacc's ops[63] stuck at 0;
the top's were u_ahb_regs.mbist_active stuck at 0 in the cfg bridge, a
snapshot SRAM's BIST write enable stuck at 1, trk_cohacc's read_hit
(all), and slice 3's bist_active and the MBIST engine's two_op (control).
The draw passed at both levels; each survivor stays listed in the test
plan until a test catches it.

Every own check passed: the antenna check with the stricter deck (slice
858 s and 3.2 GB, merged top 2,633 s and 5.5 GB, no gate over 200), the
scan shift (2,700 s), reset (56 s) and MBIST (479 s) simulations of the
final netlists, flat timing (setup +0.050 ns, hold +0.044 ns, rst_core_n
+3.062 ns, +0.152 ns across a slice boundary), the clock report, current
density (slice worst 0.214, top worst 0.699 of the limit), the floorplan
checks and the held data check.

``signoff run --release`` then gave SIGNOFF PASS at the slice (29 checks)
and at the top (30 checks), each with its own output
folder. The slice's views of run 39 read, at the first entry of each
table, clock to output of 1.020 to 1.302 ns at fast, 1.485 to 1.972 ns at
typ and 2.327 to 3.175 ns at slow over its 102 arcs.

Against run 38, the slice's setup rose by 0.019 ns and its power fell by
0.20 mW with 205 more logic cells (the proportional path of the code
loop), and the top's power fell by 1.2 mW with the slices'; the top's
hold went from -0.029 ns to +0.053 ns. In this new layout the hold loop
found every corner above its guard at the first check, so the loop's
repair was not exercised inside run 39; it was on the copy of run 38's
top above.

After the whole runs, in the same checkout and build folder: ``make
handoff`` built every view (exit 0), ``make power-breakdown`` passed,
``make pictures`` drew runs/trk_top_route.png and runs/trk_top_ir.png, and
``make mode-power`` (587 s at 4 threads) gave the top 169.3 mW in idle,
143.9 mW in scan shift and 258.3 mW in MBIST, 1.41 times the workload, as
in run 34 (integration notes, sections Power by mode and Open items).

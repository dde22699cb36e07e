Runs 14 to 16: slice timing on corner parasitics
================================================

Run 13's slice read +0.057 ns on the flow's extraction and -0.187 ns at
signoff. The flow's SPEF was nominal, and signoff reads the slow corner with
the extraction's capacitance times 1.12 and the fast corner times 0.88. The
extraction step now writes all three (commit 99f1994), and the route-stage
ECO reads the slow and fast files and repairs setup to a 0.1 ns margin. On
run 13's routed slice the ECO then started from the same figure as signoff::

   worst slack max -0.182          (flow, slow parasitics, before the ECO)
   final | ... | 0.075 | ... | u_disc.dll_pair_denominator\[23\]$_DFFE_PN0P_/D

The ECO was run by hand from run 13's filled route in a build folder of its
own, with the final stage and the views from make. The detailed route was
not repeated, since its inputs had not changed.

Run 14 is that slice. Its sign-off run was stopped during DRC, once its
timing groups had reported::

   PASS  slack        57 of 57 items passed
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout25611/X 326.9 fF (at most 300)

Setup was +0.054 ns and hold +0.054 ns. The one capacitance miss is a
placement fanout buffer (sg13g2_buf_1) whose net grew in the ECO's rerouting.
A second ECO round that only resizes drivers over their limits, on the first
round's own extraction, now follows the first (commit 93b826a). It changed
one cell and rerouted two nets::

   trk: fanout25611 sg13g2_buf_1 to sg13g2_buf_2
   trk: round 0 upsized 1 drivers of overloaded pins

Run 15 is the slice after that round, with a whole sign-off run.

::

   SIGNOFF PASS trk_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

========================== ======================== ========================
check                      run 13                   run 15
========================== ======================== ========================
setup, slow corner         -0.187 ns, 23 endpoints  +0.054 ns
hold, fast corner          +0.054 ns                +0.054 ns
capacitance                clean                    clean
DRC, with the extra rules  clean                    clean (4,058 s)
LVS, antenna, routing      clean                    clean
gate-level testbench       pass                     pass, all eleven runs
mutants                    28 of 30, 19 of 20       28 of 30, 19 of 20
coverage                   99.5% / 99.4%            99.5% / 99.4%
power, IR drop             54.98 mW, 0.084%         54.98 mW, 0.084%
========================== ======================== ========================

The run wrote runs/signoff.csv. The layout picture runs/trk_slice_route.png
is this slice.

The top was also rebuilt from its clock tree on run 14's slice views, with
the snapshot SRAMs' port A clock held off the tree and tapped ahead of its
capture registers, as in the slice. The lead came out at 0.43 ns at the slow
corner (0.73 to 0.94 ns behind in run 13). That top has no sign-off run. The
flow's last repair ended at -0.362 ns on port B's MBIST capture registers,
which the mbist mode times from clk_core through the port B clock mux.

Run 16 merged run 15's slice GDS into run 13's top layout (the slice's
abstract is the same file in both runs) and ran the top's LVS, level and
macro checks on it (``--only``, with the slice's run 15 report named). All
passed, and each check failed only on the run 13 pending row that no longer
had anything under it; those rows have been removed::

   PASS  macros       11 of 11 items passed
   FAIL  lvs          11 of 12 items passed
           fail pending/inside/trk_slice: nothing fails under the pending row ...
   FAIL  levels       1 of 2 items passed
           fail pending/trk_slice: nothing fails under the pending row ...


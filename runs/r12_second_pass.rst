Run 12: second pass with the fixes of run 11
=============================================

Both levels were rebuilt in a second build folder with the fixes that run 11
called for (commits d008d33 and f905cc0): rows 2.5 um from an SRAM's long
edges, a tap stub that clears the other net's TopMetal1 feed, and the
route-stage ECO with a 20% margin on capacitance and slew. The ECO was first
run in two rounds. The second round stopped the slice's build in
repair_timing::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_disc.noise_channel\[1\]$_DFFE_PN...
   Error: eco.tcl, 32 RSZ-0074

The flow was set back to one round (the margins stay), and the slice went on
from the first round's database, which is what one round gives. The slice
then had a whole ``signoff run`` from a copy of its configuration that only
points at the second build folder, with ``--record``. The top had the layout
and timing groups only (``--only``), because its first whole run was still
in DRC.

Slice
-----

The ECO started from a worse route than run 11, because the row change moved
the placement. Its first round found one capacitance violation and three
fanout violations, and setup repair ended at -0.734 ns on its estimate::

   worst slack max -1.117         (extracted, before the ECO)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -1.012         (extracted, after the ECO)

::

   SIGNOFF FAIL trk_slice (not signed off): 24 passed; failed: electrical, record; open: mutants, drc, slack

================================ ======================= =======================
check                            run 11                  run 12
================================ ======================= =======================
setup, slow corner               -1.178 ns, 71 endpoints -1.221 ns, 147 endpoints
capacitance                      84.7 fF at A_DOUT       clean
fanout                           clean                   16 at a clock buffer of
                                                         u_disc.g_stage[2]
drc                              2 NW.b1 under the banks 2 NW.b1 at the banks'
                                 (x = 1315.4 um)         west corners
                                                         (x = 923.32 um)
routing, antenna, grid, lvs      clean                   clean
power                            57.6 mW                 58.0 mW
mutants                          18 of 30                18 of 30
================================ ======================= =======================

The record check failed only on a pending row that no longer had anything
under it, and the run wrote runs/signoff.csv. The rows' 2.5 um keep-off
in y cleared the NW.b1 markers under the banks, but the keep-off of 1 um in x
leaves the end of the row below each bank 1.44 um from the SRAM's corner.
The keep-off is now 2.5 um in x as well, which has not been run.

The worst path is still in u_disc, now from noise_channel to the DLL pair's
denominator. The DLL normalization and its divider step take about 6 ns of
logic at the slow corner, and neither repair nor the ECO can take a whole
nanosecond out of it. The next fix belongs in the RTL or in the constraints,
with a proof: the divider's steps are only consumed once per DLL update.

Top
---

==================== =================================== ===================================
check                run 11                              run 12
==================== =================================== ===================================
routing              VDD to VSS short at the VSS tap     clean
antenna              14 nets, worst ratio 447.84         74 nets, worst cfg_rdata[1] 977.98
slew, slow corner    69 pins, worst 3.118 ns             4 pins, worst 2.608 ns
capacitance, slow    46 pins, worst 433.2 fF             17 pins, worst 408.7 fF
setup, slow corner   -0.110 ns (nco_ready)               -0.359 ns (u_rst_core_sync to the
                                                         rst_core_n pin of u_slice_1)
clock slew, typical  231 ps, 17 pins                     304 ps, 28 pins
static IR drop       0.96% VDD, 0.93% VSS                0.97% VDD, 0.94% VSS
==================== =================================== ===================================

The short is gone and the ECO's margin removed most slew and capacitance
misses. The antenna misses sit on nets from slice outputs (cfg_rdata) and
dump distribution to wire buffers far away, which the flow's antenna repair
does not see. The clock slew misses are on the cfg bridge's registers, fed
by a long leaf net in the band. The IR drop does not move with routing, and
needs more supply in the band's west end.

Run 9: the slice routed, with a timing ECO on extracted parasitics
===================================================================

The slice was rebuilt from the RTL with the pilot input register (commit
1031487) by ``make slice-grt`` and ``make slice-final`` on eight and ten
cores. Global route skips its repair, and the route stage ends with a timing
ECO: the routed database is extracted with the kit's extraction model in a
session of its own, timing is repaired on those parasitics at both corners,
every net of a new, resized or moved cell is stripped of its wires, and the
changed nets are routed again before fill. Timing is at the slow corner with
5% derate and 3% setup uncertainty, hold at the fast corner.

==================================== ========== ========== ===============
stage                                setup WNS  hold WNS   other
==================================== ========== ========== ===============
synthesis                                                  50,074 logic
                                                           cells, 7,901
                                                           flops
placement and repair                 +0.005     +0.002     core 52%
clock tree and repair                -0.050     +0.050     TNS -0.050
global route (estimated)             -0.934     +0.013     TNS -162,
                                                           no overflow
detailed route, extracted            -0.079     -0.015     TNS -0.176
ECO on the routed database           +0.006     +0.051     319 nets
                                                           rerouted
==================================== ========== ========== ===============

Clock tree
----------

::

   trk: clk_core slow insertion mean 2.308 min 2.134 max 2.512 spread 0.377 ns, 7901 registers
   trk: u_bank_even.u_macro slow A_CLK 1.849 ns, 64 capture registers 2.268 to 2.314 ns, lead 0.444 ns
   trk: u_bank_odd.u_macro slow A_CLK 1.850 ns, 64 capture registers 2.159 to 2.338 ns, lead 0.464 ns
   trk: u_state.u_macro slow A_CLK 1.842 ns, 32 capture registers 2.296 to 2.313 ns, lead 0.457 ns

With the pilot input register the clock-gate skew of run 8 costs no more
than 50 ps after repair. The u_in to u_wipe group of run 8 is gone, and the
worst endpoints at global route are the arctangent stages and the bin
rotator, within the global route's pessimism.

Detailed route
--------------

The router needed eight passes and 47 minutes on ten cores, with 15,340,
3,382, 2,883, 130, 26, 4, 4 and 0 violations. The antenna check then found
five nets, repaired with seven diodes, and four more passes (54, 3, 4, 0)
cleared the route again.

The first ECO extracted the parasitics in the ECO session itself. The
extraction dropped the router's patches from the wires it read, and the
router then reported 33 non-orthogonal wires (DRT-1010) on the nets around
them, so extraction now runs in a session of its own and the ECO only reads
its parasitics. Before that, a version that extracted without annotating
the timer had read +0.772 ns of setup slack on ideal wires.

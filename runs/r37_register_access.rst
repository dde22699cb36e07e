Runs 37 and 38: register accesses, and the slice's third ECO round
==================================================================

Release 1.2 carries two mends of how register accesses meet the rest of
the block, besides the clock tree of runs 34 to 36. A cfg write of a state
word that a loop update had read and not yet written back was overwritten
by the write-back. The ordering run, new in the testbench, saw the write
lost at offsets -7 to 0 of word 0 against an L1 prompt and at 14 to 18 of
word 4 against a DLL pair. The loop now holds such a write until the
write-back (Interface, section cfg bus). The request fields of a register
access, its answer and the MBIST fail bits were reset by the domain that
holds them while the other domain could still take them. They now have no
reset (Clocks, resets and test, section Clock-domain crossings). Both
mends change trk_loop in the slice and trk_cfg_bridge and trk_mbist_ctrl
in the top, so both levels were built again.

Signoff's crossings check passed on the synthesized netlist of release
1.1's RTL with the reset entry narrowed to the synchronizers' release, as
it does on release 1.2's, because it does not judge reset-domain crossings.
scripts/held_data_reset.py now checks that the 93 registers of the
qualified crossings have their reset pins tied high. It failed on release
1.1's synthesized netlist with all 93 on a reset net::

   FAIL u_cfg_bridge.held_addr: 13 of 13 registers have an asynchronous reset or set
        u_cfg_bridge.held_addr[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) RESET_B on rst_fab_sync_n
   FAIL u_cfg_bridge.resp_rdata: 32 of 32 registers have an asynchronous reset or set
   FAIL u_mbist_ctrl.fail: 14 of 14 registers have an asynchronous reset or set
   HELD DATA RESET FAIL

and passed on release 1.2's.

Run 37: make signoff at da4d2cc
-------------------------------

``make NUM_CORES=12 SIGNOFF="signoff run -j 6" signoff`` ran from an
empty build folder in a clean checkout of da4d2cc from 23:58. The slice
reached its final database at 00:49 and its signoff run reported its
timing at 01:10::

   fail setup/func/slow_1p08V_125C: -0.27488 ns (at least 0), nco_ready to u_out.nco_data[0]$_DFFE_PN0P_/D; 22 of 16268 endpoints miss, by 1.095 ns in all

Every other check that had finished passed: design, size, structure,
placement, antenna, grid, the bench (14 items), equivalence, parasitics,
electrical, crossings, corners, coverage, routing, LVS, exceptions,
clocks, constrained and sdc. The run was stopped at 01:32, during the
slice's DRC, gate-level bench and mutants and the top's global route, once
the cause was known.

The 22 endpoints formed two groups. Eight were u_out's output registers,
whose load select comes from nco_ready: an sg13g2_a221oi_1 drove 69 fF of
wire to its register at 1.39 ns of slew and took 1.18 ns, and the kit has
no stronger a221oi. Fourteen were u_wipe's theta registers, behind an
sg13g2_nor4_2 of 0.66 ns slew and two sg13g2_o21ai_1. The route stage's
ECO rounds could not mend either group: the first round's rebuffering
failed on those nets (RSZ-0075) and the second only resizes::

   first round    -0.421 ns -> -0.285 ns  (135 endpoints at the start)
   second round   -0.347 ns -> -0.268 ns  (each on the round's own extraction)

The slice now has a third round, on the second round's extraction, which
puts an sg13g2_buf_4 beside every gate other than a buffer whose output
slew exceeds 0.35 ns on a path within 0.1 ns of failing, before the
resize (7d88549). Tried on run 37's routed slice, it buffered 19 drivers
(13 sg13g2_a221oi_1 and an a22oi_1 of u_out, u_wipe's nor4_2, three
o21ai_1 and an xnor2_1), and the flow's extraction of the result, which read 0.12 ns
worse than signoff's on run 37's slice, left no endpoint under 0 at the
slow corner.

The rest of run 37's slice is as run 38 rebuilt it, since the flow
repeated every stage up to the second ECO round bit for bit (the routed
database of 5_2_route has the same checksum in both runs).

Run 38: make signoff at 7d88549 on run 37's global route
--------------------------------------------------------

Run 38 is the same command at 7d88549 in a build folder that held run
37's slice stages up to global route, whose inputs are unchanged. It is
not a run from an empty build. It started at 01:33 with the slice's
detailed route.

The slice's flow ended at 02:14. Its third ECO round buffered the same 19
drivers as the trial and ended at +0.020 ns on the second round's
extraction.

- trk_slice, whole signoff run with ``--record`` (02:14 to 03:01):
  SIGNOFF PASS, 28 checks. Setup +0.060 ns at the slow corner, hold
  +0.048 ns at the fast corner, clock slew 64.3 ps, port skew 0.223 ns,
  IR drop 0.063% on VSS and 0.056% on VDD, DRC with the extra rules
  (2,843 s) and LVS clean, power 40.40 mW, mutants 26 of 30 and 19 of 20.
- The slice's run list in designs/trk_slice.json still held the first
  eleven runs, so its bench, gate-level bench, coverage and mutants left
  out the ordering run, and one of the mutants drawn in the new hold
  logic survived::

     survivor 5 (all): rtl/trk_loop.sv:385: 'l1_channel == cfg_mem_addr[7:4]' stuck at 0, in the logic of u_loop.carrier_hold

  b3ea2fc adds the run, and the slice's whole signoff run was made again
  on the same databases from a checkout of that commit.
- The antenna check read 200.6 at one sg13g2_buf_1 input of the slice,
  from Metal4, which OpenROAD's check and the kit's deck pass. The
  signoff command's help lets up to 220 stand, and b3ea2fc lists the
  gate in flow/trk_slice/antenna_allow.txt, which the check now reads. The
  check was repeated on the same report with that file and passed.
- trk_top, whole signoff run with ``--record`` at 7d88549 (03:06 to
  04:13): SIGNOFF FAIL, 25 checks passed. The design fails hold at one
  endpoint::

     fail hold/func/fast_1p32V_m40C: -0.029438 ns (at least 0), u_snapshot.buffer_wdata[16]$_DFFE_PN0P_/Q to u_snap_1.u_macro/A_DIN[16]; 1 of 5768 endpoints miss, by 0.02944 ns in all

  and -0.010 ns at typical, in every mode. The route stage's first ECO
  round read the endpoint at -0.020 ns and repaired it with the other 23
  (21 hold buffers), and the second round's extraction read -0.029 ns once
  the changed nets were routed again. That round only resizes, and the
  port round after it does not time hold, so nothing repaired it again.
  Setup is +0.168 ns in mbist, +0.216 ns in func and +1.996 ns in shift,
  clock slew 137.22 ps, port skew 0.243 ns on clk_core, and the crossings
  check passes with the narrowed reset entry (13 items).
- The same run failed DRC, LVS and the level check for reasons outside the
  design. The slice's second whole run, begun a minute after the top's,
  emptied the slice's output folder, so LVS and the level check found no
  slice verdict and the power check counted no slice power (23.3 mW); and
  the out-of-memory killer stopped a KLayout DRC deck of the top beside
  that run's DRC. Runs of LVS and the level check (both pass), of power
  and IR drop (184.9 mW, IR drop 0.41% on VDD and 0.43% on VSS) and of
  DRC (clean, 1,612 s) were made alone afterwards. runs/signoff.csv keeps release 1.1's
  figures for the top, since the whole run recorded the power without the
  slices.
- Own checks on run 38's databases: the scan shift (3,353 s), reset
  (65 s) and MBIST (501 s) simulations, the clock report, the
  current-density check (the top again on the later IR run: worst 0.511
  of the limit), the floorplan checks and the held data check passed.
  Flat timing failed on the same hold endpoint (-0.029 ns); setup is
  +0.101 ns and rst_core_n has +3.328 ns. The antenna check failed on
  two gates, 200.6 in the slice and 200.2 in the top, which
  flow/lib/antenna_allow.txt now lists; read again with that file, both
  reports pass.

Before and after
----------------

Power is signoff's at the workload, typ 1.20 V 25 C.

=========================== ================= ================= =================
figure                      run 36 slice,     run 37            run 38
                            run 34 top
=========================== ================= ================= =================
slice setup (slow)          +0.025 ns         -0.275 ns         +0.060 ns
slice hold (fast)           +0.048 ns         not reached       +0.048 ns
slice power                 40.34 mW          not reached       40.40 mW
top setup (slow)            +0.110 ns         not reached       +0.168 ns
top hold (fast)             +0.056 ns         not reached       -0.029 ns
top power                   179.8 mW          not reached       184.9 mW
top IR drop VDD / VSS       0.40% / 0.41%     not reached       0.41% / 0.43%
=========================== ================= ================= =================

Not done: a run from an empty build of 7d88549 or later, the hold repair
at the top, the release runs, ``make handoff``, ``make power-breakdown``
and ``make mode-power`` on run 38, and the layout picture of run 38.

Run 8: slice clock tree and global route, and the pilot input register
======================================================================

The slice was rebuilt from RTL at commit d2fa44b with the scan order that
keeps each synchronizer's two stages together, and taken through
``make slice-grt`` on eight cores. Global route no longer repairs timing
(``SKIP_INCREMENTAL_REPAIR``), because repair on global-route parasitics had
run for over half an hour in this run without converging. Timing is at the
slow corner with 5% derate and 3% setup uncertainty, hold at the fast corner.

Clock tree
----------

::

   trk: clk_core slow insertion mean 2.366 min 2.178 max 2.559 spread 0.380 ns, 7846 registers
   trk: u_bank_even.u_macro slow A_CLK 1.923 ns, 64 capture registers 2.236 to 2.375 ns, lead 0.417 ns
   trk: u_bank_odd.u_macro slow A_CLK 1.964 ns, 64 capture registers 2.182 to 2.425 ns, lead 0.371 ns
   trk: u_state.u_macro slow A_CLK 1.934 ns, 32 capture registers 2.337 to 2.345 ns, lead 0.407 ns

The 87 clock gates are sinks of a tree of their own, which the tree builder
balances against the register tree at the gates' clock pins. It does not
count the gate and the two or three buffer levels below it, so the 3,269
gated registers arrive about 0.37 ns after the ungated ones. A second build
with ``-delay_buffer_derate 0`` gave the same tree. After the tree, setup
read -0.801 ns at the gate enables of ``u_loop``; repair brought it to
-0.401 ns, where over a thousand further passes left it.

Global route
------------

Global route had no overflow. On global-route parasitics, setup read
-2.013 ns with a TNS of -400 ns, and hold +0.017 ns. The endpoints below
-0.2 ns, grouped by the units of start and end point:

============== ========== =========
path           endpoints  worst (ns)
============== ========== =========
u_in to u_wipe 365        -2.013
u_disc         129        -0.961
u_loop         85         -0.803
u_disc to      83         -0.710
u_loop
u_in to u_disc 24         -0.854
u_aid          16         -0.509
u_cohacc       15         -0.994
============== ========== =========

::

   Startpoint: u_in.g_pilot_entry[0].entry[50]$_DFF_PN0_
   Endpoint: u_wipe.theta[191]$_DFFE_PN0P_
   ...
   1    0.096    1.288    1.113    6.512 ^ _158327_/Y (sg13g2_nor4_2)
   ...
                                    -0.268   slack (VIOLATED)   (after the tree, before repair)

The path runs from a pilot queue entry through the queue's read mux to the
channel number, indexes the channel's state in ``trk_wipe`` (16 to 1 muxes
of the period count, integration length and theta), compares the period
count with the integration length and writes theta of all 16 channels. It
launches from a gated queue register, 0.37 ns late. Global-route wires put
it 2 ns short, beyond what repair can recover. The other groups are within
about 0.4 ns of closing once the global-route pessimism of about 0.6 ns is
removed by extraction.

Fix
---

``trk_wipe`` now registers each pilot record in an input stage with a
bypass-free ready (the stage takes a record when it is empty or being
emptied), so the channel number that indexes the state comes from a
register. The pilot path gains one cycle. All eleven testbench runs pass,
with the pilot dump at 15.989 cycles and the aid latency at 17 cycles. The
detailed route of this run was stopped during pin access and the slice
rebuilt from the changed RTL (run 9).

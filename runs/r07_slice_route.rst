Run 7: clock tree and routing of the slice
==========================================

The placed slice of run 5 was taken through ``make slice-cts``,
``make slice-grt`` and the start of ``make slice-route`` with four cores. The tree was built with leaf clusters of
8 and a buffer distance of 100 um, and timing was repaired after it through
the post-tree hook, with the constraints read again against the built tree.
Global route used the flow's layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) and then repaired slew, capacitance, setup, hold and
antennas on global-route parasitics. Timing is at the slow corner with 5%
derate and 3% setup uncertainty, hold at the fast corner. Parasitics are
estimated from placement after the tree and from global routes after global
route. No extraction has been made.

SRAM clock
----------

Before the tree is built the pre-tree hook moves A_CLK and A_BIST_CLK of each
SRAM onto a net of its own, so that the tree builder does not balance the
macros against the registers. Once the tree is built, the post-tree hook
finds each SRAM's capture registers, walks up the tree above the register
nearest their mean arrival, and feeds the SRAM's clock net through one
``sg13g2_buf_8`` from the tree net that puts A_CLK closest to 0.4 ns ahead.
Nets behind a clock gate and nets that already drive 8 loads are never
taken. The tap is about one tree level coarse, so the lead comes out between
0.35 and 0.43 ns at the slow corner. At the fast corner, where every delay is
shorter, it is about 0.15 ns.

::

   trk: u_bank_even.u_macro clock from clknet_4_13_0_clk_core_regs, 0.345 ns ahead of 64 capture registers
   trk: u_bank_odd.u_macro clock from clknet_4_11_0_clk_core_regs, 0.360 ns ahead of 64 capture registers
   trk: u_bank_even.u_macro slow A_CLK 1.796 ns, 64 capture registers 2.043 to 2.203 ns, lead 0.367 ns
   trk: u_state.u_macro slow A_CLK 1.763 ns, 32 capture registers 2.183 to 2.200 ns, lead 0.428 ns

The first tap run stopped with ``trk: no capture registers on
u_state.u_macro``. Placement repair had put an ``sg13g2_buf_4`` on every
read data net of the state SRAM and on 51 of the 64 of bank odd, because the
SRAM outputs have a 0.06 pF capacitance limit. The hook now follows buffers
from A_DOUT to the registers. The buffers stay in the read path, which is
therefore not a bare pin-to-register connection as planned.

Clock tree
----------

================================ ============ ============
figure                           slow         fast
================================ ============ ============
mean insertion delay (ns)        2.312        1.282
register arrival spread (ns)     0.287        0.161
same, on global routes (ns)      0.304        0.129
================================ ============ ============

The tree has 2,027 buffers below a ``sg13g2_buf_16`` root, 12 to 13 levels
on the register tree and 6 on the tree of the 87 clock gates. The spread is
taken over all 7,846 register clock pins, as signoff measures the mean.

After the tree, setup at the slow corner read -0.510 ns, mostly at clock gate
enables. Repair brought it to -0.093 ns with 16 buffers and 80 resized cells,
and inserted 194 hold buffers. The worst endpoints are the gate enables of
two pilot queue entries and three bits of ``u_out.nco_data``::

   u_in.g_pilot_entry[1].u_gate.u_cell/GATE (sg13g2_slgcp_1)    9.171    9.264   -0.093 (VIOLATED)
   u_out.nco_data[27]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.892    9.965   -0.073 (VIOLATED)

Global route
------------

Global route has no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          163242         98934           60.61%             0 /  0 /  0
   Metal3          286919        163175           56.87%             0 /  0 /  0
   Metal4          404174         91544           22.65%             0 /  0 /  0
   Metal5          485724         58052           11.95%             0 /  0 /  0
   Total          1340059        411705           30.72%             0 /  0 /  0

The wire length is 4.12 m. Metal2 and Metal3 carry most of the demand, as
the adjustments intend, and Metal5 over the SRAMs is almost free.

On global-route parasitics, setup read -0.920 ns over 782 endpoints before
repair, mostly in the arctangent stages of ``u_disc``. Repair took 506 s and
left -0.268 ns over 25 endpoints (556 buffers, 458 resized cells). Antenna
repair then found 82 violations and cleared them with 97 diodes, and power
recovery followed. The final figure is -0.322 ns, TNS -6.914 ns::

   u_disc.g_stage[1].stage_reg[47]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.811   10.132   -0.322 (VIOLATED)
   u_disc.l5_pair_denominator[18]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.921   10.215   -0.294 (VIOLATED)

Before global route, a ``sg13g2_antennanp`` is placed beside each of the 108
slice inputs. The top reads the slice from an abstract without antenna
figures, so its wires into these pins are checked against nothing else.
No slew, capacitance or fanout limit is violated after global route.

Detailed route
--------------

Global route had no overflow and setup within about 0.3 ns, so detailed
route was started. Pin access took about 9 minutes and the first pass 20
minutes, which ended with 14,735 violations, mostly Metal2 spacing and shorts
on Metal2 and Metal3::

   [INFO DRT-0199]   Number of violations = 14735.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   4287      0     94      0     55      0     14
   Recheck            123      0   2980      0   1868      0   1239      0    274
   Short                0    138   2254     65   1113      2    105      4    108

The run was stopped 4 minutes into the second pass, because the time set
aside for the run had ended. One pass shows no trend, so convergence is
unknown. At this rate a complete detailed route will take well over an hour
on four cores. No routed database, fill or GDS exists yet.

Results
-------

================= ============ ============ ============ ===============
figure            placement    clock tree   global route detailed route
================= ============ ============ ============ ===============
WNS (ns)          -0.048       -0.093       -0.322       not reached
TNS (ns)          -0.128       -0.410       -6.914
hold (ns)         +0.001       +0.050       +0.050
overflow          0.10 (GPL)                0
DRC                                                      14,735 after
                                                         the first pass
cells             58,379       61,219       61,959
cell area (um2)   946,973      1,051,822    1,058,846
================= ============ ============ ============ ===============

Placement timing is with ideal clocks. The clock tree adds 11% of cell area.
Of the 61,959 cells at global route, 2,030 are clock buffers and 205 are
antenna diodes.

Not checked
-----------

Detailed route did not finish, so there is no DRC count of a routed
database, no antenna check after routing and no extraction. Signoff has not
been run on these databases. The SRAM lead and the skew figures above come
from estimated parasitics. The hook's error for a tree without a free net
has never been seen to fire. The top has not been taken past placement, so
its SRAM taps are untried.

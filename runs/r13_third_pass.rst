Run 13: third pass, make signoff as one command
===============================================

Both levels were rebuilt from the RTL with the fixes that run 12 called for,
and ``make signoff`` ran as one command in the main build folder: the slice's
whole sign-off run alongside the top's flow, then the top's whole run, with
the netlist simulations alongside it, then the other own checks. The slice
flow is at commit fb2ba42, its views at 4df2959, and the top's flow and
sign-off configuration at 73d85c3.

Slice
-----

Run 12's worst path had been read as logic in the DLL divider step. It was
mostly a chain of 72 single-fanout repair buffers, which the post-tree
repair had strung on one net of the path during its TNS passes::

   5.3767 ^ rebuffer26265/X (sg13g2_buf_1)
   ...                                         (70 more, about 0.11 ns each)
  10.9175 ^ rebuffer26218/X (sg13g2_buf_2)
  11.1232 ^ u_disc.dll_pair_denominator[5]$_DFFE_PN0P_/D
  -1.2211   slack (VIOLATED)

The post-tree step now takes out every chain of three or more such buffers
and repairs again without buffering (three chains of 4, 8 and 48 on run
12's placement, five buffers on this one). The same path also lost 0.45 ns
to the clock gates' registers, which the tree clocked early. Gates whose
registers lead the free registers by more than 60 ps now get clock buffers
ahead of their clock pin (five in this run, leaving the gated registers
-0.056 to +0.124 ns from the free ones), and the tree is built without dummy
loads, which had put 16 loads on one gated net.

::

   SIGNOFF FAIL trk_slice (not signed off): 25 passed; failed: drc, electrical; open: slack

========================== ============================ ============================
check                      run 12                       run 13
========================== ============================ ============================
setup, slow corner         -1.221 ns, 147 endpoints     -0.187 ns, 23 endpoints
hold, fast corner          (not read)                   +0.054 ns
clock insertion, slow      spread 1.159 ns (flat, run   2.151 to 2.437 ns, spread
                           11)                          0.287 ns
clock fanout               16 at a gated net            at most 8
DRC                        2 NW.b1                      clean
gate-level testbench       workload only                all eleven runs, both
                                                        netlists
mutants                    18 of 30, control 16 of 20   28 of 30, control 19 of 20
power, workload            58.0 mW                      55.0 mW
========================== ============================ ============================

The drc and electrical checks failed only on pending rows with nothing left
under them (NW.b1 and the clock fanout), which have been removed. The 2.5 um
row keep-off on every SRAM edge cleared NW.b1.

The remaining setup miss runs from u_disc.noise_channel through the noise
average select and a 24-bit ripple sum into dll_pair_denominator. The flow
read +0.057 ns on its own extraction of the same database and signoff
-0.187 ns. The flow's parasitics were nominal, and signoff reads the slow
corner with the extraction's capacitance times 1.12.

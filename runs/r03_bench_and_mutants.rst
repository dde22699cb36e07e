Runs 3 and 4: testbench and mutants
===================================

``signoff run signoff/trk_top.toml --only lock,design,bench`` passed all ten
runs on commit 22e9ad3, and the slice's configuration passed its workload run
with the slice tested where it stands::

   PASS  bench        15 of 15 items passed, 46 s
   figures: bench_pilot_dump_cycles=15.996 bench_bin_rotators=1 bench_aid_latency_cycles=17

Before that, two runs failed on the RTL: ahb, on a read of state word 15
that never completed (a four-bit read pointer wrapped), and mbist, on a start
in mbist mode after a start had been written in functional mode. Both were
fixed in the RTL.

The first mutant run drew 30 mutants over all modules and 20 in control
logic::

   FAIL  mutants      1 of 2 items passed, 1187 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent)

The eight survivors of the first draw were a secondary-code start phase
above 19, the capture's restart-on-write detection, a core-domain access
during MBIST, a data register without reset, slice 0's reset bypass in
functional mode, the snapshot port-B clock select, a wait count in the MBIST
close sequence, and a first write that also reads the bank. Each gets a
better test where the specification allows one; those that stand are listed
with their reason in the test plan.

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

Run 6: second mutant draw
-------------------------

Tests were added for the survivors that the specification lets a test see:
pair reads of a channel's carrier word timed against its carrier updates (in
a second pass of the latency run), a held snapshot buffer read with clk_core
stopped, secondary-code start phases above 19 (also meeting a record in the
start cycle), and accesses refused during MBIST. Each was seen to fail on a
copy of the RTL with its mutation. On commit f45c6d3::

   FAIL  mutants      1 of 2 items passed, 1120 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The control draw caught 18 of 20. The six survivors of the draw over all
modules are listed as pending, each with the reason no port shows it: an
unreset pilot queue entry, slice 0's reset bypass (dump_ready waits for every
slice), a first write that also reads the bank, the MBIST close wait count,
port B's BIST write enable stuck high (the engine drives the expected word
while it reads, so the model returns it) and the cfg bridge's register strobe
during MBIST. The eleven runs now take 16.3 s together, above the 15 s aimed
at, because the latency run's second pass and the ahb run's restarts added
1.4 s and the clock-gated RTL simulates more slowly.

========= ============ ============
draw      run 4        run 6
========= ============ ============
all       22 of 30     24 of 30
control   passed       18 of 20
========= ============ ============

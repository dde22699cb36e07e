Run 10: top global route with the units' input cones guided
=============================================================

An early top was built from views of the globally placed slice (commit
0b5165a, ``build/flow/early``) and taken to global route without a clock
tree, to judge the top floorplan before the routed slice was ready. The
router gave up after ten extra rounds with every signal layer over capacity
in the middle band:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          948104        527219           55.61%             9 /  1 / 122431
   Metal5         1296901        537075           41.41%            10 /  2 / 45119
   Total          3829147       1593099           41.60%            24 / 21 / 185261
   [INFO GRT-0018] Total wirelength: 13290588 um
   [ERROR GRT-0116] Global routing finished with congestion.

The band has room for about 8.8 m of horizontal wire, and its placement asked
for 7.3 m of half-perimeter in x alone. The nets that the flow had renamed
during buffering carried 4.1 m of it. Tracing the unnamed gates back to the
unit whose registers they feed put 3,373 gates with dump distribution, with
a median x of 2,733 um and 991 of them east of x = 3,000 um, while the
unit's registers sat in their guide at x = 140 to 940 um. These are the
queue multiplexers of the four dump queues. Their select comes from each
slice's dump_ready, so the guide's rule (a gate joins only when every input
comes from the unit or its ports) left them out, and global placement spread
them along the whole band. Every entry bit then crossed the band twice.

The guides now also take in every gate in the input cones of the unit's
registers, back to other registers, macros and ports, leaving out clock,
reset and scan pins. Dump distribution gained 2,929 gates, NCO merge 505 and
the AHB slave 344. The same early top then routed globally without overflow
in 15 s:

======================== ============== ==============
figure                   before         after
======================== ============== ==============
total overflow           185,261        0
Metal3 usage             55.61%         12.70%
wirelength               13.29 m        2.34 m
global route time        15 min         15 s
======================== ============== ==============

The run before the change had the placement stage's timing repair, the run
after did not, and neither had a clock tree. The slice views came from an
unrouted slice, so the early top's timing figures (placement repair ended
at -0.765 ns) say little. The floorplan check passed on the new global
placement, with dump distribution and NCO merge in the west third of the
band.

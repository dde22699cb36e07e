Run 30: the release databases rebuilt, the slice's corner views, and a stricter antenna deck
============================================================================================

Run 30 rebuilt both levels of release 1.0 on a new machine and read two
things that signoff does not judge: whether each corner's timing view of
the slice carries that corner's own delays, and whether the merged top
GDS meets the kit's cumulative antenna rule when an SRAM's own metal and
the order of the metal layers are counted.

The build was ``make NUM_CORES=12 top-final`` from an empty build folder,
in a checkout whose RTL, constraints and flow are those of commit 7c560bb.
It ran from 14:54 to 16:23 with nothing else on the machine. The slice
reached its views at 15:37 and the top its GDS at 16:23. The top's final
database had the checksum of runs 27 to 29 (1163b6d7), so the databases
read below are release 1.0's. The slice's checksum was not recorded in
earlier runs and could not be compared. No signoff run was made.

Slice timing views
------------------

Each corner's view of the slice is written in an openroad session of its
own, from that corner's parasitics. The first entry of every rising-edge
arc of the three views reads:

======== ================== ================================
corner   supply             clock to output, 102 arcs (ns)
======== ================== ================================
fast     1.32 V             1.033 to 1.341
typ      1.20 V             1.466 to 1.994
slow     1.08 V             2.240 to 3.158
======== ================== ================================

The fast view carries the fast corner's delays, so the top's hold check
at the fast corner sees the slice outputs as early as they are. Flat
timing of run 29 (hold +0.055 ns at fast) agrees with the top's own hold
on these views (+0.060 ns).

Antenna rule with the SRAMs' own metal
--------------------------------------

Signoff's antenna check passes both levels (run 29). The signoff command's
help, topic closing, section ihp-sg13g2, gives a stricter form of the
kit's deck, in which a driver that only a higher metal joins gives the
gate no protection. It was run with KLayout on the slice's GDS (14 min,
3.3 GB, 3 threads) and on the top's GDS with the four slices merged (44
min, 6.0 GB, 12 threads). OpenROAD's ``check_antennas -verbose`` was run
on both final databases beside it, and the kit's own deck on the merged
top GDS (50 min, 9.9 GB). The kit's deck marks no gate, and OpenROAD reads
at both levels::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The stricter deck marks eight gates over the cumulative ratio of 200
(rule Ant.b), every one of them inside an SRAM on an input pin's net. No
gate of a standard cell and no net across a slice boundary is marked. The
slice's two markers stand in each of its four copies.

========================================== ============ ============ ===============
input pin                                  deck ratio   OpenROAD     SRAM's own
                                                        ratio        Metal2 (ratio)
========================================== ============ ============ ===============
u_state.u_macro/A_ADDR[7], each slice      252.1 (M3)   189.0        61.8
u_snap_0.u_macro/A_ADDR[8]                 250.9 (M3)   177.7        71.9
five other inputs of the snapshot SRAMs    205.8 to     not matched  not matched
                                           219.6 (M2)
u_bank_even.u_macro/A_DIN[38], each slice  201.7 (M4)   191.6        8.9
========================================== ============ ============ ===============

The two address inputs and the bank's data input were matched to the
deck's markers by their partial ratios on each layer, which agree with
OpenROAD's report to within 1.2 once the SRAM's own Metal2 is added. The
five other inputs, which lie on Metal2 alone, were not matched one by
one.

The difference is the metal inside the SRAM. Each SRAM input declares its
own Metal2 in its LEF (ANTENNAPARTIALMETALAREA, 12.42 um2 on A_ADDR[7] of
the 256x32 SRAM against 0.201 um2 of gate), and OpenROAD's check and the
flow's antenna repair leave it out, so that the repair stops at 189 where
the layout holds 252. The kit's deck misses the same gates because it
treats the driver's diffusion as protection even where only a higher metal
joins it. The signoff command's help lets a ratio up to 220 stand. The
address inputs of the slice's state SRAM and of u_snap_0 exceed that by
about 14%.

The fix is for the flow's antenna repair to count each SRAM input's own
metal: a diode beside each SRAM input whose net exceeds the limit with
that metal added, placed after global route as the slice pins' diodes
are. Both levels then need a new route and sign-off. That was not done in
this run, and release 1.0 stands as signed off, with this item listed
under Open items in the integration notes.

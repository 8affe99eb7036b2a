core_filter 06: straps over the bank row, clock tree south of it
================================================================

Sign-off S5 failed ir at 2.19% (VDD) and 2.16% (VSS) against the partition's
0.5%. The sign-off command feeds a net over its block pins on their highest
layer, which for the partition are the M6 straps. These stopped south of the
corridor, so everything over the 34.6 um bank row drew its current down the
M5 straps, and the worst point was the logic in the bank channels (see
core_filter 04). A denser M5 grid alone had reached 0.53% and broken global
routing.

The fix gives the bank row a direct M6 feed. Three VSS and VDD pairs now cross
the corridor on free tracks in the pattern of the other M6 straps, one pair
every 40 groups of four tracks (10.24 um), the northmost about 5 um under the
rows' north edge, at y = 54.5, 64.7 and 74.9 um. Each strap gets a via onto
every M5 strap of its net that it crosses and is a block pin, so sign-off
feeds it and the top's M7 straps can reach it by vias. We sized the pairs by
running sign-off's drop script on the placement of run 05 with the extra
straps added:

=============================  ==========  =================
Pairs over the bank row        VDD drop    corridor M6 tracks
=============================  ==========  =================
none (run 05)                  2.19%       405
2, every 56 groups             0.45%       401
3, every 40 groups             0.33%       399
4, every 32 groups             0.29%       397
=============================  ==========  =================

Two pairs left too little margin for a new placement, and a fourth gained
little, so the flow takes three. The corridor band runs from y = 46.324 um to
the die's north edge and holds 541 M6 tracks, of which 136 are reserved and
405 were free. The straps take 6, which leaves 399. The widest bus in the
specification's budget, a hub bus of 236 wires, needs 337 tracks at the 70%
use that the budget allows, so 62 tracks remain beyond that margin. The L2
buses of 206 wires that the top routes over cores 0 and 1 use 52%.

The rule script's 71 trunk violations in the bank row came from tree buffers
that the tree builder placed among the row's flops. A trunk net that feeds such
a buffer must run its horizontal part on M4, because M6 there is the corridor.
The clock script now puts a placement blockage over the bank row while the tree
is built. The tree builder still left 44 of its cells in the blockage's first
two rows, so one legalization with the row's other cells held in place moves
every cell that a trunk net feeds out of the row, by at most 1.9 um, before the
blockage is removed. A clock gate that placement left in the row would be moved
out first, and none was. Only leaf nets now enter the row.

::

   router settings: 148 trunk nets on M5-M6
   trunk           0 violations
   padding         0 violations
   reserved        0 violations
   PASS rules core_filter: no violation in build/flow/core_filter/6_final.def

Sign-off S6 on this layout passed 26 checks, ir among them, and failed only
mutants (25 of 30 caught, as in S5), which is the testbench's:

::

   drop/VDD  0.37271 % (at most 0.5), 2.61 mV at bank_clock_buffer_2 (84.699, 45.63)
   drop/VSS  0.34086 % (at most 0.5), 2.39 mV at clkbuf_leaf_13_clk_mesh (27.432, 45.9)
   SIGNOFF FAIL core_filter (not signed off): 26 passed; failed: mutants

The worst point is now just south of the bank row, where the tree's leaf
buffers stand in a line, and is fed through the rails. Routing, drc and lvs
pass with no router marker. Setup fell by 16 ps and hold by 2 ps, with the
row's flops and the banks now clocked through longer wires from south of the
row. Repair after global routing started from a 52 ps miss at bank 2's read
address and resized 753 cells, 554 of them up. Power rose by 0.44 mW, of which
0.1 mW is in the clock tree and 0.3 mW in the rest of the logic. Global routing
ends with 217 gcell edges over the adjusted capacity, all with free tracks,
most of them vertical edges in and under the channel between banks 0 and 1, and
detailed routing ends clean.

=====================  ============  ================
Figure                 run S5        run S6
=====================  ============  ================
drop VDD, VSS          2.19, 2.16%   0.37, 0.34%
worst drop at          (85.8, 72.1)  (84.7, 45.6)
trunk rule             71            0
setup WNS (SS)         +66.4 ps      +50.4 ps
hold WNS (FF)          +13.1 ps      +10.7 ps
clock skew             25 ps         29 ps
power                  9.53 mW       9.97 mW
utilization            47.7%         47.9%
free M6 in corridor    405 tracks    399 tracks
=====================  ============  ================

The partition's abstract was not rebuilt. The views script closes M6 in the
abstract only on the bands south of the corridor and stops on any M6 shape
outside them, so it rejects the new straps (228 shapes). With a check that
also accepts shapes lying on an M6 supply pin, the abstract keeps its M6
obstructions as before and carries the three pairs as VDD and VSS pins. The
top's track budget script counts free tracks from obstructions only and will
still read 405 in the corridor. The top's grid, drop and flat timing were not
run on this partition. The floorplan check also counts every supply shape in
the corridor as a fault and fails on the six straps:

::

   FAIL reserved_tracks        317 reserved M6 tracks (one in 4), 0 without an obstruction, 6 supply shapes on them or in the corridor

It passes when only supply metal wider than one track counts in the corridor.

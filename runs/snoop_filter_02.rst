snoop_filter 02: clock gate copies and a trunk for the partitions
==================================================================

The rule script found 29 wires of clock trunk nets on M5 at the top, where
the rule allows M6 and M7 only:

::

   trunk: clknet_0__04281_ M5 at (58.656 55.620)-(58.680 57.244), more than 1.0 um from its pins
   trunk: clknet_0__04274_ M5 at (61.152 51.844)-(61.176 52.060), more than 1.0 um from its pins
   trunk          29 violations

All of them belong to the buffer trees under the clock gates of the miss
arbiter's sixteen input buffer entries. Each entry's 68 flops are spread over
about 35 x 55 um of the west strip, bit by bit along the datapath, so every
entry's flops have nearly the same centre, at about (58, 56) um. The tree
builder puts each gate's root buffer there and fans out to twelve leaves, so
sixteen trunks of double spacing start in a few gcells. The global route
already had up to eight trunk guides in one gcell on M6 and seven on M7,
which hold about five such wires, and it led the rest over M5. The router's
layer range for these nets is kept only as far as it can be.

The flow now copies a clock gate once for every group of its flops that one
leaf of the tree would take (20 flops within 15 um), and puts each copy at
its group's centre. 49 gates got 188 copies, the gated nets stay within their
group, and the register tree carries the clock across the strip.

The same run showed how the top's registers were balanced against the
partitions. The tree builder balances them against a partition's latest sink
(its model's 355 ps), while the partition's registers are on average 208 ps
after its pin, so the top's registers ended 50 to 110 ps after the
partitions' and the L2 inputs of cores 2 and 3 went 43 ps short at global
route in one trial. The partitions' clock pins now come off the register
tree and get a trunk of their own: a root buffer at the port, one repeater
at the middle between the columns' clock pins on the central channel, and a
tap under each column that drives the two partitions facing each other.
Delay buffers then go in front of the register tree's root until the top's
mean arrival meets the partition's registers.

::

   clock: 49 clock gates copied 188 times for their flops' groups
   clock: partition trunk of 4 buffers, split at x 196.8 um
   clock: 4 delay buffers; partition pins at 180.8 ps (late 193.3, latest sink 554.1), top registers at 379.1 ps,
     partition registers at 381.3 ps

=========================================  ==============  ==============
Figure (SS, flow's parasitics)             run 00          run 06
=========================================  ==============  ==============
trunk rule violations                      29              0
partition clock pins                       186 to 200 ps   181 ps
top registers' mean arrival                448 ps          379 ps
partition registers' mean arrival          401 ps          381 ps
latest partition sink                      585 ps          554 ps
setup WNS after the tree                   +15.1 ps        +52.7 ps
final setup WNS, hold WNS (FF)             +26.0, +11.0    +49.7, +11.2
=========================================  ==============  ==============

Run 06 uses the partition's views of its current layout, whose registers
sit 200 ps after its pin on average and up to 361 ps. That spread stays in
the flat skew, 179 ps at the slow corner against the 100 ps budget in the
project's flat check, whatever the top does, and is the partition's to
close. The insertion delay to the latest partition sink keeps 41 ps to the
595 ps limit (547 ps in the flat check).

Sign-off S1 of the first layout with the new trunk failed slack by 38 ps into
core 3 and by 31 ps of hold out of it: the trunk's nets had the names of
their buffers, the extracted netlist renamed them, and their wire went
unannotated. They are now named after the buffer's output. The same run
failed the clock slew at typical (105 ps against 60) at the flops that shared
a leaf with a payload macro, whose two clock pins take 50 fF; each macro now
has a leaf buffer of its own on the branch of its nearest leaf.

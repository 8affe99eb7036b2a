snoop_filter 01: east ports in line with their corridors
=========================================================

The first routed top (run 00 below) left 41 gcell edges of the global route
over their adjusted capacity by one track, all in the corridors over cores 0
and 1 at their east ends (x 333 to 337 um):

::

   violation type: Horizontal congestion
       srcs: net:l2_3_miss_data[42] net:l2_3_miss_data[43] ... net:l2_3_miss_data[48]
       comment: capacity:5 usage:6 congestion:1
       bbox = (333.4500, 18.2400) - (334.0200, 18.8100) on Layer -

The guides show the cause. At x = 330 um the corridor over core 1 carried 197
nets on M6, at x = 334 um 240 on M6 and 42 on M7. The extra nets were wires
that had to change height near the east edge and did it over the partition,
on M7, because the 10 um east strip had no vertical tracks left. Core 1's
ports lay at y 0.5 to 22.5 um and its pins at 14.3 to 34.4 um, and core 3's
ports lay at 22.5 to 44.5 um while its bus runs in the corridor at 0.5 to
35.4 um. Both buses, 412 wires, crossed each other in the strip, which holds
about 325 vertical tracks. The same held for cores 0 and 2 at the north edge.

We now place the east ports by script. A core of the east column has its
ports on M4 exactly in line with its own pins, so its wires cross the strip
straight. A core of the west column has its ports on M6, in the order of its
pins, spread over the free tracks of the corridor that carries its bus (two
of each group of four, clear of the reserved tracks and the M6 straps), and
its wires change to its M4 pins in the channel between the columns. Every
east port also gets a buffer fixed beside it in the strip. Before, only cores
2 and 3 had one, and some port buffers of cores 0 and 1 from the placement
stage were legalized into the channel on the far side of the partition, since
the strip is closed to the global placer, and each of those added a wire
across the partition.

The track budget then reads, at run 06:

::

   corridor over core 0                 M6          405      206    51%
   corridor over core 1                 M6          405      206    51%
   corridor over core 2                 M6          405      162    40%
   corridor over core 3                 M6          405      199    49%
   east strip at core 1's corridor      M5,M7       326        0     0%
   PASS track budget: every channel and corridor within 70.0% of its free tracks and without overflow

===========================================  ==============  ==============
Figure                                       run 00          run 06
===========================================  ==============  ==============
global route overflow (edges, tracks)        41, 41          0, 0
wires through the corridor over core 1       231 (57%)       206 (51%)
east strip at core 1's corridor              22%             0%
setup WNS at global route (SS)               +3.3 ps         +56.5 ps
===========================================  ==============  ==============

The global router writes its congestion report only when it finds overflow,
so the track budget script now takes a report older than the clock tree
database as none, and fails on a report line that it cannot read. The
specification's floorplan still describes the earlier port bands (22 um per
core, core 0 northmost, then cores 2, 3 and 1), and its east edge row of the
track budget no longer applies.

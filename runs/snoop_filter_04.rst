snoop_filter 04: static drop with the partitions' power
========================================================

The top's drop is judged with every partition drawing its measured power:
its cells and its four banks at 1.2 mW, 9.97 mW in the partition's sign-off
run of its current layout. The partitions' Liberty views carry no power, and
the sign-off command then takes that figure from the partition's own run on
the same GDS, as its power check says:

::

   note: each core_filter counts with the 9.523 mW of its own run

(run S2, on the partition's earlier layout). The payload macros count at the
specified 0.6 mW each, with their Liberty power removed in a run-time view.
The flow's own drop run does the same from the partition's report, and stops
when the report or its power figure is missing, as on a report without power:

::

   FAIL drop: build/tflow/scratch/nopower.json gives no power_mw: the partition's power check did not pass

The chip's bump map is not defined, so the configuration feeds the block as
an integration team would bump it: 16 um pads on a 50 um grid, VDD and VSS in
a checkerboard, each pad joined to the M9 straps of its net under it.

The first grid (1.6 um M8 and M9 straps at 20 um, M7 straps in every
sixteenth group of four tracks) dropped 5.6% at the partitions. The M7 straps
are single minimum-width wires, because a wider one would need the wide-metal
spacing to the reserved tracks, and the partitions' current ran along them
from one M8 strap to the next. We tried variants on the floorplan database
with the partitions and payload macros loaded, in OpenROAD as sign-off runs
it:

==============================================  =======  ===========
Grid (VDD, partitions and macros only)          drop     routing
==============================================  =======  ===========
M8, M9 at 20 um, M7 every 16th group            5.56%    clean
M8, M9 at 10 um, M7 every 8th group             2.36%    clean
and M7 every 4th group                          1.94%    not tried
M8, M9 at 5 um, M7 every 8th group              1.51%    not tried
M8, M9 at 5 um, M7 every 4th group              1.25%    2 overflow
==============================================  =======  ===========

The flow keeps M8 and M9 at 5 um for each net, 1.4 um wide with the 1 um
that the LEF asks between wide straps (1.6 um straps at 0.9 um left 203
spacing markers), and M7 straps in every eighth group over the whole die with
a second set halfway between them that leaves out the corridors. With that
second set over the corridors too, the global route overflowed by two tracks
over core 3, where core 1's hub wires change height on M7. The M5 straps now
also run up to the partitions except at their clock, reset and scan pins;
before, the rows along the central channel's edges were fed only from the
west strip.

The router's own drop analysis read 1.10% on the same layout on which
sign-off read 2.38%, so the flow's drop run now works in OpenROAD on the
final DEF, with the same sheet and cut resistances.

=====================  =================  =================
Figure                 run S2             run S3
=====================  =================  =================
drop VDD (sign-off)    2.38%              1.27%
drop VSS (sign-off)    2.71%              1.25%
flow's drop VDD, VSS   2.38%, 2.72%       1.28%, 1.25%
partition power        9.52 mW            9.97 mW
top power              46.3 mW            48.1 mW
=====================  =================  =================

S3 failed the drop check only on the row ``snoop_filter:ir`` in
``signoff/pending``, under which nothing fails any more. The drop inside the
partition comes on top of these. The margin at the top is small: a partition
at about 12 mW would take the top over 1.5%.

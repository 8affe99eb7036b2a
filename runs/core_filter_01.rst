core_filter 01: outline at 48%
==============================

The first routed partition filled 45.7% of its 120.96 × 81.00 um core, short
of the 48% that the specification asks for. We resized the core from that
routed area, 4,476 um² of cells, taps and banks, to 2,190 sites by 292 rows
(118.26 × 78.84 um, 1.5:1) inside a die of 120.432 × 80.928 um. The die
height keeps the reserved M6 tracks and the M4 pins of the mirrored south row
on the top's grids, so the partition's M4 tracks now start at 0.016 um like
M6, and the banks stand 4 nm above the rows to keep their pins on track.

The first run on the new outline stopped in detailed routing at 178 markers,
all at the pins of banks 2 and 3 (``Fixed Spacing`` on M4 and ``Same Net`` on
V4). Those two banks had moved with the quarter lines, and an M4 track of the
cross direction (x = 0.009 + 0.036 k) now passed through their pins. The
router ended each pin's wire on that track, and the wire's end-of-line keepout
broke against the bank's M4 obstruction:

::

   violation type: Fixed Spacing
     srcs: net:_04501_ net:
     bbox = (97.2490, 46.3720) - (97.3200, 46.3960) on Layer M4

Banks 0 and 1 had no such track inside their pins and routed clean. The
floorplan now picks each bank's x so that the pin lies midway between two M5
tracks and clear of the M4 cross tracks.

The second run left three shorts at the lower corner of bank 1, where the
read data of the inner banks turns under the bank towards the read select in
the centre (M6 is the corridor's over the banks). Global routing had its worst
edges there, 24 wires for 21 tracks. The rows now stop ten rows (2.7 um) short
of the banks' bottom edges, which leaves that strip to the wires, and the
third run routed clean.

=====================  =====================  =======================
Figure                 before (120.96 × 81)   after (118.26 × 78.84)
=====================  =====================  =======================
routed utilization     45.7%                  47.8%
cell area              3,294.8 um²            3,270.5 um²
setup WNS (SS)         +85.8 ps               +71.9 ps
hold WNS (FF)          +8.7 ps                +7.5 ps
router markers         0                      0
=====================  =====================  =======================

Not checked here: the manufacturability rule script, which fails on the
clock trunks both before and after (see core_filter_04), and the top, whose
floorplan must follow the new die.

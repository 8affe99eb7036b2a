core_filter 04: hold buffers, and the drop over the bank row
============================================================

Sign-off S3 failed electrical on three hold buffers from the new ECO repair:

::

   fail slew/func/SS: 3 pins over; worst hold4064/Y 0.3513 ns (at most 0.32)

Each was a ``BUFx2`` placed ahead of a bank's write data, which fans out to
eight bank pins. The ECO repairs hold on extracted wires, where the new nets
have no wire yet, so it did not see the slew. The ECO now estimates the wires
after hold repair, repairs slew and load, and repairs hold once more. Run S4
passes electrical with hold at +12.8 ps.

The drop stays at 2.19% on VDD and 2.16% on VSS against the partition's 0.5%.
The partition is fed only through its M6 straps south of the corridor, so
everything over the bank row, 34.6 um high, draws its current down the M5
straps (0.12 um at a 2.88 um pitch, 3.9 ohm per um each). The worst point is
the logic in the bank channels near the top of the row, about 0.5 mW in each
10.8 um wide channel. The banks are not the cause: with their 4.8 mW set to
zero the worst drop moves by less than 0.1 mV. We ran sign-off's own drop
script on grid variants of the same placement:

============================================  ========  =====================
M5 straps in the core grid                    drop      routing
============================================  ========  =====================
0.12 um at 2.88 um (the flow's)               2.20%     clean
0.12 um at 1.44 um                            1.12%     not tried
0.408 um at 2.88 um                           0.98%     not tried
0.216 um at 1.44 um                           0.66%     not tried
0.312 um at 1.44 um                           0.53%     GRT-0116, 582 nets for
                                                        406 tracks into a
                                                        bank channel
============================================  ========  =====================

Even the densest grid misses the limit and takes the M5 tracks that the bank
channels need for the banks' read and write data. The limit needs a second
way into the bank row, for instance feed points from the top through the
corridor onto the partition's M5 straps, or a different share of the 2%
between the levels. That is an architecture decision, so the flow keeps its
grid and the item stays open with its figure.

=====================  ============  ============
Figure                 run S3        run S4
=====================  ============  ============
electrical             3 slews       pass
hold WNS (FF)          +8.7 ps       +12.8 ps
setup WNS (SS)         +66.2 ps      +66.2 ps
drop VDD, VSS          2.20, 2.18%   2.19, 2.16%
power                  9.52 mW       9.52 mW
=====================  ============  ============

S4 also failed mutants (25 of 30 caught) and gatesim, whose synthesized
netlist trips the top's ``miss_buffer_overflow`` assertion 2 ns into the run
from a random start; both belong to the RTL and testbench work. The project's
rule script still reports 149 clock trunk violations on the routed database
(289 on the committed floorplan), because nets that drive only clock gates
are routed as leaf nets on M2 to M4 where the rule wants M5 and M6
(core_filter 05).

core_filter 09 and 10: the invalidation port, and the outline set again
=======================================================================

The workload run's phases read 748 misses per 1,000 cycles with three ports
streaming broadcasts beside a slow fourth, and 800 for one port alone, where
the specification asks for 1,000 under every mix (the bench of commit
262bb71 on the RTL of commit 2f3b866). The invalidation lane shared each
partition's miss port, and the broadcast hold that kept the fourth port from
starving stopped the streams. The region table now has an invalidation port
of its own, and the top returns a hub credit in the cycle after the pop
(Region snoop filter: specification, section Miss throughput). Synthesis
went from 16,523 to 18,466 cells, and to 18,400 once the L2 outputs were
sized for their real load (below).

Run 09 put the new netlist on the frozen core of 118.26 × 78.84 um. It routed
clean at 50.9%, over the 48% target, so the outline was set again from that
area. A die height that keeps the reserved M6 tracks and the mirrored row's
M4 pins on the top's grids moves in steps of 1.536 um, so the core is 298
rows high and the width gives the area.

* Run 10a, 2,280 sites, stopped in detailed routing with 840 bank pins
  without an access point. The banks stood 4 nm above the rows, which put
  their pins on M4 tracks only when the rows ended on the M4 pitch, as 292
  rows did. The floorplan now computes the least lift that puts the pins on
  track (16 nm for 298 rows).
* At 2,270 sites the core's aspect, 1.530, fell just outside the 2% that the
  targets script allows, and the row edge then sat on an M5 strap pair, whose
  M6 via pads stuck out of the partition's strap pins, so the views step
  refused the abstract. Run 10 has 2,264 sites, which puts the edge between
  two strap pairs.

Partial sign-off runs on run 10 then found two faults.

::

   fail slew/func/SS: 2 pins over; worst hold5179/Y 0.352 ns (at most 0.32)
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
        the direction perpendicular to the M1 length' at (91.27, 58.99) in core_filter

``hold5179`` was a ``BUFx2`` that the ECO's last hold repair put on the write
data of two banks (eight pins, 46 fF). The ECO repaired slew before that
repair and not after it, so it now runs ``repair_design`` once more after the
last hold repair, and a second round when the extracted wires show a slew or
load miss. The DRC marker sat on pin B of an ``OR2x2``. The router had joined
two M2 wires through the pin, with two vias and a short M1 wire across the
pin's horizontal stub, which widened M1 at the cell's own V0 there. Detailed
routing now starts on M2, as the kit's own flow does, and the routed
partition and top have no M1 wire. Then the top's sign-off found three L2
snoop wires of core 3 with slews up to 0.329 ns at the east port buffers:
the west column's L2 buses cross the east column's corridor, and the top's
extraction gave them up to 38 fF against the 30 fF that the partition's
constraints assumed. The L2 outputs are now sized for 40 fF.

S9 is the sign-off of run 10 in the working checkout, with ``--record``.

================================  ==============  ===========  ===========
Figure                            run S8          run 09       run S9
================================  ==============  ===========  ===========
synthesized cells                 16,523          18,466       18,400
placed cells                      20,925          n/r          23,424
die                               120.432 ×       120.432 ×    124.416 ×
                                  80.928 um       80.928 um    82.464 um
utilization, routed               47.2%           50.9%        47.7%
cell area, routed                 3,223.2 um²     n/r          3,506.9 um²
setup WNS (SS)                    +52.9 ps        +52.4 ps     +76.2 ps
hold WNS (FF)                     +9.7 ps         +11.9 ps     +12.8 ps
static drop, VDD and VSS          0.35%           n/r          0.33%, 0.33%
power (TT, workload run)          9.87 mW         n/r          10.44 mW
mutants caught, all and control   27/30, 19/20    n/r          29/30, 19/20
verdict                           PASS            n/r          OPEN (goals)
================================  ==============  ===========  ===========

Run 09's figures are the flow's own, run S8's and S9's the sign-off
command's. The only open item of S9 is the outline goal of the freeze:

::

   fail die_area_um2: 10260 (at most 9750) [open: ...]
   SIGNOFF OPEN core_filter (not signed off): 27 passed; open: goals

The command drew one more mutant, a bit of the first-free search's group OR,
proved it equivalent and left it out. The two survivors are the two
whose behaviour the project's proofs cover (``make proofs``): survivor 19
(bit 4 of the snoop-free backlog stuck at 0) cannot act, because the backlog
never passes 15 while the top keeps to its 16 slots, and survivor 93
(``done_valid`` reset to 1) gives the same outputs as the design after any
reset. The update queue's two survivors of run S8 (a new evict in slot 2
losing its priority, slot 3 always blocked) are not in the new draw. Copies
of the RTL with either change fail the new ``update_order`` cases.

snoop_filter 07: the top on the larger partition, with ring hold delay at the launch
====================================================================================

Top run 08 is the top's flow on the views of partition run 10 (record
core_filter_09), and S6 its sign-off in the working checkout, with
``--record``. The floorplan script reads the partition's size from its
abstract, so the outline followed without a change of its own: a
353.856 × 176.928 um die, the same 11.488 um central channel and 12 um
column channel, a 10.032 um east strip and an 82.992 um west strip.

Two changes of the flow came with it. The clock stage now puts one chain of
``HB3xp67`` cells after each ``clk_ring`` register and buffered ring input,
sized for the worst of the loads that miss hold, before the usual hold repair
(``flow/snoop_filter/hold_launch.tcl``). This is the stage that record
snoop_filter_hold_trial tried on copies of run 07, and it gives the same
saving here: 251 chains of 2,148 cells, and 4,255 hold cells in all where
run 07 had 6,159. Detailed routing starts on M2 at both levels (record
core_filter_09).

The first partial sign-off of run 08 failed slew at three east port buffers:

::

   fail slew/func/SS: 3 pins over; worst port_buffer_l2_3_snoop_data_68/A 0.3294 ns
        (at most 0.32), port_buffer_l2_3_snoop_data_37/A 0.3249 ns (at most 0.32)

These wires run from core 3's east edge across the column channel and core
1's corridor to the east strip, about 140 um of M6, and the top's extraction
gave the west column's L2 buses up to 38 fF, against the 30 fF that the
partition's constraints let its output buffers drive. No top cell can sit on
the corridor, so the partition now sizes its L2 outputs for 40 fF, and the
slews pass.

S6 failed the bench and gate-level checks on one run, ``test=hints``: the
run's sources changed under it while the hint case of the bench was being
written, and the case found its setup cycles moved. On the committed bench
the bench check passes alone (``signoff run --only design,bench``, 16 of 16),
and the release run takes both checks again. Everything else passed, and the
open items are the two outline goals and, through the partition, its own.

::

   PASS  slack        36 of 36 items passed, 263 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  drc          3 of 3 items passed, 2041 s
         fail die_area_um2: 62607 (at most 60460) [open: ...]

==================================  ===============  ===============
Figure                              run S5           run S6
==================================  ===============  ===============
die                                 347.712 ×        353.856 ×
                                    173.856 um       176.928 um
synthesized cells                   16,292           16,336
placed cells                        27,153           25,163
hold cells (clk_ring)               6,159 (4,883)    4,255 (3,021)
cell area, routed                   3,705.6 um²      3,551.8 um²
setup WNS (SS)                      +24.1 ps         +55.3 ps
hold WNS (FF)                       +11.0 ps         +10.4 ps
static drop, VDD and VSS            1.26%, 1.24%     1.30%, 1.14%
power (TT, workload run)            47.7 mW          51.2 mW
partition power in the drop run     9.87 mW          10.44 mW
mutants caught, all and control     30/30, 19/20     30/30, 19/20
flat setup (SS), hold (FF)          +29.6, +8.6 ps   +54.8, +6.5 ps
flat clk_mesh skew, insertion (SS)  81.3, 454.5 ps   78.2, 473.2 ps
==================================  ===============  ===============

The flat figures are the project's clock report over both levels
(``make check-clocks``) on the sign-off parasitics of S9 and S6. Flat hold
at FF is 6.5 ps, under the flow's 10 ps margin but met. The top's one
surviving mutant is the same as in S5, survivor 91 (the register bridge goes
from waiting straight to idle, skipping its release state). It makes the next
register access start one ``clk_ring`` cycle earlier, which shows at the ring
ports only as a response one ring cycle sooner. The interface gives no
register access latency, so no bench case can kill it, and its effect is
visible, so no proof of equivalence can stand for it. It is listed with that
argument, which comes from reading the RTL and is not proved.

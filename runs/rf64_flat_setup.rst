Flat setup of the 64-row derivative
===================================

The clean build of commit aab958f (partition run P9, top run T11) met
sign-off at both of the derivative's levels, but the project's flat timing
over both levels missed setup at SS:

::

   MISS setup                    WNS -9.6 ps, TNS -78.6 ps
   FAIL flat func SS: setup

Twelve endpoints failed, all ``u_count_table.queue_index[k][4]`` of
partitions 0 and 1. This record holds the runs that restored it, in the
working checkout on top of commit 32dcaa3. Each layout was timed by the
sign-off command's timing groups alone (``--only timing``, its own
``--out``), by the flat report (``make check-clocks``) and by the port
shares (``make port-shares``), all on the sign-off runs' netlists and
parasitics. The full sign-off of the final pair is at the end.

Cause
-----

The worst path, from ``l2_1_update_data[4]`` into
``u_core_filter1/u_count_table.queue_index[3][4]``, carried hold delay at
both levels: two ``HB2xp67`` between the port and its port buffer at the top
(55.2 and 59.0 ps at SS) and a ``BUFx4`` of the partition's hold repair
behind the region hash, driving nine of the twelve queue entries' input
selects (62.1 ps). At FF the same port's paths kept +60.2 ps of flat hold,
and the top alone +35.1 ps at the partition's pin.

* The top's hold repair added the first ``HB2xp67`` after the clock tree and
  the second after global routing. The top aims its registers 15 ps after
  the partitions' mean arrival from the placement estimate of the partition
  pins (201.9 ps at SS), but sign-off read those pins at 221.5 ps, so the
  top's registers stood 15.5 ps before the partitions' at SS and 31 to 35 ps
  before them at FF (top 220.8 ps, partitions 251.7 to 255.5 ps). The top
  alone counts its L2 inputs' budget from its own registers' mean, so at FF
  it needs that much more delay ahead of a partition pin than flat timing
  does, which counts from the mean over every register of both levels.
* The partition's ``l2_update_*`` budget of 785 ps was measured on release
  2.1's layouts, before the queue grew.

Attempts
--------

Top run T12 moved the top's registers later: the balance's allowance went
from 15 to 35 ps, the 20 ps by which sign-off read the partition pins later
than the placement estimate. The top's hold repair added 584 delay cells
instead of 993, and flat setup read +10.4 ps at SS. But the top alone missed
setup by 3.3 ps on ``l2_2_miss_data[61]``, and the L2 inputs' shares grew by
25 to 30 ps (miss 815.8, update 801.7, snoop 784.1 ps), which the partition
would have had to give back; on release 2.1's runs it missed by 3.7 ps at
815 and 825 ps (record rf64_closure). Flat skew at SS rose to 93.4 ps of the
100 allowed. The change was not kept. On that run sign-off read the 156 um
corridor wire from ``l2_2_miss_data[61]``'s port buffer to its west
partition at 61.6 ps with 189 ps of slew at the pin, where the router's
extraction read 35.3 ps and 111 ps. On such a wire (``l2_3_update_valid``'s,
top run T15) both extractions give 2.17 kOhm and 40 to 41 fF in all, but
sign-off's network has 7 resistors where the router's has 47.

Top run T13 set a setup margin for hold repair through the flow's
``::hold_repair_options``, which the router's own settings
(``tools/router_settings.tcl``) set again afterwards, so T13 equalled T11
and tested nothing.

Top run T14 made the hold repair's delay cells lighter on the routed top
where they stood on a path within 30 ps of setup and the hold through them
kept 16 ps (17 ps from T20): 22 ``HB2xp67`` became ``HB1xp67``, all on L2
inputs. The router's setup went from +4.4 to +25.3 ps, sign-off's from +0.5
to +19.3 ps, and flat setup from -9.6 to +8.5 ps at SS with hold unchanged
at +10.0 ps. This step stays in the derivative's routed round
(``flow/snoop_filter_rf64/eco.tcl``); on the final layouts it finds no such
cell.

The port shares were then measured on T14 (``make port-shares``): the L2
update inputs read 782.5 ps against 785 ps, and the L2 outputs, the L2
snoop inputs and the scan outputs over their budgets by 1 to 46 ps, all
where both levels keep 60 ps or more. Partition run P10 took budgets of
the shares with about 10 ps in hand, 790 ps on the update inputs, and one
spare group more below each bank channel. Under it, top run T15 found no
delay cell to lighten, and flat setup missed by 3.1 ps from
``l2_3_update_valid``: P10's hold repair had put a ``BUFx4`` between the
pin and its port buffer, where the west column's corridor wire gave 206 ps
of slew in sign-off's extraction, and it took 95.5 ps.

Partition run P11 keeps the wire from every hub and L2 input pin to its port
buffer dont_touch, so no cell stands ahead of the buffer, and the update
inputs' budget went back to 785 ps. Under it top run T16 read flat setup
+40.4 ps at SS. The scan inputs' share, 770.5 ps, was over their budget of
745 ps, shared with ``scan_en``. Partition run P12 gives the scan inputs
780 ps and keeps 12 ps of hold in its routed round (P11 had read +9.3 ps in
sign-off against the router's +10.1 ps). Top run T17 repaired hold under
12 ps to 12 ps on the routed top, and T18 left that out; both read the top's
hold at +7.8 ps, on ``scan_in[17]``, where the router had read +12.9 ps.
Top run T20 repairs hold to 12 ps with the L2 and scan inputs timed 5 ps
early, and reads +9.1 ps. Partition run P13 tried more in hand on the
classes with slack to spare (hub outputs 745, L2 outputs 765/815/775,
``rst_n`` 450, scan 790/835 ps): its setup fell to +7.7 ps and, under top
run T19, the scan outputs' share moved to 840.6 ps, so it was not kept, and
P12's SDC stands.
P12 built again equalled P12.

The clean build of commit e8af14b (P12 and T20; sign-off DS12 and DS13 with
``--record``) passed sign-off at both levels, but the project's target
check failed on the partition: its cells, taps and macros took 50.24% of
the core, where the outline's 48% allows 46 to 50%. On P12, 1,046 buffers
served scan alone, against 483 on P9. Partition run P14 keeps release 2.0's
10 ps of hold in the routed round, since 12 ps had padded the scan links,
and three grid rows of spares, since the fourth had stood just above the
third below the bank row: 50.05%, with 634 buffers of setup repair on the
tree to the scan enables. The flow timed ``scan_en`` within one period at its
745 ps budget, though no sign-off mode does: the functional constraints
hold it low, and the shift mode runs at 10 ns. Partition run P15 times its
setup at eight periods, as the top's flow does: 155 such buffers, 49.44%,
setup +19.1 ps and hold +9.8 ps, and the farthest register 28.6 um from a
spare group. Top run T21 on P15 reads +39.8 and +10.4 ps, flat timing +24.6
ps at SS and +9.8 ps at FF, and every port share lies within its budget.
P15 and T21 are the final layouts.

The 900 MHz block's shares, measured on its clean build of commit aab958f
(partition S31, top S31) and again on that of e8af14b (S33, S33), are
within their budgets but for the L2 snoop outputs (782.0 against 775 ps),
the scan inputs (737.6 against 730 ps) and the scan outputs (788.8 against
760 ps), where both levels keep 70 ps or more. Partition run 20 took budgets of 795, 750 and 800 ps there: its setup
read +20.1 ps against S31's +21.9 ps, and the top built on it (top run 22)
+31.1 ps against +61.8 ps, since the partition's update inputs came out 30
ps slower inside. The 900 MHz block's layouts and budgets were therefore
kept as they are.

Runs
----

Flow figures are the final stage's own (setup at SS, hold at FF, on the
router's extraction); sign-off figures are the timing groups' on that
layout, and flat figures those of ``make check-clocks`` (setup at SS, hold
at FF).

====  ===========================================  ===============  ==============  ==============  ======
Run   Change                                       Flow setup       Sign-off        Flat setup,     Spare
                                                   (hold)           setup, hold     hold            reach
====  ===========================================  ===============  ==============  ==============  ======
P9    clean build of aab958f                       +15.1 (+10.2)    +10.1, +10.0                    39.7
T11   on P9                                        +4.4 (+10.4)     +0.8, +10.0     -9.6, +10.0
T12   balance allowance 35 ps, on P9               +33.0 (+10.1)    -3.3, +8.5      +10.4, +8.4
T13   hold repair setup margin (overridden)        as T11           as T11          as T11
T14   lighter delay cells, on P9                   +25.3 (+10.4)    +19.3, +10.0    +8.5, +10.0
P10   budgets of T14's shares, channel spares      +13.5 (+10.0)    +9.1, +9.8                      28.6
T15   on P10                                       +52.8 (+10.3)    +12.8, +7.5     -3.1, +7.5
P11   input wires kept, update inputs 785 ps       +19.1 (+10.1)    +18.0, +9.3                     28.3
T16   on P11                                       +61.0 (+10.3)    +46.0, +8.1     +40.4, +8.1
P12   scan inputs 780 ps, hold 12 ps routed        +13.1 (+12.0)    +14.5, +11.3                    27.3
T17   on P12, routed hold to 12 ps                 +55.6 (+12.1)    +32.8, +7.8     +21.7, +9.0
T18   on P12, without T17's hold step              +55.6 (+10.2)    +32.8, +7.8     +21.7, +9.0
P13   more in hand on slack-rich classes           +2.2 (+12.1)     +7.7, +11.6                     n/r
T19   on P13                                       +61.7 (+10.2)    +39.8, +7.6     +29.5, +7.6
T20   on P12, inputs 5 ps early for hold           +52.2 (+12.1)    +32.8, +9.1     +21.7, +9.0
P14   10 ps hold routed, three grid rows           +10.3 (+10.1)    n/r             n/r             29.7
P15   scan_en at eight periods in the flow         +17.0 (+10.0)    +19.1, +9.8                     28.6
T21   on P15                                       +45.9 (+12.1)    +39.8, +10.4    +24.6, +9.8
====  ===========================================  ===============  ==============  ==============  ======

Port shares
-----------

``make port-shares`` on partition run P15 and top run T21, in ps:

===============  ======  ======  =======  ===============================  ===========
Class            Budget  Share   In hand  Worst pin                        Slack there
                                                                           (partition,
                                                                           top)
===============  ======  ======  =======  ===============================  ===========
hub in           700     665.9   34.1     ``hub_snoop_data[36]``, core 1   180.5, 214.6
hub out          725     676.6   48.4     ``hub_update_dropped``, core 3   111.9, 160.3
L2 miss in       795     765.5   29.5     ``l2_miss_data[49]``, core 3     71.5, 101.0
L2 miss out      755     712.8   42.2     ``l2_miss_credit``, core 3       67.1, 109.3
L2 snoop in      760     730.8   29.2     ``l2_snoop_credit``, core 3      111.5, 140.7
L2 snoop out     805     791.2   13.8     ``l2_snoop_data[6]``, core 2     61.9, 75.7
L2 update in     785     761.3   23.7     ``l2_update_data[24]``, core 3   21.6, 45.3
L2 update out    765     754.3   10.7     ``l2_update_credit``, core 3     76.1, 86.8
rst_n            430     409.1   20.9     ``rst_n``, core 0                171.9, 192.8
scan in          780     712.6   67.4     ``scan_in[3]``, core 0           78.0, 145.4
scan out         825     777.1   47.9     ``scan_out[0]``, core 1          81.2, 129.1
===============  ======  ======  =======  ===============================  ===========

Every share is within its budget. Shares of pins with slack to spare at both
levels follow the top's repair: ``rst_n`` read 321 to 431 ps over top runs
T14 to T21 (429.5 ps on T17, 430.6 ps on T18).

The 900 MHz block, on partition S33 and top S33, the clean build of commit
e8af14b, equal to S31 and S31 (its budgets unchanged):

===============  ======  ======  =======
Class            Budget  Share   In hand
===============  ======  ======  =======
hub in           690     670.3   19.7
hub out          740     715.1   24.9
L2 miss in       800     774.5   25.5
L2 miss out      765     731.4   33.6
L2 snoop in      760     746.0   14.0
L2 snoop out     775     782.0   -7.0
L2 update in     790     766.8   23.2
L2 update out    750     716.0   34.0
rst_n            400     338.5   61.5
scan in          730     737.6   -7.6
scan out         760     788.8   -28.8
===============  ======  ======  =======

Sign-off
--------

Both products were built from clean clones on four threads, side by side.

=====  ======================  ==========================  ========================  ===============  =========
Run    Level                   Command and commit          Verdict                   Setup, hold      Drop
=====  ======================  ==========================  ========================  ===============  =========
S33    ``core_filter``         ``make signoff              SIGNOFF PASS under the    +21.9, +9.7      0.44%
                               SIGNOFF_FLAGS=--release``,  release bars
                               e8af14b
S33    ``snoop_filter``        the same                    SIGNOFF PASS under the    +61.8, +4.8      1.37%
                                                           release bars
DS12   ``core_filter_rf64``    ``make signoff-rf64         SIGNOFF PASS; the         +14.5, +11.3     0.32%
                               SIGNOFF_FLAGS=--record``,   project's target check
                               e8af14b                     failed (50.24%)
DS13   ``snoop_filter_rf64``   the same                    SIGNOFF PASS              +32.8, +9.1      1.17%
DS14   ``core_filter_rf64``    ``make signoff-rf64         SIGNOFF PASS              +19.1, +9.8      0.26%
                               SIGNOFF_FLAGS=--record``,
                               4071527
DS15   ``snoop_filter_rf64``   the same                    SIGNOFF PASS              +39.8, +10.4     1.17%
=====  ======================  ==========================  ========================  ===============  =========

S33 equals S31 in every figure, so the 900 MHz block's rows of
``signoff.csv`` stand. DS14 and DS15 wrote the derivative's rows. Every
project check that ``make signoff`` runs passed on the builds of S33 and of
DS14 and DS15: the flat report (derivative: setup +24.6 ps at SS, hold +9.8
ps at FF, skew 83.4 ps at SS, latest sink 502.1 ps; every mode and corner
passes), the rule script, the targets (utilization 49.44%), cell classes,
spare tables, top pins, the view check, the four-state check, the proofs,
the scan flush and the equivalence of the placed netlists. ``make
port-shares`` on DS14 and DS15 gives the table above. CI (``.ci/run``) passed
with an empty HOME on a fresh clone of commit fc66ca3 in 34m20s, beside the
derivative's clean build.

Closing the 64-row derivative
=============================

Partition runs 1 to 8 and top runs 1 to 9 of the derivative (levels
``core_filter_rf64`` and ``snoop_filter_rf64``, ``make ... VARIANT=rf64``)
ran in the working checkout between commits 801e3ad and 0c186f3. Each level
ran the sign-off command's timing groups alone on each layout (``--only
timing``, or ``--only ir`` for the drop, each with its own ``--out``), and
``scripts/timing_classes.tcl`` with ``scripts/port_budgets.py`` read the
port shares in OpenSTA on the same netlists and parasitics. The full
sign-off of the last pair is at the end.

First floorplan and grid
------------------------

Partition run 1 is release 2.0's flow on the new outline, 135.216 x 90.144 um,
with the eight halves in four facing pairs and 10 um bank channels. It
routed at 48.6% of its core, so the outline stands. The channels hold their
bank's logic at 31% to 48% of their rows (``scripts/bank_channels.tcl`` on
the placed database), the partition's own density, and each end of the bank
row keeps 9.6 um. The hub and L2 wires that leave the row band there, 186
on the west and 157 on the east, take 41% and 34% of the free M3 and M5
tracks of the ends, and global routing left no edge without a free track.

The drop of both levels was run on this first layout, before any placement
tuning (design review, D1):

::

   core_filter_rf64   fail drop/VDD: 0.71429 % (at most 0.5), 5 mV at clkbuf_leaf_124_clk_mesh (109.674, 60.75)
                      fail drop/VSS: 0.776 % (at most 0.5), 5.43 mV at clkbuf_leaf_124_clk_mesh (109.674, 60.48)
   snoop_filter_rf64  pass drop/VDD: 0.67229 % (at most 1.5), 4.71 mV at u_broadcast_table.u_payload_low.u_macro (4.16, 70.564)
                      pass drop/VSS: 0.454 % (at most 1.5), 3.18 mV at u_broadcast_table.u_payload_high.u_macro (4.16, 51.796)

The partition drew 14.51 mW, as the plan expected. Its worst cells stood
under the bank row, inside the corridor band, which release 2.0 crossed with
one pair of M6 straps every 40 groups; here the band also holds cell rows
and eight halves at 0.94 mW. From partition run 2 the regular pattern of a
pair every eighth group runs on through the corridor, one group up, so that
in both rows of the top the straps fall on the tracks that the top's own
straps take and its port wires leave free. The drop fell to 0.398% (VSS)
and 0.329% (VDD). The top, with its own bump map centred on the larger die,
read 0.67% against release 2.0's 1.37%.

Port shares
-----------

On partition run 2 and top run 2 the top's share of the L2 inputs had grown
by about 40 ps over release 2.0's (update 813.6 ps, miss 819.6 ps). The
top's port wires to the west column were only 10 um longer. The cause was
the clock: sign-off reads the derivative's partition pins where the
placement estimate puts them (203.1 against 203.3 ps), not 28 ps later as on
release 2.0's die, so the balance's 25 ps allowance left the top's registers
80 ps after the partitions' in sign-off instead of 40. From top run 3 the
derivative's balance carries only the 15 ps that centres the flat spread.

Partition runs 3 and 4 tried budgets with 10 ps in hand on the first
shares. scan_en at the scan inputs' 805 ps broke the clock gate checks
(−52 ps, since the top holds scan_en in this mode and no share is measured
for it), and with the L2 update and miss inputs at 815 and 825 ps the
partition missed by 3.7 ps. The shares measured again on partition run 4
and top run 3, after the balance change, and on partition run 5 and top run
4 gave the final budgets as the larger of the two plus about 10 ps:

===============  ===========  ==========  ============  ===========
Class            Release 2.0  1st, 2nd    Final budget  Final share
===============  ===========  ==========  ============  ===========
hub in           690          626, 698    700           674.1
hub out          740          714, 698    725           690.4
L2 miss in       800          785, 785    795           789.6
L2 miss out      765          720, 719    730           674.2
L2 update in     790          774, 778    785           782.7
L2 update out    750          695, 729    740           746.8
L2 snoop in      760          722, 741    750           750.0
L2 snoop out     775          760, 765    775           755.4
rst_n            400          323, 423    430           392.5
scan in          730          719, 736    745           767.4
scan out         760          749, 764    770           750.2
===============  ===========  ==========  ============  ===========

The final shares are those of partition run 8 and top run 7. Those of pins
with slack to spare on both sides (the hub inputs, ``rst_n``) follow the
top's repair from run to run, as in release 2.0.

Partition run 6 failed sign-off's port buffer rule: a routed repair had
taken out the buffer of ``l2_update_data[38]`` and left the pin on an XNOR
and a hold buffer. From run 7 the derivative's flow marks the hub and L2
port buffers dont_touch in every stage after placement.

Partition run 7 passed sign-off but failed the project's trunk rule:

::

   trunk: clknet_leaf_4_clk_mesh M4 at (80.880 60.148)-(82.536 60.172), more than 1.0 um from its pins

The corridor reaches 5.4 um below the bank row, and the tree builder had put
a buffer in the rows between, where M6 is the top's, so its trunk net ran
horizontally on M4. From run 8 the tree's cells stay south of the corridor
rather than of the bank row. Release 2.0's clock script takes the new
setting from the derivative only, and both of release 2.0's routed layouts
were rebuilt and compared with the digests of its release run after each
change to a shared script (``make check-release-2-0-layouts``: SAME at both
levels).

Runs
----

Sign-off figures are the timing groups' (setup at SS, hold at FF), in ps, and the
drop the worse supply net's. P6 failed sign-off's port buffer rule, T3 the
period of P4's view, and T7 the routing and DRC checks at the east edge.

====  ======================================  ===============  =============  ==============
Run   Change                                  Flow setup       Sign-off       Drop
                                              (hold)           setup, hold
====  ======================================  ===============  =============  ==============
P1    first outline and grid                  +20.4 (+10.1)    +14.8, +10.0   0.776%, fails
P2    M6 straps through the corridor          +13.4 (+10.1)    +8.9, +9.8     0.398%
P3    budgets, 1st shares + 10 ps             −1.3 (+10.0)     n/r
P4    L2 update and miss at 815 and 825 ps    −6.3 (+1.6)      −3.7, +10.0
P5    budgets after the balance change        +7.3 (+8.2)      +13.0, +10.1
P6    budgets from both measurements          +4.4 (+8.8)      port buffer
P7    port buffers kept                       +8.7 (+10.3)     +21.1, +10.0
P8    tree south of the corridor              +5.3 (+4.9)      +8.5, +10.1    0.342%
T1    first floorplan (on P1)                 +37.0 (+10.2)    +17.4, +6.0    0.672%
T2    on P2                                   +15.5 (+10.1)    +13.2, +5.9
T3    balance allowance 15 ps (on P4)         +50.1 (+10.2)    P4's period
T4    on P5                                   +45.2 (+10.1)    +46.3, +8.5
T6    on P7                                   +61.9 (+10.1)    +43.5, +6.1
T7    on P8                                   +29.2 (+10.1)    +30.0, +8.3    0.67%
T8    M5 clear of the east edge               +31.3 (+10.3)    not finished
T9    scan output inverter replaced           +31.7 (+10.2)    +36.2, +5.0         1.14%
====  ======================================  ===============  =============  ==============

Top run 5, on partition run 6, was not signed off. The final shares of
partition run 8 and top run 7 stay within the budgets on every class whose
slack is thin. The scan inputs (767.4 ps against 745 ps) and the L2 update
outputs (746.8 against 740 ps) read over their budgets, with 100 ps or more
of slack at both levels there.

The end of the top
------------------

Top run 7 met timing but failed sign-off's routing and DRC checks at ten of
the east edge's L2 ports:

::

   fail rules/Lef58EolKeepOut/M4: 10 in .../routing/violations.txt: VSS and l2_0_miss_data[23] at 384.506 163.913 um, ...
   fail rule/M4.S.1: 12 of 'Min. vertical spacing between M4 : 24nm' at (384.51, 25.66) in snoop_filter, ...

The top's M5 strap pattern (a pair every 2.88 um from 1.428 um) put a VSS
strap 0.108 um inside the derivative's east edge, where release 2.0's die
ended 1.3 um past its last pair, and the M4 pads of that strap's via stacks
met the ports' end-of-line keep-out. From top run 8 the grid generator keeps
M5 clear of the last 0.5 um of the die.

Top run 8 then failed the project's scan flush on its ring chain
(``scan_out[20]``, 2,068 of 25,648 bits wrong, every bit of that chain
inverted), so its sign-off was stopped. The placement's repair had left an
inverter pair on the port's path, and the chain's reordering along the clock
tree linked its new last flop to the second inverter alone. The scan order
now replaces such an inverter by a buffer first (top run 9: one replaced,
the flush passes). The partition had no such port and rebuilt identical to
run 8, and release 2.0's layouts stayed equal to their digests.

Hold delay cells by cause, and their repair at the causes
=========================================================

Hold delay cells were the largest physical class of the block in release
1.1: 2,250 in each partition (run S13) and 6,332 at the top (run S10),
15,332 of the block's 127,311 placed cells. This record splits them by cause,
follows each class to its cause in the paths and the layout, and gives the
runs that took the block to 5,754 hold cells in release 1.2 (partition
run 12 and top run 10, rebuilt by the release run of record release_1_2).

Hold cells by cause
-------------------

``scripts/cell_classes.tcl`` (``make check-cells``) already counted the cells
that hold repair inserts (``hold*`` and the top's ``hold_launch*``) and split
them by the clock and pin of the endpoints that each one reaches. It now also
gives each a cause. A cell that reaches a ``clk_ring`` endpoint serves a
``clk_ring`` path. One whose every endpoint is a scan input or scan enable
serves a scan link. Then come macro inputs, partition pins and ports (an
endpoint there, or a launch point at an input port), and the other
``clk_mesh`` paths. A hold cell that reaches no endpoint has no cause, and
the script then fails. It failed as it should on a copy of the release 1.1
partition with the output of ``hold3043`` disconnected (``2 hold cells reach
no endpoint, so they have no cause``, naming ``hold3042`` and ``hold3043``).

On the layouts of release 1.1:

========================  =========  =====
Cause                     Partition  Top
========================  =========  =====
``clk_ring`` paths        0          3,039
scan links                1,471      2,142
macro inputs              497        261
partition pins and ports  262        631
other ``clk_mesh`` paths  20         259
all                       2,250      6,332
========================  =========  =====

Scan links
----------

A link is a bare wire from one flop's QN to the next flop's SI. We timed all
4,290 links of the partition's routed layout at FF and took out the delay of
the link's cells. Links within one leaf of the clock tree had at least 6.8 ps
of hold without any cell (1,510 links, 3 cells). Links between two leaves
missed the 10 ps margin in 1,122 of 2,780 cases and held 1,471 cells, although
the mean clock arrival at launch and capture differed by under 5 ps for most
of them. What the link pays is the on-chip variation of the two branches
below their common point (5% early against 5% late, with only the common
part taken back), on top of 10 ps of uncertainty and 10 ps of margin, against
about 36 ps of clock to QN. The chains were stitched by location after the
first placement, before the tree existed, so two neighbours in a chain often
hung on different branches.

The chains are now ordered again once the tree is built
(``flow/scan/scan_order.tcl``, in the clock stage before any repair). Each
clock's flops are walked depth first through the tree, the flops of a leaf
nearest first and sibling branches in the order of their centres, and the
walk is cut into the chains of the stitched lengths. Synchronizer pairs stay
together and no chain ends on a first stage. The partition's chains then
have 605 links between leaves instead of 2,780, and the link wire, counted
between cell origins after the tree, is 13.6 mm against 12.6 mm. Scan-link
hold cells fell from 1,471 to 19 in the partition (run 12) and from 2,142 to
11 at the top (run 10). The chain order goes into
the final netlists, so the scan flush now runs on those, and the chain
lengths are unchanged.

The first version moved the input of the cell just after the old last flop
to the new last flop. At scan_out[0] that cell was a repeater that also
drove functional loads, and the sign-off command's equivalence check of
partition run 12e found four registers whose next state differed from the
synthesized netlist (``u_count_table.count_nonzero`` among them). Only the
input of scan_out's port buffer moves now, and repeaters left without a load
go. Runs 12a to 12g all carry the fault; runs 12h on pass the equivalence
check.

The walk first took the flops in the order of the chain file that it reads,
which is its own output once the stage has run. A rerun of the clock stage
alone then broke ties in the walk differently and gave other chains than a
clean run (659 hold cells against 658, and 8 ps of setup). The flops are now
sorted by name before the walk, and a rerun from either chain file gives the
same database.

Margin where routing takes it
-----------------------------

The top's tree stage repaired every path to 18 ps, because routing took up to
9 ps from the L2 inputs' paths into the partition pins (record
snoop_filter_09). The top now repairs to the partition's 10 ps, and the flow's
own constraints give the L2 inputs 8 ps more (``set_input_delay -min -8``
in ``flow/snoop_filter/setup.tcl``); the routed ECO round takes that back
off and repairs whatever is under 8 ps to 10 ps.

Repair without padding
----------------------

After that change the top's global-route stage still added 690 hold cells
(run 10b), and with that stage's repair left out (run 10c) the routed ECO
round added 702. The routed layout had 32 endpoints under the margin at FF
and one at SS. The router's hold repair pads ends that meet the margin
narrowly, unless it is told to keep nothing in hand there; with that option
the same ECO round inserts 34 cells for the 33 ends. Every hold repair of the
flow now goes through one procedure (``repair_hold``), and the router
settings add the option (see tools/README.rst). Global-route repair is kept.

Inputs against the fast corner's reference
------------------------------------------

Port budgets count from the register at the mean clock arrival. The flow has
both corners loaded and takes one register for both; sign-off, with the fast
corner alone, takes one that clocks 5 to 7 ps earlier there. Partition run
12a read 10.2 ps of hold on ``hub_snoop_data[73]`` in the flow and 4.3 ps in
sign-off, and run 12d 16.3 against 7.7 ps on ``scan_in[2]``. The partition's
flow now repairs its inputs' hold 8 ps ahead (``flow/core_filter/setup.tcl``),
which costs about 200 cells in the class of pins and ports.

Macro inputs
------------

The banks' inputs need 50 ps of hold. Their clock buffer hung on the net one
level above the tree leaf nearest to the bank, and in the fast corner's hold
check the banks were clocked about 50 ps after their input registers. Fed
from two levels above, the banks' clock pins see the clock when the
registers do (113 ps at FF). The first try (run 12b, on run 12a) took the
macro class from 456 to 191 cells but the other ``clk_mesh`` D pins from 272
to 520, so no gain; those were inputs' paths, whose reference register moved
with the rest of the layout. With the inputs held against the fast corner
(run 12f, on run 12e) the macro class fell from 459 to 172 and all hold cells
from 847 to 650, and the change stands. At the top the payload macros'
inputs went from 261 to 104 cells with the other changes alone.

Run 12i then failed the partition's static drop: 0.59% on VDD and 0.57% on
VSS against 0.5%, at ``bank_clock_buffer_1``. Each bank clock buffer stood
beside its tree leaf, and that one landed at the east end of a short row
under the banks, together with two leaf buffers. That row segment ends
before the next M5 strap, so its rail is fed from the strap 2.5 um west
alone. The bank clock buffers now stand on a VDD strap of their row, at
least one site from its ends (``flow/core_filter/clock.tcl``).

``clk_ring`` paths
------------------

``clk_ring`` carries 300 ps of hold uncertainty. Every ring register's QN
reaches its own D through the enable's recirculation and the next flop's SI,
so each of the 205 flops and the buffered ring inputs needs about 310 ps of
delay, one chain of ``HB3xp67`` cells at the launch side. Three attempts:

1. Rounding each chain's length up instead of down, since the endpoint repair
   paid each chain's remainder once a load (run 10a): 2,386 chain cells
   against 2,241, and 3,028 ``clk_ring`` cells in all against 3,039.
2. Growing each chain after its delay is estimated, by the worst path
   through the chain and each of its loads (run 10b): 2,568 chain cells, 598
   against 737 endpoint cells at the clock stage, and about the same total.
   This found that ``scan_en``'s chain to the ring flops was 33 ps short on
   110 scan enables, each of which had taken its own cell; the chain now
   carries two more cells.
3. Repair without padding (above): ``clk_ring`` cells 2,675 at run 10e and
   2,667 in release 1.2, against 3,039.

The rest is one chain of about 10 cells a launch. A launch at the other clock
edge would meet the 300 ps by construction for the functional paths, but it
changes the RTL's cycle timing and leaves the 205 scan links of chain 20,
which shift on one edge, so it was not taken. ``HB4xp67`` gives more delay a
cell but stays out because of a router fault at its input pin (the top's
``setup.tcl``). The class is the largest of the block and is listed as open.

Flat hold at the west ports
---------------------------

The flat report over both levels counts the west ports' budgets from the
mean arrival over the partitions' registers too. With less hold delay at the
top this showed twice. In run 10h one west input read −8.3 ps of hold at SS,
where that reference clocks about 70 ps before the top's port registers; the
flow repairs hold at FF only, so the west inputs are now repaired 8 ps
ahead. In run 10i a west output read −0.7 ps at FF, where the partitions'
registers clocked 42 ps after the top's mean against the 25 ps that the
flow allowed for; the west outputs are now held 35 ps later.

Setup
-----

Setup moved from run to run by up to 40 ps at the partition without a change
of logic. The paths that set it (the L2 update input through the region
hash's full adder, the miss queue's hit, the count table's write count) each
landed anywhere from 30 to 80 ps in the flow's report from one placement
detail to the next, and sign-off reads 20 to 28 ps more than the flow. Run
12d read +47.0 ps in sign-off, and the top's L2 input into partition 2 then
missed setup by 10.2 ps, since the partition's view asked 202 ps there. The
partition's global-route stage now repairs setup to 70 ps; runs 12e to 12
read +94.1 to +117.7 ps in sign-off, and top run 10 reads +72.7 ps. That
repair took the partition's leakage at TT from 4.3 to 9.1 uW, since it moves
cells to faster threshold flavours (LVT and SLVT from 407 to 1,306 cells),
against 10.8 mW of power in all.

Outline
-------

With 847 hold cells and the setup repair, partition run 12e routed 4,813 um²
of cells, taps and banks, 47.12% of its core, under the 47.5% at which the
outline is set again. At 48% that asks for 10,027 um² of core. The height
stays at 303 rows (the step is 1.536 um), and the width comes in groups of
eight sites: 2,264 sites (122.256 um) give 10,002 um² at 1.494:1 with the
east edge of the rows between two pairs of M5 straps, while 2,272 would put
that edge 48 nm from a strap. The die is 124.416 × 84.000 um (10,451 um²),
1.481:1, and run 12 routes at 47.90%. The top keeps 360 × 180 um, since the
partition's height is unchanged, and its west strip grows to 89.136 um. Both
outlines lie inside the limits (10,669 and 64,800 um²).

Runs
----

Partition runs (flow report, then sign-off's timing where run; hold cells):

=====  ============================================  ======  =====================
Run    Change                                        Hold    Sign-off setup, hold
=====  ============================================  ======  =====================
S13    release 1.1                                   2,250   +87.9, +10.5 ps
12a    chains ordered along the tree                 805     +58.2, +4.3 ps
12b    12a with the bank clock two levels up         802     not run
12c    inputs repaired 6 ps ahead                    925     +86.0, +10.2 ps
12d    repair without padding                        806     +47.0, +7.7 ps
12e    setup to 70 ps on global routes, inputs 8 ps  847     +116.9, +10.2 ps
       ahead
12f    12e with the bank clock two levels up         650     not run
12g    12f on the outline of 2,264 sites             669     +104.1, +11.2 ps
12h    12g with the scan_out fix                     658     +117.7, +10.1 ps
12i    12h with the flops sorted by name before the  659     +109.3, +10.1 ps;
       walk                                                  drop 0.59%, failed
12     12i with the bank clock buffers on VDD        685     +94.1, +9.4 ps
       straps
=====  ============================================  ======  =====================

Top runs, each on the partition run named (n/c: not counted; runs 12d and
10d give the cells that the flow inserted, the others the final count):

=====  ============================================  ======  =====================
Run    Change                                        Hold    Sign-off setup, hold
=====  ============================================  ======  =====================
S10    release 1.1                                   6,332   +44.4, +19.6 ps
10a    chains along the tree, margin 10 ps with the  3,873   not run
       L2 inputs 8 ps ahead, ring chains rounded up
       (on 12c)
10b    ring chains grown after estimation            3,867   not run
10c    no hold repair on global routes               n/c     not run
10d    repair without padding (on 12d)               3,080   −10.2, +8.6 ps
10e    on 12e                                        3,049   +80.1, +5.2 ps
10f    on 12g                                        2,927   +54.7, +5.0 ps
10g    on 12h                                        3,031   +46.7, +7.5 ps
10h    on 12                                         2,954   flat hold −8.3 ps
                                                             at SS
10i    west inputs 8 ps ahead                        n/c     +42.3, +8.0 ps; flat
                                                             hold −0.7 ps at FF
10     west outputs 35 ps later                      3,014   +72.7, +8.1 ps
=====  ============================================  ======  =====================

Hold cells of the block, each partition counted four times: 15,332 in
release 1.1, and 4 × 685 + 3,014 = 5,754 in runs 12 and 10, 37.5% of the
release's, against the target of at most half (7,666). Fewer at each level:
685 against 2,250 in the partition, 3,014 against 6,332 at the top. The release run
of release 1.2 gives the figures that stand (record release_1_2).

Not done or not checked: the hold need of the routed layouts was read with
the router's extraction, and sign-off reads hold a few ps lower at the
partitions' inputs and at the top. The flat hold over both levels was not
rerun until the release run. The timing of runs 12b and 12f was read in the
flow only.

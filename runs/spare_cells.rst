Spare cells for metal-only fixes
================================

Release 1.3 adds spare cells at both levels, so that a later change of
function can be made in metal on this release's base layers. The plan is in
Region snoop filter: specification, section Spare cells, and the procedure
of the next ECO in its section Metal-only ECO. This record gives the runs
that placed the spares and what they cost.

The stage
---------

``flow/common/spares.tcl`` runs in the placement stage, after the first
global placement and before scan stitching. It takes each level's plan
(``flow/LEVEL/spares.tcl``): a grid over the logic area (5 x 4 over the
partition's core, 3 x 6 over the top's west strip) and extra groups at the
mean place of named control registers. Each group goes to the nearest two
free rows, clear of taps, macros, partitions and blockages, and is held in
place through the timing-driven global placement. It is legalized with the
rest afterwards, with the usual padding. A group is four ``SDFHx1`` (RVT)
flops and twelve LVT gates (two NAND2, two NOR2, AOI22, OAI22, XOR2, XNOR2,
AO22, two inverters and a buffer) with one tie cell, 2.78 um². Gates and
ties are dont_touch; the flops are not, because the tree builder must
connect them.

==========  ======  =====  =====  ========  ==========
Level       Groups  Cells  Flops  Area      Cell area
==========  ======  =====  =====  ========  ==========
partition   26      442    104    72.4 um²  1.96%
top         25      425    100    69.6 um²  1.94%
==========  ======  =====  =====  ========  ==========

Runs
----

Partition run 13a placed the spares on the outline of release 1.2 (2,264
sites). It routed at 48.6%, over the 48.5% that still rounds to 48%, so the
outline was set again at 48% and 1.5:1: 2,288 sites, core 123.552 x 81.81 um
(1.510:1), die 125.712 x 84.000 um (10,560 um²). Run 13 routed at 48.2% on
it, and its sign-off run S17 passed every check but the record of the old
figures.

The first sign-off of the top on run 13 (S14) failed two checks of its own
besides the record: ``levels``, because S17 had failed on the record, and
``drc`` with six M4.S.2 markers::

   FAIL  drc          3 of 4 items passed, 1835 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at
           (310.46, 168.01) in snoop_filter, (310.49, 168.01) in snoop_filter,
           (310.46, 161.10) in snoop_filter and 3 more; stock blocks have none

They lie at the east edge of bank 2 in both east partitions. On the wider
core an M5 strap (86.160 to 86.280 um) crossed that bank's pin edge (86.256
um). The grid joins every strap to the banks' M4 supply bars that it
crosses, and the via's M4 landing ended at 86.207 um, 25 nm from the pins at
86.232 um. On the outline of release 1.2 no strap crossed a pin edge, which
is why no earlier run showed it. The floorplan now moves a bank by whole M5
track pitches until every strap over it ends at least 0.1 um inside its pins
or passes at least 40 nm outside; bank 2 moved 0.288 um east. Run 14 is that
layout, and its sign-off run S19 passes every check.

Before that, sign-off of run 13's first build stopped in its crossing check,
whose netlist reader refused a spare tie net and its tie cell of the same
name, which Verilog does not allow. The tie nets are now ``spare_gNN_low``.

Top run 11 placed its spares on the views of partition run 13 and read
+77.2 ps of setup at sign-off (S14). On the views of run 14, synthesis of the
top, which reads the partition's view, gave 16,428 cells for 16,193, and run
12 read +56.6 ps, on the write paths of the payload macros, with no setup
margin on the global routes. With 70 ps there, as in the partition, the same
netlist read +67.1 ps, worst on the L2 update inputs into the partitions, and
the top now repairs to 70 ps (run 12). A trial that limited the global-route
setup repair to failing paths (run 11b) was dropped: its aim was the west
outputs' hold cells below, which it did not change, and it lost 40 ps of
setup.

Before and after
----------------

Release 1.2 (partition S16, top S13, its release run) against the working
runs of release 1.3 (partition run 14 with sign-off S19, top run 12 with
S16). Power is the sign-off command's at TT on the workload run, the top's
with its four partitions and macros; skew and arrival are over each level's
own registers at SS.

=================================  ======================  ======================
Figure                             Partition               Top
                                   (1.2, 1.3)              (1.2, 1.3)
=================================  ======================  ======================
die, um                            124.416 × 84.000,       360 × 180, unchanged
                                   125.712 × 84.000
spare cells                        0, 442 in 26 groups     0, 425 in 25 groups
spare flops, gates and ties        none; 104, 312, 26      none; 100, 300, 25
placed cells                       23,434, 23,817          23,884, 24,940
cell area, routed                  3,595.0, 3,686.0 um²    3,453.9, 3,592.0 um²
utilization                        47.8%, 48.2%            70.6%, 71.5%
SLVT share of cells                1.4%, 0.2%              1.4%, 2.2%
power (TT, workload run)           10.80, 11.02 mW         52.59, 53.85 mW
clock power (TT)                   1.05, 1.21 mW           1.41, 1.60 mW
leakage (TT)                       9.1, 4.6 uW             6.5, 8.8 uW
setup WNS (SS)                     +94.1, +101.5 ps        +72.7, +67.1 ps
hold WNS (FF)                      +9.4, +9.8 ps           +8.1, +8.9 ps
clock skew, own registers (SS)     31.8, 34.2 ps           33.2, 37.1 ps
mean clock arrival (SS)            226.1, 230.1 ps         470.7, 485.1 ps
static drop, VDD                   0.41%, 0.35%            1.30%, 1.21%
chains, flops each                 1,105 (three), 1,104;   918 (three), 917, 205;
                                   1,131 (three), 1,130    943 (three), 942, 205
=================================  ======================  ======================

Flat over both levels (``make check-clocks``): setup at SS +83.1 and +85.7
ps, hold at FF +8.1 and +9.7 ps, ``clk_mesh`` skew at SS 90.0 and 93.7 ps,
latest ``clk_mesh`` sink at SS 536.9 and 545.2 ps. The block places 117,620
and 120,208 cells.

Where a figure moved, the cause is this. The spares add 72.4 and 69.6 um²
of cells and 442 and 425 placed cells. The spare flops are clock sinks, so
the partition's tree grew from 715 to 775 cells and its clock power by 0.16
mW; the block's power rises 1.26 mW, 0.88 of it in the four partitions. The
partition's setup moved within the 40 ps that it moves from one placement
to the next; its setup repair then took fewer cells to SLVT (338 to 47),
which halved its leakage. The top's synthesis changed with the new partition
view (16,236 to 16,428 cells), and the repair to 70 ps on global routes took
more cells to SLVT (345 to 544). The top's registers end the clock balance
18 ps after the partitions' registers at SS (13 ps in release 1.2), which
widens the flat skew.

Hold delay cells
----------------

By cause (``make check-cells``), release 1.2 against release 1.3:

=============================  ===============  ===============
Cause                          Partition        Top
                               (1.2, 1.3)       (1.2, 1.3)
=============================  ===============  ===============
spare flops' scan links        0, 3             0, 5
``clk_ring`` paths             0, 0             2,667, 2,677
scan links                     19, 21           11, 17
macro inputs                   194, 228         89, 87
partition pins and ports       472, 426         243, 234
other ``clk_mesh`` paths       0, 0             4, 16
all                            685, 678         3,014, 3,036
=============================  ===============  ===============

Without the spares' own links the partition has 675 hold cells, under its
685 of release 1.2, and the top 3,031, which is 17 over its 3,014. No one
cause accounts for the top's 17. They spread over four classes. The 80 west
outputs (``mesh_request_data``) sit at the edge of the hold margin with the
35 ps that the flow adds for flat timing, and took 0, 68 and 26 cells in top
runs 10, 11 and 12. The 16 cells of other ``clk_mesh`` paths (4 in release
1.2, none in run 11) all stand on the west partitions' ``hub_miss_data``
outputs into the miss arbiter's registers, which clock later than the
partitions' registers: the top's clock balance ended 18.4 ps late in run 12,
13.3 ps late in release 1.2 and 2.5 ps early in run 11. The balance adds one
``BUFx4`` at a time ahead of the register tree, and each moves the gap by
about 36 ps (the top's registers 31 ps later, the partition pins 5 ps
earlier, from the flow's logs), so it can end up to 18 ps off. Measuring the
step would not have helped run 12, whose gap before the last buffer was
about 17.6 ps early; a finer last step would. It was not tried in this
release. The
block has 5,748 hold cells, against 5,754.

Placed cells by class, for both releases, are in Region snoop filter:
specification, section Placed cells.

Checks seen to fail
-------------------

``make checks-selftest`` runs the spare checks of ``make check-cells`` on a
small layout that ``tests/cases/layout_cases.py`` writes, with two groups,
three functional flops and four hold cells, and on faulty copies::

   PASS cell classes core_filter: 44 placed cells, 0 in no class
   FAIL cell classes core_filter: 1 load on spare outputs beyond spare inputs
        and scan links, first spare_g00_nand2_0/Y to u_flop2/D
   FAIL cell classes core_filter: 1 spare input pin not held by a spare tie
        cell, first spare_g01_nor2_1/B (unconnected)
   FAIL cell classes core_filter: no spare cells, where CELL_SPARES_EXPECTED=1
        asks for them

On a copy of the release run's partition database in which one spare NAND2
had its dont_touch cleared and its output joined to the D net of a
functional flop, ``scripts/cell_classes.tcl`` failed as it should (exit 1)::

   FAIL cell classes core_filter: 1 load on spare outputs beyond spare inputs
        and scan links, first spare_g07_nand2_0/Y to credits_started$_SDFFE_PP0P_/D

The spare table writer fails on a layout without spares, and the layout
comparison on a copy with one net changed. ``make check-spare-tables``
failed on the committed partition table with one buffer's x edited to
99.999 um::

   -g03,spare_g03_buf,BUFx2_ASAP7_75t_L,99.999,11.340,N
   +g03,spare_g03_buf,BUFx2_ASAP7_75t_L,90.126,11.340,N
   FAIL spare table core_filter: doc/spares_core_filter.csv differs from the
        final database, diff in build/checks/spares/core_filter.diff

Not checked
-----------

The spares' function is not simulated: the bench and the gate-level runs
see them only as scan flops that load 0 and gates whose outputs are open.
No ECO has used them yet; the next job's script will be the first.

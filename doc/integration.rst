Region snoop filter: integration notes
======================================

The chip has one region snoop filter for each of its 24 clusters. The block
sits between the cluster's mesh stop on its west edge and the cluster's four
L2 controllers on its east edge, with the register ring on its north edge and
scan on its south edge. It is a hardened top, ``snoop_filter``, that holds
four copies of one hardened partition, ``core_filter``. Its ports are
specified in Region snoop filter: interface, and its design and floorplan in
Region snoop filter: specification. These notes list what the block needs
from the chip and what the chip gets.

Every figure below names the layout it was taken from. Unless a figure says
otherwise, that is partition run 11 (sign-off S12) and top run 09 (sign-off
S9) of release 1.1. Some tables still come from release 1.0.1 (partition run
10, top run 08), and each says so. Release 1.2 changed the partition's
outline to 124.416 x 84.000 um, the pin positions and the scan chain order:
the pin tables, the scan table and the port positions below are those of
its partition run 12 and top run 10, and its timing and power figures are in
its release record (record release_1_2). The release build makes every
layout again from a clean checkout.

Mesh stop
---------

The mesh stop must

* deliver every hint within ``HINT_LIFETIME`` (1024 ``clk_mesh`` cycles) of
  the broadcast it answers, because a later hint can allocate a region wrongly
  after two close mesh resets,
* order this block's requests and the snoops delivered to it by the cycle in
  which they cross the west edge, a request ahead of a snoop in the same cycle,
* reserve the response slot in ``mesh_request_data[79:78]`` in every cycle and
  read it ``RESPONSE_LATENCY`` cycles after each snoop it sends, with no
  credit,
* send every broadcast as a snoop to every cluster, this one included, and
  combine all clusters' responses into the hint,
* start every west channel's sender at zero credits after reset, and return
  its receivers' first credits no sooner after its reset than the worst skew
  between its reset release and this block's.

The mesh stop's side of the west channels is reset with ``rst_mesh_n``, since a
mesh reset is a cluster reset.

L2 controllers
--------------

Each L2 must send the fill update for a line no later than its miss for that
line, and the evict update only once the line is gone and its writeback is
complete. Only operations 01 (fill) and 10 (evict) count. The L2s are reset
with ``rst_mesh_n`` and follow the same credit start rule as the mesh stop.

Resets and straps
-----------------

Both reset inputs are asynchronous and active low, and each is synchronized
inside the block by two flops of its own clock. The minimum low times come
from Region snoop filter: interface, section Clocks and resets.

==============  ==================================  ============================================
Reset           Minimum low time                    Resets
==============  ==================================  ============================================
``rst_mesh_n``  32 ``clk_mesh`` cycles (40 ns)      the whole block but the ring node
``rst_ring_n``  4 ``clk_ring`` cycles (40 ns)       the ring node and the ring side of the
                                                    register bridge
==============  ==================================  ============================================

``rst_ring_n`` must reset every ring node of the chip together, and the low
times of all nodes must overlap by at least the minimum above. Resetting one
node alone is not supported, because it would lose the packets in its buffer
and give its upstream neighbour a second set of credits, which stops the ring.
A register access reaches this block when its hop count runs down to zero here.

``cluster_number[4:0]`` is a static strap, tied to the cluster's number. It
must not change while ``rst_mesh_n`` is high.

Note that the block bounds each reset pin to its first synchronizer stage by
one ``clk_mesh`` period with ``set_max_delay -ignore_clock_latency``. A Liberty
view cannot carry that bound (see `Timing views against the layout`_), so the
chip must constrain the two reset inputs itself. Inside the block the bound
has 237 ps of slack at the slow corner (top run 08).

Clocks
------

=============  =============  ===============================  ==============================================
Clock          Period         Uncertainty (hold, setup)        Relation
=============  =============  ===============================  ==============================================
``clk_mesh``   1.25 ns        10 ps, 35 ps                     1:4 to the DDR5-6400 DRAM clock, so that the
                                                               home agents stay ratioed
``clk_ring``   10 ns          300 ps, 300 ps                   asynchronous to ``clk_mesh``
both, shift    10 ns          as above                         ``scan_en`` high
=============  =============  ===============================  ==============================================

The two clocks are asynchronous, and only the register bridge crosses between
them. The insertion delay from the ``clk_mesh`` port to any sink is at most
595 ps and the skew at most 100 ps.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore balance the block's ``clk_mesh`` port so
that this mean arrival lines up with the mesh stop's and the L2s' registers.
Each timing view has a clock file beside it (``snoop_filter_CORNER.clock``)
that gives, for each clock, the mean arrival at the top's own registers and
the latest arrival at any sink, counted from an ideal edge at the clock pin.
The Liberty view also carries the clock's earliest and latest insertion as
clock tree path arcs, indexed by the slew at the clock pin.

============  =======  ================  ================  ==================  ==========
Clock         Corner   Top, register     Partition,        Flat, latest sink   Flat skew
                       mean and latest   register mean     from the port
                       sink              and latest sink
============  =======  ================  ================  ==================  ==========
``clk_mesh``  slow     394.6, 495.0      221.8, 282.5      473.2               78.2
``clk_mesh``  typical  274.7, 332.6      155.2, 205.9      351.2               75.9
``clk_mesh``  fast     206.7, 244.9      118.3, 164.5      282.1               74.8
``clk_ring``  slow     97.4, 115.8       none              122.4               12.8
``clk_ring``  typical  69.3, 80.7        none              86.5                9.6
``clk_ring``  fast     53.9, 62.1        none              66.9                8.1
============  =======  ================  ================  ==================  ==========

All figures are in ps. The top and partition columns are the clock files of
top run 08 and partition run 10. The partition's figures count from the partition's
own clock pin, which the top reaches about 173 ps after its port at the slow
corner. The flat columns come from the project's flat clock report on the
sign-off parasitics of both levels (partition run S9 and top run S6), with
the derates on for insertion and off for skew. Note that the clock files take
an ideal edge at the clock pin. With the sign-off ``BUFx4`` driver at the
port, the measured mean arrival is later than the clock file's by the
driver's own delay plus 2 to 7 ps, the most at the slow corner, because the
driver's slew slows the root buffer. The chip should balance with its own
slew at the pin.

Port budgets
------------

The port budgets are locked in Region snoop filter: specification, section
Budgets. Each port is timed in the block with a ``BUFx4_ASAP7_75t_R`` driver
and a 4 fF load, and the chip must stay within these figures on its side.

======================  ==================  ===============
Ports                   Input and output    Mode
======================  ==================  ===============
``mesh_*``              500 ps              func
``l2_*``                625 ps              func
``ring_*``              4 ns                func
every port              4 ns                shift
all other ports         500 ps              func
======================  ==================  ===============

Pins
----

The block is 360.000 x 180.000 um, 2:1 east-west. Its signal wires use M2 to
M7, since detailed routing starts on M2 and M1 is left to the cells, and M8
and M9 carry power. The four partitions, each 124.416 x 84.000 um, stand in
two columns with a 12 um channel between them. Cores 2 and 0 are the north
row, west and east, and cores 3 and 1 the south row, which is mirrored north
to south.

The mesh ports, ``clk_mesh``, ``rst_mesh_n`` and the strap are on the west
edge, on M4 and M6. The L2 ports are on the east edge, cores 0 and 2 in the
north half and cores 1 and 3 in the south half. The ports of cores 0 and 1,
whose partitions stand in the east column, are on M4 exactly in line with
their partitions' own L2 pins. Those of cores 2 and 3 are on M6, spread over
the corridor that carries their bus past the east column. In each half the
west column's core therefore reaches both further north and further south
than the east column's core. Core 2 takes y = 145.9 to 179.4 um around core
0's 146.1 to 166.8 um, and core 3 takes 1.1 to 34.6 um around core 1's 13.7
to 34.4 um. Within every core the update ports lie nearest the block's outer
edge and the miss ports nearest its middle, with the snoop ports between
them.

The ring ports with ``clk_ring`` and ``rst_ring_n`` are on M5 at the west end
of the north edge (x = 29.3 to 47.3 um), and the scan ports on M5 at the west
end of the south edge (x = 2.1 to 86.9 um), both west of the partitions.

The partition's own pins are listed too, for a chip team that wants to check
the top's wiring to them. The partition's constraints and views take 30 fF
on every hub output and 40 fF on every L2 output. The L2 buses of the west
column, which cross the east column's corridor, measured up to 38 fF in the
top's extraction.

.. include:: pins.rst

Power
-----

The block's supply pins are its M9 straps, 1.4 um wide and 5 um apart, which
run north to south over the whole die. VDD lies at x = 7.5 + 5 *k* um and VSS
at x = 5 + 5 *k* um in the block's coordinates. Under them an M8 mesh and M7
straps feed the partitions' M6 supply pins. Top sign-off run S9 puts the
block's power at 52.8 mW, with each partition at the 10.83 mW of partition
run S12. In these figures each count table bank is taken at its specified
1.2 mW and each payload macro at 0.6 mW.

The static drop is shared as 0.5% in each partition and 1.5% at the top. The
sign-off runs measured 0.46% in the partition (run S12) and 1.30% at the top
(run S9), so 1.76% in all against the 2% limit. A partition that drew more
than about 12 mW would take the top over its share.

The chip's bump map was not defined when these runs were made. The drop runs
therefore feed the block through 16 um pads on a 50 um grid, seven columns
from x = 25 um and four rows from y = 13.5 um, with VDD and VSS alternating in
a checkerboard, each pad joined to the M9 straps of its own net under it.
The chip must confirm that its bumps feed the block at least as well, or
rerun the top's drop with its own bump map.

Reserved tracks and keep-outs
-----------------------------

The chip may route over the block only on its reserved tracks. These are every
fourth M6 track over each of the four partitions and every fourth M7 track
over the whole block, at y = 0.016 + 0.256 *j* um (M6) and x = 0.016 +
0.256 *j* um (M7) in the block's coordinates. The top's abstract leaves these
tracks open and blocks the rest of M1 to M9 over the die. The M6 corridors
that cross the partitions carry the block's own wires and are not free
outside the reserved tracks. The partition's abstract also leaves its north
corridor open on M6, which only the block's own top uses.

Scan
----

``scan_in``, ``scan_out`` and ``scan_en`` are on the south edge. In shift mode
``scan_en`` is high and both clocks run at 100 MHz. Chain lengths are those
of partition run 12 and top run 10.

=====================  ==========  ============  ==========================================
Chains                 Clock       Flops each    Contents
=====================  ==========  ============  ==========================================
``[4p+2:4p]``          clk_mesh    1,105         partition *p*'s first three chains, *p* = 0
                                                 to 3
``[4p+3]``             clk_mesh    1,104         partition *p*'s fourth chain
``[18:16]``            clk_mesh    918           the top's ``clk_mesh`` flops
``[19]``               clk_mesh    917           the top's ``clk_mesh`` flops
``[20]``               clk_ring    205           the top's ``clk_ring`` flops
=====================  ==========  ============  ==========================================

That is 21,552 scan flops in all. The chains are ordered along the clock tree
once it is built, so their order is that of the delivered netlist, and a
chain may invert its data because ASAP7's scan flop has only an inverted
output.

``scan_en`` is held at 0 in the functional constraints. The shift constraints
leave it free, so that its rise before a shift and its fall after one are
timed at the 10 ns shift period into every scan flop and clock gate. Like
every other pin in that mode it has a 4 ns budget, counted from the mean
clock arrival at the block's registers, so the tester must switch it between
0 and 4 ns after a rising edge of ``clk_mesh``. That budget times the pin into
the partitions and chains 16 to 19. Chain 20's flops take its earliest change
against ``clk_ring`` for their hold, so the tester must also switch it no
earlier than a rising edge of ``clk_ring``. Its latest change reaches them
within a 10 ns bound that includes the 4 ns, as for the resets, because the
two clocks are asynchronous.

The tree's branch to chain 20 carries one chain of delay cells after the port
buffer, which the top's flow puts there for that hold, as it does for the
ring inputs. The sign-off command times every path from ``scan_en`` in the
shift mode at both levels, and the release record gives the worst slacks.

Control registers
-----------------

Registers are reached over the ring, and their fields and side effects are
specified in Region snoop filter: interface, section Control registers. All
registers are in the ``clk_mesh`` domain and are reset by the mesh reset only.
While the mesh side is in reset, the ring node answers an access with an error
packet.

========  ====================  ======  ======  ==========================
Address   Name                  Bits    Reset   Access
========  ====================  ======  ======  ==========================
0         ``CONTROL``           [2:0]   7       read, write
1         ``CLUSTER``           [4:0]   strap   read only
2         ``ERRORS``            [1:0]   0       read, write 1 to clear
3         ``UPDATES_DROPPED``   [15:0]  0       read, cleared by a write
4         ``HINTS_DROPPED``     [15:0]  0       read, cleared by a write
5         ``HINT_LATENCY_MAX``  [11:0]  0       read, cleared by a write
8 to 11   ``WITHHELD_0..3``     [15:0]  0       read, cleared by a write
12 to 15  ``DIRECT_0..3``       [15:0]  0       read, cleared by a write
16 to 19  ``BROADCAST_0..3``    [15:0]  0       read, cleared by a write
========  ====================  ======  ======  ==========================

An address not listed reads 0 and ignores writes.

Views
-----

Each level, ``core_filter`` and ``snoop_filter``, is delivered with these
views, all built from that level's routed database by ``make views`` into
``build/views``.

=========  ======================================================================
View       Contents
=========  ======================================================================
GDS        layout, the top's with the four partitions merged in
LEF        abstract with pins and obstructions, leaving the reserved tracks open
           (the partition's also leaves its M6 corridor open)
Liberty    slow, typical and fast timing views, each written in a session of
           its own corner, without power tables (the top's timed through the
           partition's view of the same corner)
clock      mean register arrival and latest sink of each clock, per corner
netlist    Verilog with scan stitched
SPEF       extracted parasitics, one file for every corner, because the kit
           gives one set of extraction rules for all of them
SDC        the constraints of the func and shift modes as the timer reads them
           on the routed level (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``), with
           the port budgets as delays from a named reference register and
           nothing sourced; and the func constraints without drivers from
           which the Liberty views were written (``LEVEL_views.sdc``)
=========  ======================================================================

Each level's rule report on its routed database is written by ``make checks``
to ``build/checks/core_filter/rules.rpt`` and
``build/checks/snoop_filter/rules.rpt``, with the count of each rule's
violations in ``rules.log`` beside it. The report lists every violation and is
empty when there is none, as for partition run 10 and top run 08.

Timing views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times every port group of each level twice at every
corner, once through the level's Liberty view and once on the level's routed
netlist with its parasitics, both with the level's own functional
constraints. The view sits in an empty wrapper with the level's ports. The
constraints count the port budgets from a reference register, which in the
layout is the register nearest the mean clock arrival. In the wrapper it is a
flop behind a buffer whose delay makes its clock arrive exactly when the
layout's reference register's did, early and late, so the difference in each
row is the view's own error. ``scan_en`` is left free in both, as it was when
the views were written. The check also times the partition's pins in the top
twice, once through the partition's view as the top's sign-off does and once
with both levels flat.

The check fails on a missing view or result, a view whose library name,
nominal voltage or temperature is not of its corner, a port of the level in no
group, a group side that has paths in one run only, a group with no timed path
at all, a report that it cannot read, a view more than 10 ps optimistic
against its layout, or a clock file whose mean arrival is more than 15 ps off
the layout's. It was seen to fail on four bad inputs: the slow partition view
renamed as the fast one (nominal voltage 0.63 V against the fast cells'
0.77 V), the same with its head edited to the fast corner (eight groups more
than 10 ps optimistic, up to 251 ps), the top's fast clock file removed, and
the fast partition view with the timing arcs of ``rst_n`` deleted (the group
has paths in the layout only).

The tables below are from partition run 10 and top run 08 of release 1.0.1
with their views, in ps. The same check on the layouts of release 1.1 passed in
its release run (record release_1_1). The model columns are the view in its wrapper. A positive difference
means the view is optimistic. A row marked x has its worst path bound by
``set_max_delay`` and is not judged.

``core_filter``, view against the routed partition:

========  =======  ===========  ============  =====  ==========  ===========  =====
group     corner   setup model  setup layout  diff   hold model  hold layout  diff
========  =======  ===========  ============  =====  ==========  ===========  =====
hub_in    slow     627.8        629.1         -1.3   46.6        48.8         -2.2
hub_out   slow     351.4        360.5         -9.2   112.3       125.5        -13.2
l2_in     slow     94.7         93.2          +1.5   45.5        47.7         -2.2
l2_out    slow     150.4        159.3         -8.9   112.4       117.2        -4.8
rst_n     slow     230.6        229.6         +1.0   82.9        84.5         -1.6
scan_in   slow     50.2         48.8          +1.4   45.8        47.7         -2.0
scan_out  slow     224.0        240.6         -16.6  83.6        88.7         -5.1
hub_in    typical  725.7        727.2         -1.4   27.7        29.2         -1.5
hub_out   typical  540.5        546.5         -6.0   72.5        75.5         -3.0
l2_in     typical  200.3        199.2         +1.1   32.3        33.8         -1.5
l2_out    typical  249.8        255.6         -5.8   76.8        79.8         -3.0
rst_n     typical  425.3        424.9         +0.4   53.5        54.5         -1.0
scan_in   typical  205.4        204.4         +0.9   32.5        34.0         -1.5
scan_out  typical  343.0        348.4         -5.4   51.2        54.3         -3.1
hub_in    fast     775.7        777.2         -1.5   17.3        18.4         -1.1
hub_out   fast     646.0        655.5         -9.4   49.2        51.2         -2.0
l2_in     fast     255.7        254.9         +0.8   18.4        19.5         -1.0
l2_out    fast     306.1        323.9         -17.8  55.1        62.5         -7.3
rst_n     fast     529.1        528.9         +0.1   34.3        34.8         -0.6
scan_in   fast     290.8        290.1         +0.7   18.5        19.6         -1.1
scan_out  fast     406.9        410.7         -3.8   33.3        40.8         -7.5
========  =======  ===========  ============  =====  ==========  ===========  =====

``snoop_filter``, view against the routed top:

========  =======  ===========  ============  ========  ==========  ===========  =====
group     corner   setup model  setup layout  diff      hold model  hold layout  diff
========  =======  ===========  ============  ========  ==========  ===========  =====
mesh_in   slow     58.1         59.2          -1.1      45.6        47.3         -1.7
mesh_out  slow     340.2        372.4         -32.2     70.1        98.3         -28.2
l2_in     slow     105.1        104.0         +1.1      90.9        93.0         -2.0
l2_out    slow     195.6        198.3         -2.7      79.8        78.5         +1.3
ring_in   slow     4186.7       4185.3        +1.4      386.3       388.5        -2.1
ring_out  slow     4497.2       4511.2        -14.0     403.1       419.8        -16.7
rst_in    slow     608.4        237.2         +371.2 x  none        none         -
strap_in  slow     102.4        101.9         +0.6      83.7        85.2         -1.5
scan_in   slow     152.1        56.3          +95.8 x   39.0        40.0         -1.1
scan_out  slow     136.2        138.1         -2.0      113.4       147.5        -34.1
mesh_in   typical  273.7        275.3         -1.6      25.2        26.3         -1.1
mesh_out  typical  469.1        490.6         -21.5     40.4        59.6         -19.2
l2_in     typical  243.4        242.6         +0.7      52.2        53.5         -1.4
l2_out    typical  308.0        309.9         -1.9      59.0        58.1         +1.0
ring_in   typical  4709.4       4708.5        +0.9      159.9       161.4        -1.4
ring_out  typical  4928.2       4937.6        -9.5      167.7       174.6        -6.9
rst_in    typical  655.3        397.7         +257.6 x  none        none         -
strap_in  typical  293.7        293.7         +0.0      50.1        50.9         -0.9
scan_in   typical  324.7        257.4         +67.4 x   31.5        31.4         +0.1
scan_out  typical  297.9        299.2         -1.3      70.9        100.0        -29.1
mesh_in   fast     395.2        396.9         -1.7      14.2        14.9         -0.7
mesh_out  fast     541.2        557.0         -15.8     24.9        38.9         -14.0
l2_in     fast     318.5        318.0         +0.5      23.3        24.3         -1.0
l2_out    fast     366.9        368.1         -1.2      47.7        47.1         +0.6
ring_in   fast     4992.0       4991.3        +0.7      31.2        32.2         -1.1
ring_out  fast     5160.8       5167.8        -7.0      36.3        41.1         -4.9
rst_in    fast     678.6        485.1         +193.5 x  none        none         -
strap_in  fast     399.9        400.0         -0.1      31.3        31.8         -0.6
scan_in   fast     420.0        368.7         +51.3 x   17.3        17.1         +0.2
scan_out  fast     391.8        392.7         -0.9      47.3        64.5         -17.2
========  =======  ===========  ============  ========  ==========  ===========  =====

``core_filter`` pins in the top, the top timed through the partition's view
(context) against both levels flat:

========  =======  =============  ==========  =====  ============  =========  =====
group     corner   setup context  setup flat  diff   hold context  hold flat  diff
========  =======  =============  ==========  =====  ============  =========  =====
hub_in    slow     284.9          284.6       +0.2   184.6         184.7      -0.1
hub_out   slow     103.2          103.7       -0.5   60.2          59.6       +0.6
l2_in     slow     104.0          104.5       -0.6   93.0          84.8       +8.2
l2_out    slow     198.3          221.8       -23.5  78.5          98.6       -20.1
rst_n     slow     215.2          215.3       -0.0   391.9         391.9      -0.0
scan_in   slow     -487.5         -486.9      -0.6   173.4         167.4      +6.0
scan_out  slow     138.1          152.5       -14.4  204.9         235.3      -30.4
hub_in    typical  602.0          601.8       +0.2   109.0         109.2      -0.3
hub_out   typical  424.0          424.4       -0.3   45.7          45.4       +0.3
l2_in     typical  242.6          234.5       +8.1   53.5          58.1       -4.6
l2_out    typical  309.9          322.2       -12.4  58.1          68.7       -10.7
rst_n     typical  544.3          544.1       +0.2   252.3         252.2      +0.1
scan_in   typical  -125.4         -133.5      +8.1   102.7         107.3      -4.6
scan_out  typical  299.2          322.4       -23.3  145.7         153.1      -7.3
hub_in    fast     776.3          776.1       +0.2   64.6          64.9       -0.3
hub_out   fast     603.6          604.0       -0.4   36.9          36.4       +0.5
l2_in     fast     318.0          304.7       +13.3  24.3          34.0       -9.8
l2_out    fast     368.1          385.9       -17.8  47.1          45.6       +1.5
rst_n     fast     725.7          725.5       +0.2   170.3         170.2      +0.1
scan_in   fast     78.9           65.7        +13.3  63.3          73.1       -9.8
scan_out  fast     392.7          414.0       -21.3  111.1         112.7      -1.6
========  =======  =============  ==========  =====  ============  =========  =====

Inputs agree within 2.2 ps at both levels, so the views' setup and hold
arcs hold the layouts' internal paths and clock latency.

The output groups are pessimistic in the view by up to 18 ps in the partition
and 34 ps at the top. In the layout the launching register and the reference
register share the level's clock tree, so the timer removes the reconvergence
pessimism of the shared part. A view cannot share its inside clock path with
anything outside, and at the chip the capturing register shares only the
chip's own tree with the block, so the view's figure is the one that holds
there. The table below gives that credit against the difference for every
output row over 5 ps at the slow corner. At the ``mesh_out`` and top
``scan_out`` rows the launching registers share with the reference register
the five delay buffers in front of the top's register tree, which gives the
largest credits.

============  ========  =====  ==========  ======  =========================
Level         Group     Side   Difference  Credit  Worst pin in the layout
============  ========  =====  ==========  ======  =========================
core_filter   hub_out   setup  -9.2        6.3     ``hub_update_dropped``
core_filter   hub_out   hold   -13.2       14.7    ``hub_miss_data[37]``
core_filter   l2_out    setup  -8.9        6.3     ``l2_update_credit``
core_filter   scan_out  setup  -16.6       14.7    ``scan_out[0]``
core_filter   scan_out  hold   -5.1        6.3     ``scan_out[2]``
snoop_filter  mesh_out  setup  -32.2       29.4    ``mesh_request_data[69]``
snoop_filter  mesh_out  hold   -28.2       29.4    ``mesh_request_data[12]``
snoop_filter  ring_out  setup  -14.0       11.0    ``ring_out_data[39]``
snoop_filter  ring_out  hold   -16.7       11.0    ``ring_in_credit``
snoop_filter  scan_out  hold   -34.1       35.2    ``scan_out[19]``
============  ========  =====  ==========  ======  =========================

The credit and the difference agree within 3.1 ps on every row but one, and
within 2.2 ps on the rows over 5 ps at the typical and fast corners. The
exception is ``ring_out`` hold at the slow corner, whose worst pin in the view
is ``ring_out_data[11]`` and in the layout ``ring_in_credit``. Both paths run
through the launch-side delay chains that the top puts behind its
``clk_ring`` registers for the clock's 300 ps hold uncertainty, and the
remaining 5.7 ps was not traced further. At the typical and fast corners both
runs take ``ring_out_data[11]``, and the difference is the credit within
0.5 ps.

The ``rst_in`` and ``scan_in`` setup rows at the top are not judged. Their
worst paths are bound by ``set_max_delay -ignore_clock_latency``, on the reset
pins and on the crossing from ``scan_en`` (timed as a ``clk_mesh`` input) to
the ``clk_ring`` flops of the ring node and the register bridge. The view's
setup arcs hold the capture clock's latency inside the block, which that
bound is meant to ignore, so the view is optimistic by about that latency
(371 ps on ``rst_mesh_n`` at the slow corner). This is why the chip must
bound the reset inputs itself. ``scan_en`` is static in the functional mode,
so its row needs no chip constraint there, and the shift mode times its
switching (see `Scan`_).

Through the top, the partition's view matches the flat run within 0.6 ps on
every path between the top's registers and the partitions' registers
(``hub_*`` and ``rst_n``). The ``l2_*`` and ``scan_*`` pins are wired straight
to the top's ports, so their paths start or end at a port budget. Flat, those
budgets count from the mean over every register of both levels, and at the
top alone from the top's own registers. The top's clock stage balances the
two levels at the slow corner only, so the two means drift apart at the
typical and fast corners.

=======  ===========  ====================  ===========  ====================
Corner   Flat mean    Flat reference,       Top mean     Top reference,
                      early and late                     early and late
=======  ===========  ====================  ===========  ====================
slow     403.8        369.6, 438.0          407.4        375.9, 438.8
typical  288.8        264.9, 312.7          282.7        260.6, 304.8
fast     223.9        206.1, 241.7          212.6        196.6, 228.6
=======  ===========  ====================  ===========  ====================

The late reference moves the input setup rows and the early one the input hold
rows (``l2_in`` and ``scan_in``), by up to 13 ps at the fast corner, and the
rows follow the move within 2 ps. For outputs the flat run also removes the
reconvergence pessimism between the partition's launching register and the
reference register, which the view cannot. At the slow corner that credit is
25.2 ps for setup and 19.5 ps for hold on the worst ``l2_out`` paths, and
19.5 ps and 29.8 ps on the worst ``scan_out`` paths. The moved reference
adds to that credit or takes from it. The negative ``scan_in`` setup figures
at the slow and typical corners are ``scan_en`` from the top's port to the
partitions, timed here at the ``clk_mesh`` period only because the check
leaves ``scan_en`` free. The shift mode times the same wires at 10 ns, with
4.8 ns of setup slack at the slow corner (see `Scan`_).

Clock views, mean register arrival:

=======  ============  ========  =====  ======  ======  =====
corner   level         clock     view   layout  driver  diff
=======  ============  ========  =====  ======  ======  =====
slow     core_filter   clk_mesh  221.8  236.0   7.5     -6.7
slow     snoop_filter  clk_mesh  394.6  407.4   6.6     -6.2
slow     snoop_filter  clk_ring  97.4   111.0   7.0     -6.6
typical  core_filter   clk_mesh  155.2  164.1   4.9     -4.0
typical  snoop_filter  clk_mesh  274.7  282.7   4.3     -3.7
typical  snoop_filter  clk_ring  69.3   78.0    4.6     -4.1
fast     core_filter   clk_mesh  118.3  124.5   3.8     -2.4
fast     snoop_filter  clk_mesh  206.7  212.6   3.4     -2.5
fast     snoop_filter  clk_ring  53.9   60.0    3.5     -2.5
=======  ============  ========  =====  ======  ======  =====

This table gives the clock files' mean register arrival against the layout's,
which counts the sign-off driver at the clock port in (its delay into the
wrapper's load is the driver column). The clock files are 2 to 7 ps early, as
explained under `Clocks`_.

Known limits and estimates
--------------------------

* The SRAM macros have a typical timing view only. Every path into or out of
  a count table bank or a payload macro is timed at every corner with that
  view and a 10% derate, so those figures are estimates. The macros' power is
  taken at its specified 1.2 mW (bank) and 0.6 mW (payload macro), not from a
  characterized view, so the power and drop figures are estimates too.
* The bump map of the drop runs is assumed (see `Power`_).
* Hold margins are small at the fast corner: 10.5 ps in partition run S12,
  19.6 ps in top run S9, and 7.3 ps flat over both levels, all with the
  10 ps hold uncertainty of the block's constraints.
* The partition's static drop, 0.46%, is close to its 0.5% share.
* The Liberty views cannot carry the reset pins' ``set_max_delay`` bound, and
  they leave out the reconvergence credit that the block's own sign-off takes
  on output paths (see `Timing views against the layout`_).
* The clock files take an ideal edge at the clock pin (see `Clocks`_).

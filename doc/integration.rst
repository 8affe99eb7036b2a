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

Every measured table and figure below comes from the layouts of release
|release|. scripts/integration_tables.py reads them from the build folder of
that release's run (``make integration-tables``) into
doc/integration_tables.rst, where each table names the report it was read
from. In that run the partition's sign-off run |partition_signoff| gave
|partition_verdict| and the top's sign-off run |top_signoff| gave
|top_verdict|, and its record is |release_record|. The release build makes
every layout again from a clean checkout.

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
complete. Only operations 01 (fill) and 10 (evict) count. An L2 holds at most
six update credits, and its updates held by snoops to their bank leave it
credits for the other banks (Region snoop filter: interface, section Counts).
The L2s are reset with ``rst_mesh_n`` and follow the same credit start rule as
the mesh stop.

Resets and straps
-----------------

Both reset inputs are asynchronous and active low, and each is synchronized
inside the block by two flops of its own clock. The minimum low times come
from Region snoop filter: interface, section Clocks and resets.

==============  ==================================  ============================================
Reset           Minimum low time                    Resets
==============  ==================================  ============================================
``rst_mesh_n``  32 ``clk_mesh`` cycles (35.6 ns)    the whole block but the ring node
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
has |reset_bound_slack| of slack at the slow corner.

Clocks
------

=============  =============  ===============================  ==============================================
Clock          Period         Uncertainty (hold, setup)        Relation
=============  =============  ===============================  ==============================================
``clk_mesh``   1.111 ns       10 ps, 35 ps                     1:4 to the DDR5-7200 DRAM clock, so that the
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

.. include:: integration_tables.rst
   :start-after: start of clock-arrival
   :end-before: end of clock-arrival

All figures are in ps. The top and partition columns are the clock files
delivered with the views. The partition's figures count from the partition's
own clock pin. The flat columns come from the project's flat clock report on
the sign-off parasitics of both levels, with the derates on for insertion
and off for skew. Note that the clock files take an ideal edge at the clock
pin. With the sign-off ``BUFx4`` driver at the port, the measured mean
arrival is later than the clock file's by the driver's own delay plus
|clock_file_early|, the most at |clock_file_early_corner| corner, because the
driver's slew slows the root buffer. The chip should balance with its own
slew at the pin.

Port budgets
------------

The port budgets are locked in Region snoop filter: specification, section
Budgets. Each port is timed in the block with a ``BUFx4_ASAP7_75t_R`` driver
and a 4 fF load, and the chip must stay within these figures on its side.
They are release 1.4's in picoseconds: at 900 MHz the chip's wires to the
mesh stop and the L2s keep their delay, and the block takes the whole 139 ps
by which the cycle shrinks. The chip must therefore give the block a
``clk_mesh`` of 1.111 ns with no more than the uncertainty above, inputs
that settle within 500 ps (west) and 625 ps (east) of the block's mean
register arrival, and take the outputs with the same budgets on its side,
as at 800 MHz.

======================  ==================  ===============
Ports                   Input and output    Mode
======================  ==================  ===============
``mesh_*``              500 ps              func
``l2_*``                625 ps              func
``ring_*``              4 ns                func
every port              4 ns                shift
all other ports         500 ps              func
======================  ==================  ===============

Sign-off measures how far the clock at each level's port registers lies from
the level's mean register arrival, which the budgets count from:

.. include:: integration_tables.rst
   :start-after: start of port-registers
   :end-before: end of port-registers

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
column, which cross the east column's corridor, measured up to
|west_l2_load| in the top's sign-off extraction.

.. include:: pins.rst

Power
-----

The block's supply pins are its M9 straps, 1.4 um wide and 5 um apart, which
run north to south over the whole die. VDD lies at x = 7.5 + 5 *k* um and VSS
at x = 5 + 5 *k* um in the block's coordinates. Under them an M8 mesh and M7
straps feed the partitions' M6 supply pins. The top's sign-off run
|top_signoff| puts the block's power at |top_power|, with each partition at
the |partition_power| of the partition's sign-off run |partition_signoff|.
In these figures each count table bank is taken at its specified
1.2 mW and each payload macro at 0.6 mW.

The static drop is shared as 0.5% in each partition and 1.5% at the top. The
sign-off runs measured |partition_drop| in the partition and |top_drop| at
the top, so |block_drop| in all against the 2% limit. A partition that drew
more than about |partition_power_bound| would take the top over its share.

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
``scan_en`` is high and both clocks run at 100 MHz.

.. include:: integration_tables.rst
   :start-after: start of scan-chains
   :end-before: end of scan-chains

That is |scan_flops| in all, with |scan_spare_flops| among them. The chains
are ordered along the clock tree once it is built, so their order is that of
the delivered netlist, and a chain may invert its data because ASAP7's scan
flop has only an inverted output.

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
shift mode at both levels, with these worst slacks:

.. include:: integration_tables.rst
   :start-after: start of scan-enable
   :end-before: end of scan-enable

.. _spare-cell-rules:

Spare cells
-----------

Each partition carries 26 groups of spare cells and the top 25, for a later
change of function in metal only (Region snoop filter: specification, section
Spare cells). Every spare is listed, with its cell and place, in
``doc/spares_core_filter.csv`` and ``doc/spares_snoop_filter.csv``. Spare
gates have their inputs tied low and their outputs open. Spare flops are scan
flops on the ``clk_mesh`` tree with D tied low, so in a capture cycle they
load 0, which test patterns must expect. A later ECO leaves the base layers,
the outline, the pins and the clock tree as delivered here, and changes only
signal wiring (M2 to M6 in a partition, M2 to M7 at the top).

Release 1.4 made ``ERRORS[2]`` as such an ECO at the top, on 11 spares.
Release 2.0 is laid out again from the RTL, with the bit synthesized, so all
442 spares of each partition and 425 of the top are free again, and the
bit's flop is an ordinary register of the top's scan chains. The top's pins
and outline are release 1.4's (release 1.3's), but every other layer, the
clock tree and the chains' order are new.

Control registers
-----------------

Registers are reached over the ring, and their fields and side effects are
specified in Region snoop filter: interface, section Control registers. All
registers are in the ``clk_mesh`` domain and are reset by the mesh reset only.
While the mesh side is in reset, the ring node answers an access with an error
packet. ``ERRORS[2]`` (release 1.4) flags a hint that matched no live entry.
Hints owed from before a mesh reset set it too, so the chip's error handling
should clear ``ERRORS`` once tracking has started again, 1,170 or 1,171
cycles after ``rst_mesh_n`` rises, and treat a later bit 2 as a mesh fault.

========  ====================  ======  ======  ==========================
Address   Name                  Bits    Reset   Access
========  ====================  ======  ======  ==========================
0         ``CONTROL``           [2:0]   7       read, write
1         ``CLUSTER``           [4:0]   strap   read only
2         ``ERRORS``            [2:0]   0       read, write 1 to clear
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
empty when there is none. In the release run it found
|partition_rule_violations| in the partition and |top_rule_violations| at
the top.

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

The tables below are in ps. The model columns are the view in its wrapper.
A positive difference means the view is optimistic. A row marked x has its
worst path bound by ``set_max_delay`` and is not judged.

``core_filter``, view against the routed partition:

.. include:: integration_tables.rst
   :start-after: start of partition-view
   :end-before: end of partition-view

``snoop_filter``, view against the routed top:

.. include:: integration_tables.rst
   :start-after: start of top-view
   :end-before: end of top-view

``core_filter`` pins in the top, the top timed through the partition's view
(context) against both levels flat:

.. include:: integration_tables.rst
   :start-after: start of context-view
   :end-before: end of context-view

Inputs agree within |view_input_gap| at both levels, so the views' setup and
hold arcs hold the layouts' internal paths and clock latency.

The output groups are pessimistic in the view by up to
|view_output_pessimism_partition| in the partition and
|view_output_pessimism_top| at the top. In the layout the launching register
and the reference register share the level's clock tree, so the timer removes
the reconvergence pessimism of the shared part. A view cannot share its inside
clock path with anything outside, and at the chip the capturing register
shares only the chip's own tree with the block, so the view's figure is the
one that holds there. The table below gives that credit against the difference
for every output row over 5 ps at the slow corner. At the ``mesh_out`` and top
``scan_out`` rows the launching registers share with the reference register
the eight delay buffers in front of the top's register tree (top run 12),
which gives the largest credits.

.. include:: integration_tables.rst
   :start-after: start of output-credits
   :end-before: end of output-credits

The credit and the difference agree within |credit_gap_slow| on every row,
the widest gap being on |credit_gap_row|, and within |credit_gap_other| on
the output rows over 5 ps at the typical and fast corners.

The ``rst_in`` and ``scan_in`` setup rows at the top are not judged. Their
worst paths are bound by ``set_max_delay -ignore_clock_latency``, on the reset
pins and on the crossing from ``scan_en`` (timed as a ``clk_mesh`` input) to
the ``clk_ring`` flops of the ring node and the register bridge. The view's
setup arcs hold the capture clock's latency inside the block, which that bound
is meant to ignore, so the view is optimistic by about that latency
(|reset_view_optimism| on |reset_view_pin| at the slow corner). This is why
the chip must bound the reset inputs itself. ``scan_en`` is static in the
functional mode, so its row needs no chip constraint there, and the shift mode
times its switching (see `Scan`_).

Through the top, the partition's view matches the flat run within
|context_register_gap| on
every path between the top's registers and the partitions' registers
(``hub_*`` and ``rst_n``). The ``l2_*`` and ``scan_*`` pins are wired straight
to the top's ports, so their paths start or end at a port budget. Flat, those
budgets count from the mean over every register of both levels, and at the
top alone from the top's own registers. The top's clock stage balances the
two levels at the slow corner only, so the two means drift apart at the
typical and fast corners.

.. include:: integration_tables.rst
   :start-after: start of port-references
   :end-before: end of port-references

The late reference moves the input setup rows and the early one the input hold
rows (``l2_in`` and ``scan_in``), by up to |reference_move| at
|reference_move_corner| corner, and the rows follow the move within
|reference_follow|. For outputs the flat run also removes the reconvergence
pessimism between the partition's launching register and the reference
register, which the view cannot. At the slow corner that credit is
|flat_credit_l2_out_setup| for setup and |flat_credit_l2_out_hold| for hold on
the worst ``l2_out`` paths, and |flat_credit_scan_out_setup| and
|flat_credit_scan_out_hold| on the worst ``scan_out`` paths. The moved
reference adds to that credit or takes from it. The ``scan_in`` setup figures
are negative at |scan_in_negative_corners|. They are ``scan_en`` from the
top's port to the partitions, timed here at the ``clk_mesh`` period only
because the check leaves ``scan_en`` free. The shift mode times the same wires
at 10 ns, with |scan_enable_shift_slack| of setup slack at the slow corner
(see `Scan`_).

Clock views, mean register arrival:

.. include:: integration_tables.rst
   :start-after: start of clock-views
   :end-before: end of clock-views

This table gives the clock files' mean register arrival against the layout's,
which counts the sign-off driver at the clock port in (its delay into the
wrapper's load is the driver column). The clock files are |clock_file_early|
early, as explained under `Clocks`_.

Known limits and estimates
--------------------------

* The SRAM macros have a typical timing view only. Every path into or out of
  a count table bank or a payload macro is timed at every corner with that
  view and a 10% derate, so those figures are estimates. The macros' power is
  taken at its specified 1.2 mW (bank) and 0.6 mW (payload macro), not from a
  characterized view, so the power and drop figures are estimates too.
* The bump map of the drop runs is assumed (see `Power`_).
* Hold margins are small at the fast corner: |partition_hold_fast| in the
  partition's sign-off run, |top_hold_fast| in the top's, and
  |flat_hold_fast| flat over both levels, all with the 10 ps hold
  uncertainty of the block's constraints.
* The partition's static drop, |partition_drop|, is close to its 0.5% share.
* The Liberty views cannot carry the reset pins' ``set_max_delay`` bound, and
  they leave out the reconvergence credit that the block's own sign-off takes
  on output paths (see `Timing views against the layout`_).
* The clock files take an ideal edge at the clock pin (see `Clocks`_).

.. include:: integration_tables.rst
   :start-after: start of figures
   :end-before: end of figures

The 64-row derivative
---------------------

Release 2.1 is the same block with each count table bank built from two
64-row register files (Region snoop filter: specification, section The 64-row
derivative). Its ports, clocks, resets, straps, port budgets, registers, scan
and reserved tracks are those of the sections above, and so is everything the
chip must do for the mesh stop and the L2s. Only the items below differ. The
derivative's figures come from its own sign-off runs, those of the release
run of release 2.1 (record release_2_1), and its measured tables are in the
integration tables of the derivative (``doc/integration_tables_rf64.rst``).

.. include:: integration_tables_rf64.rst
   :start-after: start of runs
   :end-before: end of runs

Outlines
~~~~~~~~

=================================  ======================  ======================
Item                               Release 2.0             Release 2.1
=================================  ======================  ======================
block, ``snoop_filter``            360.000 x 180.000 um    384.576 x 192.288 um
partition, ``core_filter``         125.712 x 84.000 um     135.216 x 90.144 um
partition columns, west edge at    x = 86.544, 224.256 um  x = 92.112, 239.328 um
partition rows, south edge at      y = 0.512 (MX),         y = 0.512 (MX),
                                   96.000 um               102.144 um
channel between the columns        12 um                   12 um
central channel                    11.488 um               11.488 um
west strip                         86.544 um               92.112 um
east port strip                    10.032 um               10.032 um
=================================  ======================  ======================

The block stays 2:1 east-west and routes signals on M2 to M7, with M8 and M9
for power. The pins keep release 2.0's edges and layers and their order along
each edge, and their positions follow the longer edges. The L2 ports of cores
0 and 1 stand in line with their partitions' pins, as before. The derivative's
pin tables are written from its abstracts in the form of the tables above.

Macros
~~~~~~

Each partition holds eight ``fakeregfile_64x64`` register files (8.360 x
28.000 um, pins on the west edge on M4), two for each count table bank. With
the top's two ``fakeregfile_32x46`` the block holds 34 macros, where release
2.0 holds 18. Their timing view is typical only, as for release 2.0's macros,
so every figure that rests on them is an estimate. The power runs charge each
``fakeregfile_64x64`` 0.94 mW at 900 MHz, fitted in bits to the specified
figures of the other two macros, and count both halves of a bank at that
figure.
A partition then draws about 14.6 mW, against 12.46 mW in release 2.0.

Power and bump map
~~~~~~~~~~~~~~~~~~

The supply pins are M9 straps in release 2.0's pattern over the larger die.
The chip's bump map is still not defined, so the derivative's drop runs
assume one of their own. The block is fed through 16 um pads on release 2.0's
50 um grid, eight columns from x = 17.288 um and four rows from y = 21.144 um,
centred on the die, with VDD and VSS alternating in a checkerboard and each
pad joined to the M9 straps of its own net under it. Release 2.0's seven by
four grid would have left the east and north edges of the larger die without
a pad. The chip must confirm that its bumps feed the block at least as well,
or rerun the top's drop with its own bump map.

The sign-off runs measured 0.34% in the partition and 1.14% at the top,
so 1.48% in all against the 2% limit, with the block drawing 68.99 mW.

Views and build
~~~~~~~~~~~~~~~

The derivative is delivered with the same set of views as release 2.0 (see
`Views`_): GDS, LEF, Liberty timing views at the slow, typical and fast corners with
their clock files, netlist, SPEF and SDC, and its pin tables. The hardened
cells keep the names ``core_filter`` and ``snoop_filter``, so a chip reads
the views of one product only. Both levels are built from a clean checkout
with

::

   make signoff VARIANT=rf64

which lays out ``core_filter_rf64`` and ``snoop_filter_rf64`` into
``build/rf64/``, writes the views into ``build/rf64/views`` and runs the
sign-off command and the project's checks at both levels. The same targets
without ``VARIANT`` build the 900 MHz block. The derivative's release run
is ``make signoff-rf64 SIGNOFF_FLAGS=--release``.

Spare cells
~~~~~~~~~~~

Each partition of the derivative carries 25 groups of spare cells (425
cells, partition run P15), one fewer than the partitions of releases 2.0
and 2.1: its grid has three rows, and one group stands below each bank
channel, since no group fits in a channel's rows. The top carries 25, as in
release 2.0. Every spare is listed in ``doc/spares_core_filter_rf64.csv``
and ``doc/spares_snoop_filter_rf64.csv``, and the rules of `Spare cells
<spare-cell-rules_>`_ apply unchanged.

Region snoop filter: integration notes
======================================

The chip has one region snoop filter for each of its 24 clusters. The block
sits between the cluster's mesh stop on its west edge and the cluster's four
L2 controllers on its east edge, with the register ring on its north edge and
scan on its south edge. Its ports are specified in Region snoop filter:
interface, and its design and floorplan in Region snoop filter: specification.
These notes list what the block needs from the chip and what the chip gets.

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

Ring, straps and resets
-----------------------

``rst_ring_n`` must reset every ring node of the chip together, with
overlapping low times. Resetting one node alone is not supported, because it
would leave its neighbours' credits wrong and stop the ring. A register access
reaches this block when its hop count runs down to zero here.

``cluster_number[4:0]`` is a static strap, tied to the cluster's number. It
must not change while ``rst_mesh_n`` is high.

Both reset inputs are asynchronous and active low. Each must be held low for at
least the minimum time given in Region snoop filter: interface, section Clocks
and resets.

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

The insertion delay from the ``clk_mesh`` port to any sink is at most 595 ps
and the skew at most 100 ps. The chip's clock tree must balance the block's
``clk_mesh`` port against the mesh stop's and the L2s' registers using the
latency in the block's Liberty view, because the port budgets count from the
mean clock arrival at the block's registers. The port budgets are in Region
snoop filter: specification, section Budgets. The two clocks are asynchronous,
and only the register bridge crosses between them.

Scan
----

=====================  ==========================================================
Chains                 Contents
=====================  ==========================================================
``[4p+3:4p]``          partition *p*'s four chains, *p* = 0 to 3
``[19:16]``            the top's ``clk_mesh`` flops
``[20]``               the top's ``clk_ring`` flops
=====================  ==========================================================

``scan_in``, ``scan_out`` and ``scan_en`` are on the south edge. In shift mode
``scan_en`` is high and both clocks run at 100 MHz. Chain order and length are
as stitched in the delivered netlist, and a chain may invert its data because
ASAP7's scan flop has only an inverted output.

Floorplan and routing
---------------------

The block is 347.71 × 173.86 um, 2:1 east-west, and routes signals on M1 to
M7 with power on M8 and M9.

=====  =========================================================  ==========
Edge   Ports                                                      Layers
=====  =========================================================  ==========
west   ``mesh_*``, ``clk_mesh``, ``rst_mesh_n``,                  M4, M6
       ``cluster_number``
east   ``l2_N_*``, grouped by core, core 0 northmost, then cores  M4, M6
       2, 3 and 1
north  ``ring_*``, ``clk_ring``, ``rst_ring_n``, at the west end  M5, M7
south  ``scan_en``, ``scan_in``, ``scan_out``, at the west end    M5, M7
=====  =========================================================  ==========

The chip may route over the block only on its reserved tracks. These are every
fourth M6 track over each of the four partitions and every fourth M7 track over
the whole block, at y = 0.016 + 0.256 *j* um (M6) and x = 0.016 + 0.256 *j* um
(M7) in the block's coordinates. The M6 corridors that cross the partitions
carry the block's own wires and are not free outside those tracks. The chip
feeds the block's M9 straps. The static drop inside the block is held to 2%
per rail with the feed points given in the top's sign-off configuration, which
stand for the chip's.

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
           its own corner (the partition's without power tables, the top's
           timed through the partition's view of the same corner)
netlist    Verilog with scan stitched
SPEF       extracted parasitics
SDC        constraints for the func and shift modes
=========  ======================================================================

The SRAM macros have a typical timing view only, so every figure that rests on
them is an estimate.

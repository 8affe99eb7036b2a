Region snoop filter: specification
==================================

The region snoop filter sits between a cluster's mesh stop on its west side
and the cluster's four private L2 controllers on its east side. For each core
it counts the lines cached in every 16 KB region, so that a snoop to a region
that a core does not cache is answered at once and never reaches that L2. It
also remembers, for each core, regions that no other core caches, so that a
miss to such a region goes straight to memory without a broadcast. The block is
built on ASAP7 at 900 MHz (slow corner SS 0.63 V 100 C) as one partition,
``core_filter``, placed four times under a top, ``snoop_filter``. What is seen
at the ports and in the registers is specified in Region snoop filter:
interface. This page says how the design produces it and how it is laid out.

In normal operation a snoop arrives at the west port every cycle. The top
registers it and sends it to all four partitions. Each partition hashes the
region to one of 2,048 counts, reads that count from one of its four banks and
searches its region table. A zero count withholds the snoop from the core.
Otherwise the snoop joins the core's east snoop queue. The top ORs the region
bits of the cores other than the source with its own table of live broadcasts,
and sends the result in the response slot six cycles after the snoop arrived.

Misses arrive at the east ports, one a cycle from the four cores together. The
partition searches each miss in its region table. An entry there means that no
other core caches the region, so the top sends the miss to memory as a direct
request. Any other miss is sent as a broadcast, and most broadcasts take an
entry in the top's 32-entry broadcast table. When the hint for such a
broadcast returns and says that no other core caches the region, the top
allocates the region in the missing core's table. Fills and evicts from each
L2 increment and decrement that core's counts.

Levels and units
----------------

=============  ================  ==============================================  ===================================
Level          Module            Contents                                        Instances
=============  ================  ==============================================  ===================================
partition      ``core_filter``   count table (four macros), region table,        ``u_core_filter0`` to
                                 snoop, miss and update paths of one core        ``u_core_filter3``
top            ``snoop_filter``  west ports, miss arbiter, broadcast table       one
                                 (two macros), response combiner, ring node,
                                 control registers
=============  ================  ==============================================  ===================================

The partition is hardened once and placed four times with no parameter
override. Instance *p* serves local core *p*. Its own ports are these.

.. list-table::
   :header-rows: 1
   :widths: 38 9 7 6 40

   * - Port
     - Width
     - Dir
     - Edge
     - Use
   * - ``clk_mesh``
     - 1
     - in
     - south
     - mesh clock
   * - ``rst_n``
     - 1
     - in
     - south
     - mesh reset, synchronized by the top, active low, used synchronously
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - south
     - four scan chains
   * - ``l2_miss_valid``, ``l2_miss_data``
     - 1, 80
     - in
     - east
     - miss from the L2
   * - ``l2_miss_credit``
     - 1
     - out
     - east
     - credit pulse to the L2
   * - ``l2_snoop_valid``, ``l2_snoop_data``
     - 1, 80
     - out
     - east
     - snoop to the L2
   * - ``l2_snoop_credit``
     - 1
     - in
     - east
     - credit pulse from the L2
   * - ``l2_update_valid``, ``l2_update_data``
     - 1, 40
     - in
     - east
     - fill or evict from the L2
   * - ``l2_update_credit``
     - 1
     - out
     - east
     - credit pulse to the L2
   * - ``hub_snoop_valid``, ``hub_snoop_data``
     - 1, 80
     - in
     - west
     - snoop lane
   * - ``hub_snoop_deliver``
     - 1
     - in
     - west
     - 0 when the snoop's source is this core
   * - ``hub_snoop_unfiltered``
     - 1
     - in
     - west
     - ``~CONTROL.filter_enable``
   * - ``hub_alloc_valid``, ``hub_alloc_region``
     - 1, 38
     - in
     - west
     - allocation lane
   * - ``hub_inval_valid``, ``hub_inval_region``
     - 1, 38
     - in
     - west
     - invalidation lane, for local broadcasts
   * - ``hub_miss_credit``
     - 1
     - in
     - west
     - credit pulse from the top's miss buffer
   * - ``hub_miss_valid``, ``hub_miss_data``, ``hub_miss_hit``
     - 1, 68, 1
     - out
     - west
     - searched miss and its table hit
   * - ``hub_region_present``
     - 1
     - out
     - west
     - count non-zero, or filtering off
   * - ``hub_snoop_free``
     - 1
     - out
     - west
     - one pulse per snoop withheld here or sent east
   * - ``hub_update_dropped``
     - 1
     - out
     - west
     - an update with operation 00 or 11 was dropped

Every ``hub_*`` output is driven straight from a flop and every ``hub_*`` input
is captured straight into a flop. The only logic on a hub wire is the top's
source register, so the channel wires have a whole cycle to themselves. In a
cycle without a result ``hub_region_present`` and ``hub_miss_hit`` are 0.
``hub_miss_data`` keeps stale contents while its valid is 0. ``l2_snoop_data``
has no meaning then, because it is loaded from the east queue's head in every
cycle and can show a snoop that has not been sent.

The top's units are these.

``mesh_port``
   The west input registers for snoops and hints, the credit counters of the
   three west channels, and the request register, which is the output
   register of ``mesh_request``. The request register's fields load zeros in
   every cycle without a request, the cycles of a mesh reset included. The
   hint pipeline takes a hint every cycle and never stalls, so hints need no
   buffer beyond the input register.

``snoop_distributor``
   Drives the snoop lane to all four partitions from the west input register,
   works out ``hub_snoop_deliver`` for each partition from the raw west input
   (a 7-bit compare in front of its flops), and keeps a free-slot count for
   each partition's east snoop queue to return ``mesh_snoop`` credits.

``miss_arbiter``
   Four miss input buffers (four entries each) fed by ``hub_miss``, the
   demotion history and compares, round-robin arbitration, the grant register
   and the invalidation lane register. Round robin
   starts at port 0 after reset.

``broadcast_table``
   Thirty-two entries. Tags (live, core, region, mark) are flops, and the
   payload (the request as sent and a 12-bit send time) is in two ``ram_32x46``
   macros. It allocates in a broadcast's first cycle in the grant register,
   marks entries, handles hints and drives the allocation lane. Marks have no
   reset and are cleared when their entry is allocated.

``response_combiner``
   The response slot tracker, a shift register of "snoop accepted" that keeps
   shifting through a mesh reset, and the response register, which ORs the
   partitions' region bits with the broadcast table's hit.

``ring_node``, ``register_bridge``, ``control_registers``
   The ring node in ``clk_ring`` forwards or consumes ring packets. The bridge
   carries one register access at a time into ``clk_mesh``, where the control
   registers, the statistics counters, the start-up timer and the reset epoch
   live.

The partition's units are these.

``region_hash``
   ``index = region[10:0] ^ region[21:11] ^ region[32:22] ^ region[37:33]``.
   Bits [1:0] pick the bank, [8:2] the row and [10:9] the 16-bit lane.

``count_table``
   Four ``ram_128x64`` banks, the update queue (twelve entries), a
   read-modify-write pipeline with forwarding for each bank, the pending-fill
   tracking, the update credit counters and the zeroing sweep.

``region_table``
   ``REGION_TABLE_ENTRIES`` tags in flops with three search ports. The snoop
   port serves the snoop lane, the invalidation port the invalidation lane and
   the miss port the core's own misses, all three in every cycle. The unit also
   applies invalidations and allocations and picks round-robin victims.

``snoop_path``
   The hub input register (snoop, invalidation and allocation lanes captured at
   one edge), the zero test, ``hub_region_present``, the east snoop queue
   (sixteen entries) and ``hub_snoop_free``.

``miss_path``
   The east miss queue (four entries), the hub credit counter and the
   ``hub_miss`` output register.

Memories, clock gates and synchronizers sit behind wrappers (``ram_128x64``,
``ram_32x46``, and one wrapper each for the ICG and the two-flop synchronizer).

Pipelines
---------

All cycles are ``clk_mesh`` cycles. Cycle *s* is the cycle in which a snoop is
valid at ``mesh_snoop``, *m* the cycle in which a miss is valid at
``l2_c_miss``, and "end of *x*" is the clock edge that closes cycle *x*.

Snoop
~~~~~

=====  ===========================================  =============================================
Cycle  Top                                          Partition
=====  ===========================================  =============================================
s      west input register captures the snoop
s+1    drives the snoop lane from that register,    hub input register captures the snoop lane
       compares the region with the 32 tags, sets
       marks and registers the local broadcast hit
s+2                                                 hash, bank read address into the macro,
                                                    snoop-port search (match vector registered)
s+3                                                 count word read and lane selected, zero test
                                                    with pending fills as non-zero, non-zero bit
                                                    registered, snoop-port invalidation applied
s+4                                                 non-zero bit combined with the deliver and
                                                    unfiltered flags, ``hub_region_present``
                                                    registered, enqueue east, ``hub_snoop_free``
s+5    response combiner, response register         queue head to the ``l2_snoop`` output register
s+6    response in ``mesh_request_data[79:78]``     ``l2_snoop_valid`` at the earliest
=====  ===========================================  =============================================

A snoop is enqueued east if ``hub_snoop_deliver`` is 1 and the count is
non-zero or ``hub_snoop_unfiltered`` is 1. ``hub_snoop_free`` pulses once for
each snoop that is not enqueued and once for each snoop that later leaves the
queue, at most once a cycle. When a withheld snoop and a departing one free two
slots in the same cycle, the second pulse waits in a small backlog counter and
goes out in a later cycle. The top keeps a free-slot count F\ :sub:`p` for each
partition, starting at 16. Accepting a snoop decrements all four, a
``hub_snoop_free`` from *p* increments F\ :sub:`p`, and a ``mesh_snoop_credit``
pulse goes out whenever the smallest F\ :sub:`p` exceeds the credits already
granted and unused.

Every valid snoop reads its bank and searches the region table, unfiltered
snoops and snoops from this core included, so any snoop can hold back an
update to its bank. Snoops are not blocked during the sweep, because the top
sends none before its credits start. The queue head goes to the
``l2_snoop`` output register only with an L2 credit in hand. A credit pulse on
``l2_snoop_credit`` in cycle *t* allows a snoop valid in *t* + 2, and the
partition counts at most 31 credits.

The response combiner ORs ``hub_region_present`` of every partition the snoop
may be delivered to (all four, or all but partition *c* when the source is
local core *c*) and the registered broadcast table hit. Filtering off needs no
term of its own, because ``hub_snoop_unfiltered`` makes every partition report
present. A slot is answered present when a mesh reset falls in any of *s* + 1
to *s* + 4, since the partitions' bits of that snoop are lost.

Miss
~~~~

=====  =========================================================================
Cycle  Action
=====  =========================================================================
m      partition east miss queue captures the miss
m+1    search cycle σ, with the miss-port search, ``hub_miss`` registered and
       ``l2_miss_credit`` returned
m+2    wire to the top, where the input buffer for this port captures the miss
m+3    round-robin arbitration over the four buffer heads, grant register
m+4    broadcast table allocation in the grant register, request register
       loaded if a mesh credit is held, payload written at the same edge when a
       tracked broadcast is loaded
m+5    ``mesh_request_valid``
=====  =========================================================================

The partition searches a miss in every cycle in which it holds a hub credit.
The credit makes sure that a searched
miss always reaches the top exactly two cycles later. The partition starts with
no hub credits, and the top returns four after reset and then one for each
buffer entry it pops, in the cycle after the pop. A ``hub_miss_credit`` pulse
in cycle *t* allows a ``hub_miss_valid`` in *t* + 2, and the partition's counter
holds up to 7. A credit therefore comes back four cycles after the search that
spent it (search in σ, pop in σ + 2, pulse in σ + 3, next search in σ + 4), and
the four credits carry one miss a cycle from one port alone.
The grant register waits for a ``mesh_request`` credit, and the arbiter stalls
behind it. The request register is loaded only as a request leaves. A credit
pulse on ``mesh_request_credit`` in cycle *c* allows a request in *c* + 3 at
the earliest, and the top counts at most 31 credits. The top forces
``hub_miss_hit`` to 0 when ``CONTROL.direct_enable`` is 0.

A broadcast granted in cycle *g* is tracked, and takes the lowest free table
entry in *g* + 1, its first cycle in the grant register, unless the table is
full, the same core already has a live entry for the region, allocation is
off, or tracking has not yet started after a mesh reset (see `Start times`_).
The same-core check reuses the invalidation lane's compare, because the lane
carries the broadcast's region in *g* + 1. Tags and live are written even
while the request waits for a credit, and the payload is written as the
request is loaded.

Miss throughput
~~~~~~~~~~~~~~~

Every broadcast of core *q* is searched in the three other partitions, and
every miss of core *p* in partition *p*. If both shared one port, a partition
would have to search its own misses and all the other cores' broadcasts, close
to two searches a cycle when three cores broadcast back to back, and its own
core would starve. The region table therefore has an invalidation port beside
the miss port, fed from the hub input register like the snoop port, and each
port searches in every cycle. A partition takes its own miss in every cycle in
which it holds a hub credit, so the ports never stall each other and the top
grants one miss a cycle under any mix of ports and of direct and broadcast
misses. One port streaming alone needs all four hub credits, since each comes
back four cycles after the search that spent it. The miss throughput bench
checks this from the ports (``make miss-throughput``). For each of the 15
sets of streaming L2 ports, with broadcast, direct and mixed misses, it needs
a request in every cycle of a 1,200-cycle window and each streaming port's
exact round-robin share, and every set passes on both products. With three
hub credits instead of four, each port alone reads 900 requests in 1,200
cycles.

The extra port is one more 38-bit comparator on each of the 48 entries and
one more 48-bit match register, about 2,500 cells (see `Sizing`_). It adds no
hub pin, because the lane's 39 wires to each partition were already there, and
the partition loses the output that the shared port needed. The lane's region
bits fan out to 48 comparators, as the snoop lane's do, from flops of the hub
input register. The miss port's compare is shorter than before, because the
head miss no longer passes a multiplexer with the lane. Latency is unchanged.

With round robin over the four buffer heads and mesh credits in hand, a head
miss is granted within three cycles of reaching its buffer's head. A miss
accepted in cycle *m* on a port with no older miss waiting is searched in
*m* + 1, reaches its buffer in *m* + 2 and is granted by *m* + 6, so it is
valid at ``mesh_request`` by *m* + 8.

Update
~~~~~~

=====  =========================================================================
Cycle  Action
=====  =========================================================================
u      update queue captures the update and its hashed index. An update with
       operation 00 or 11 never enters the queue, and ``hub_update_dropped``
       pulses in u+1. The credit counters count the update as sent.
u+1    read of the update's bank, unless the snoop reads that bank in this
       cycle or an older update of the core for the same bank is still in the
       queue. A credit pulse can come in this cycle.
u+2    read data, lane select, saturating add or subtract, forwarding from the
       update one or two stages ahead in the same bank when the index is the
       same, the nearer one when both are
u+3    masked write of the one 16-bit lane
=====  =========================================================================

Each bank takes, in every cycle in which the snoop does not read it, the oldest
queued update of the core for that bank. Several updates of a core can
therefore read in one cycle, one a bank, and up to four read together after a
cycle without a snoop, so each bank has its own read-modify-write pipeline
with its own forwarding and its own write port.
In the queue an update waits only for a bank conflict: while the snoop reads
its bank, or while an older update of its core for that same bank is still in
the queue. Both tests depend on the queue's registers and the snoop's bank
alone, never on another entry's decision, so the snoop's bank enters the issue
logic only in its last gate. An update that waits reads in the first cycle in
which neither holds. Updates to one bank never pass each other, so updates of
one core to one index are applied in the order in which they were accepted,
and in the queue an update never waits for an update to another bank.

For example, a fill to bank 0 is accepted in cycle 10 while snoops read bank 0
in cycles 11 to 14, and the core sends an evict to bank 1, 2 or 3 in every
cycle. Each evict reads its bank in the cycle after it is accepted, and the
fill reads bank 0 in cycle 15, the first cycle that the snoop leaves it. An
evict to the fill's index accepted in cycle 12 is held behind the fill and
reads in cycle 16, taking the fill's new count from the forwarding.

The queue has twelve entries, oldest first. In each cycle the entries that
read leave it together, the others close up in order, and the update accepted
in that cycle joins behind them. The queue takes one update a cycle, and a
fill counts as pending until it is written, however long it waits.

The L2 holds at most six update credits, and a credit does not wait for its
update's read. Two counters follow the credits. ``credits_held`` is the L2's
credits: a pulse adds one and each update sent takes one, whatever its
operation. ``credits_reserved`` is the L2's credits and the queued updates
together: a pulse adds one, and each read and each update with operation 00
or 11 takes one. A pulse comes in the next cycle when, at the end of this
one, the L2 would hold fewer than six credits and both together would be
fewer than twelve (Region snoop filter: interface, section Counts, gives the
rule in cycles). So the queue never overflows. The counters have three and
four bits, and the formal proof ``count_table_credits`` shows both bounds and
that ``credits_held`` equals the L2's own count.

An update accepted in cycle *u* brings a pulse in *u* + 1, which an L2 can
spend in *u* + 2, so two credits in the loop keep the port at one update a
cycle, and six leave room for an L2 that sends up to five cycles after a
pulse. The other six entries hold updates that snoops to their bank keep
waiting. They take entries instead of credits, so the L2 goes on sending
updates to the other banks. For example, six fills to bank 0 sent in cycles
10 to 15 while snoops read bank 0 in every cycle from 11 to 70 all wait in the
queue. The L2 gets a pulse in each cycle from 11 to 16, keeps four or five
credits after that and sends a fill to bank 1 in every cycle from 16, each of
which reads in the cycle after it is accepted.

Only a run of held updates longer than the queue stops the port. Whatever the
L2 sends, from cycle 145 after a mesh reset it holds no update credit in
cycle *t* + 1 only if at least eleven of its updates are queued at the end of
cycle *t* − 1. At least ten of them were then accepted by cycle *t* − 2 and
have not read their bank by the end of *t* − 1, each held there by the snoop
to its bank or behind an older queued update of its bank. A testbench can
check this from the ports, with the queue replayed by the issue rule above.
For example, twelve fills to bank 0 sent back to back into a snoop stream on
bank 0 fill the queue, and the L2's next updates, to any bank, wait at the
port until the stream leaves bank 0. Under the traffic of requirement 3, a
snoop to a random bank in every cycle and an update from every core whenever
its L2 holds a credit, every core takes 1,000 updates in every 1,000-cycle
window of four seeds of 20,000 cycles, both with updates to independent
random regions and with a fill and then an evict of each region (``make
update-throughput``). Over sixteen seeds of 1,000,000 cycles the
fill-and-evict feed falls to 993 in a few windows, and a feed whose snoops
crowd one region at a time to 954, and in every cycle in which an L2 was
without a credit its queue had held eleven or twelve updates two cycles
before, as the bound allows (``make update-throughput-long``).

A fill counts as a non-zero count for a snoop with the same index from the
cycle after it is accepted until one cycle after its write cycle. The extra
cycle covers a snoop whose read address is captured at the same edge as the
write, which reads the old row. The pending-fill check is made at *s* + 3
against the queue and against the write stage and the stage after the write
of the snoop's bank, the only pipeline that can hold its index. That bank's
modify stage is always empty then, because the snoop itself read the bank in
*s* + 2. So
every fill accepted by *s* + 1 is seen, as the same section promises, and a
fill accepted in *s* + 2 is seen as well. Evicts are not tracked, so a snoop
sees an evict only after its write. Missing an evict can only forward a snoop
that was not needed.

After a mesh reset the count table writes zero to row *r* of all four banks in
cycle *r* of a 128-cycle sweep. Credits start 16 cycles after the sweep ends
(see `Start times`_).

Allocation
~~~~~~~~~~

=====  =========================================================================
Cycle  Action
=====  =========================================================================
h      hint input register captures the hint
h+1    payload macros read at the hint's index
h+2    echo fields compared (transaction ID with payload [59:50], core with the
       tag, epoch with payload [68]), live checked, decision registered
h+3    allocation lane driven to the missing core's partition (mark as it
       stands at the start of h+3), entry freed as in the table below, hint
       credit returned; ``ERRORS`` and ``HINTS_DROPPED`` take the outcome at
       the end of h+3, so an access performed from h+4 reads it
h+4    the partition writes the entry at the end of h+4, unless a snoop or
       invalidation of the same region was captured at the same edge
h+5    the new entry is visible to searches
=====  =========================================================================

The hint's outcome depends on its entry and echoes as follows. An entry freed
at the edge that ends *h* + 2 counts as not live, so a second hint to it is
dropped.

==================  ======  ==========  =========  ===========  =================  ============
Live, echoes match  Marked  Not shared  Allocates  Entry freed  ``HINTS_DROPPED``  ``ERRORS``
==================  ======  ==========  =========  ===========  =================  ============
yes                 no      1           yes        yes          no                 none
yes                 no      0           no         yes          no                 none
yes                 yes     either      no         yes          counted            [1]
no                  either  either      no         no           counted            [1] and [2]
==================  ======  ==========  =========  ===========  =================  ============

A mark is ordinary traffic, while a hint that matches no live entry is a
protocol error of the mesh, so only the last row sets ``ERRORS[2]``. The
release stage already holds both facts: the dropped flag and the release flag
(the registered match) are set together for a marked entry, and the dropped
flag alone for a hint that matched nothing. ``ERRORS[2]`` is set from the
dropped flag without the release flag, with no register of its own in the
hint path.

``HINT_LATENCY_MAX`` takes every hint whose entry is live and whose echoes
match. Its latency is the hint's cycle at the port less its request's cycle at
the port, from the send time in the payload.

In the partition the allocation takes the lowest-numbered free entry, or else
the round-robin victim, and the victim pointer moves only when an entry is
replaced. The duplicate check and the choice of free entry see the table after
the invalidations applied at the same edge. A region that is already in the
table gets no second entry. If an allocation writes an entry at the same edge
as an invalidation of that entry's old contents, the allocation wins, and a
snoop or invalidation match on that entry registered at the same edge is
discarded, so it cannot clear the new region a cycle later.

Local broadcast invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =========================================================================
Cycle  Action
=====  =========================================================================
g      a miss of core *q* is granted as a broadcast
g+1    the invalidation lane carries the region to the three other partitions
       from its own register (38 region bits and one valid flop a partition),
       the top marks live entries of other cores with that region, and the
       broadcast takes its table entry
g+2    each partition searches the region on its invalidation port, beside
       any search of its own miss
g+3    the invalidation is applied at the end of g+3
=====  =========================================================================

A broadcast that is demoted later, in the grant register, is also put on the
invalidation lane in the cycle after its demotion. The lane carries one region
a cycle. When a grant's invalidation and a later demotion's fall in the same
cycle, the grant's takes the lane, because the later one is never needed. A
demotion in the grant register always comes from a snoop. A miss there never
meets another core's grant on the lane, since the arbiter grants nothing
behind it until it leaves, and the only other event it can meet is the lane
entry of the miss before it, which crossed first. A snoop from another
cluster invalidates the region in all four partitions in the same cycle as the
lane would, and marks the entries of all local cores, so its demotion needs
nothing more. A snoop from a local core is the echo of a broadcast that
crossed earlier, and that broadcast has already demoted every direct miss
that it could have overtaken.

Registers
~~~~~~~~~

The ring node keeps packets in a two-entry input buffer. A read or write for
this node waits at the head until the bridge is free, and the packets behind it
wait too. Write and error responses carry data 0, hop count 0 and the register
address, and ``ring_out_data`` holds its last value while ``ring_out_valid`` is
0. The ring-out credit counter has two bits. Only write data [2:0] crosses the
bridge, which covers every writable bit.

``WITHHELD_c`` counts the snoops that core *c*'s zero count withheld, taken at
the response slot, so snoops from core *c* itself and slots cut by a reset are
not counted. ``DIRECT_c`` and ``BROADCAST_c`` count requests as they leave the
request register. ``UPDATES_DROPPED`` adds up to four a cycle. A clearing write
beats an increment in the same cycle, and a new error beats a write-1-to-clear
of its flag. ``ERRORS[1]`` and ``ERRORS[2]`` are set at the same edge by a hint
that matched nothing, so ``ERRORS[2]`` is never set while ``ERRORS[1]`` is clear,
unless a write cleared bit 1 alone.

An access waits two ``clk_ring`` cycles for the request to cross and be
acknowledged, so without contention (input buffer empty, bridge idle, a
``ring_out`` credit held and no packet being forwarded) a read or write at
``ring_in`` in ``clk_ring`` cycle *r* is consumed in *r* + 1, raises the bridge
request in *r* + 2, sees the acknowledge in *r* + 4 and leaves ``ring_out`` in
*r* + 6. The bridge is busy until the acknowledge is seen low, which is in *r* +
7, so the next access is consumed in *r* + 8 at the earliest and answered in *r*
+ 13. An access answered with an error while the mesh side is in reset leaves
in *r* + 3.

Ordering
--------

The filter stays coherent because of the ten rules below, each stated with the
way the design keeps it.

1. The west edge is the ordering point. The home orders this block's requests
   and the snoops delivered to it in the order they cross that edge. A request
   and a snoop that cross in the same cycle are ordered request first.

2. The L2 sends the fill update for a line no later than its miss, and the
   evict update only once the line is gone and its writeback is complete. This
   is an obligation of the L2 (Region snoop filter: integration notes).

3. A snoop sees every fill accepted by *s* + 1, through the pending-fill check
   on the update queue and on the write and after-write stages of its bank's
   pipeline.

4. A snoop is withheld from core *c* only on a zero count, and never sent to
   its own source, through ``hub_snoop_deliver``.

5. The region bit is set if a core other than the source has a non-zero count,
   or the broadcast table holds a live broadcast of another local core to the
   region. The response combiner implements this at *s* + 5.

6. Every snoop invalidates the region in all four region tables (snoop port,
   applied at the end of *s* + 3) and marks every live broadcast of another
   core to the region (end of *s* + 1). A marked entry's hint is dropped.

7. A broadcast of core *q* acts on the other three cores from its grant, ahead
   of its crossing. It goes on the invalidation lane, which each partition
   searches on a port of its own, so that neither the snoops nor the core's
   own misses ever wait for it. The broadcast also marks the other
   cores' live broadcasts and enters the demotion history. Its echo from the
   mesh acts once more later, which is harmless.

8. No direct request crosses the west edge after a snoop from another core, or
   a broadcast of another local core, to its region has crossed it. The
   demotion windows below show how.

9. An allocation travels on the same ordered path as snoops and invalidations
   (the partition's hub input register). The hint reads its entry's mark in
   the cycle in which the allocation enters that path.

10. With all 32 entries live, or with the same core already live on the
    region, a broadcast is sent untracked and no hint is expected for it. No
    miss waits for a table entry.

Rule 9 closes the window between a hint and a snoop exactly. For a hint in
cycle *h*, a snoop with *s* ≤ *h* + 1 has set the mark by the end of *h* + 2,
so the hint is dropped. A snoop with *s* = *h* + 2 reaches the partition at the
same edge as the allocation, which the partition then drops. A snoop with
*s* ≥ *h* + 3 reaches the partition after the allocation and invalidates the
new entry. Local broadcasts follow the same arithmetic with *g* in place of
*s*.

Demotion windows
~~~~~~~~~~~~~~~~

A snoop valid at the west port in cycle *s* is searched on the snoop port in
*s* + 2 and its invalidation is applied at the end of *s* + 3. A miss-port
search in cycle *x* masks its match vector with both registered invalidation
match vectors that are about to be applied (the snoop port's and the
invalidation lane's). With that bypass a miss search sees every invalidation
whose search was in *x* − 1 or earlier, and every allocation written at the end
of *x* − 1 or earlier. A miss searched in σ ≥ *s* + 3 therefore cannot hit an
entry that the snoop removes. The misses that can are those with
*s* ≥ σ − 2, and the top has to catch them. Without the bypass the
invalidation would be seen only from *s* + 4, and the window would be one cycle
longer.

A miss searched in σ is registered at the end of σ, crosses the channel in
σ + 1 and is in the top's input buffer in σ + 2. In that first cycle it is
compared with the snoop in the west input register (the snoop of σ + 1) and
with the three snoops before it in a history, σ − 2 to σ. From then on, while it
waits in the buffer, it is compared in every cycle with the west input
register, which holds the previous cycle's snoop. In the grant register, where
it also waits for a mesh credit, it is compared in every cycle with the west
input register and with the raw west input. The raw input is needed because a
snoop valid in cycle *x* crosses the edge before a request loaded into the
request register at the end of *x*.

A local broadcast granted in *g* is on the invalidation lane in *g* + 1 and
searched on the invalidation port in *g* + 2, the same offset as a snoop's
search. The
lane register plays the part of the west input register. A miss is compared
with it in every cycle in the buffer and in the grant register, and on arrival
also with a three-cycle history of the lane, which covers *g* ≥ σ − 2.

A snoop qualifies for a miss of core *p* if its source is not *p*'s global core
number, and a broadcast of core *q* qualifies for misses of every other core.
A match turns the miss into a broadcast. A miss caught in or before its grant
cycle may still be tracked, because the table allocates in the cycle after the
grant, and a miss caught in the grant register leaves untracked. A
demotion that was not needed is allowed, but only a qualifying snoop or
broadcast that crossed before the request can cause one. For a remote snoop to the region of an uncontended
direct miss of cycle *m*, the request in *m* + 5 is as follows.

====================  ===========================================================
Snoop at the port     Request
====================  ===========================================================
up to *m* + 2         tracked broadcast
*m* + 3, *m* + 4      untracked broadcast
*m* + 5               direct, because the request crosses first in the same cycle
====================  ===========================================================

For example, core 0 holds an entry for region R, and a snoop to R from core 41
arrives in cycle 10. Partition 0 searches it in 12 and applies the invalidation
at the end of 13. Core 0's miss to R searched in 12 still hits, reaches the top
in 14 and meets the snoop in the history (10 = σ − 2), so it leaves as a
tracked broadcast. The same miss searched in 13 is masked by the bypass and is
a broadcast from the start.

Memories
--------

======================  =======================================  =====  ===============
Macro                   Use                                      Count  Wrapper
======================  =======================================  =====  ===============
``fakeregfile_128x64``  count bank, four 16-bit counts a row,    16     ``ram_128x64``
                        per-bit write mask
``fakeregfile_32x46``   broadcast payload, 92 bits an entry      2      ``ram_32x46``
                        across the two macros
======================  =======================================  =====  ===============

Both macros are 1R1W with separate read and write clocks, and all their pins
are on the west edge on M4. Their Liberty gives a read clock-to-output of
218 ps and a setup and hold of 50 ps on every input. It is a typical view only,
which stands for every corner, so the macros get a 10% derate and every
figure that rests on them is an estimate. The kit's models have the wrong
ports, so the project models the macros from their LEF pins.

A bank's read address is captured at the end of *s* + 2 and the data is
registered at the end of *s* + 3, which leaves most of a cycle for the lane
select and the pending-fill OR. Snoops have the read port first. The write port
is used only by the bank's own update pipeline and the sweep. A read and a
write of one row at the same edge return the old row, as the project's model
of the macro does. The count table relies on that only for the cycle in which
a snoop sees an evict, since forwarding covers the updates themselves, and it
is an assumption about the macro that a characterized view must confirm. The payload is written when
a tracked broadcast enters the request register and read at *h* + 1. The hold
time means that every macro input needs hold buffers, so the floorplan leaves
room for them beside the pins.

A payload entry is laid out as below. The first macro holds bits [45:0], which
include the region [45:8] that the allocation lane sends, and the second holds
bits [91:46].

========  =====================================================================
Bits      Contents
========  =====================================================================
[77:0]    request fields as sent (miss fields, epoch, core, broadcast, tracked,
          table index)
[79:78]   zero
[91:80]   send time, the free-running cycle counter in the cycle the request
          is loaded
========  =====================================================================

Clocks, resets and modes
------------------------

The port-level behaviour of the clocks, resets, straps and modes is in Region
snoop filter: interface, section Clocks and resets. Inside the block it works
as follows.

Each reset pin is synchronized by two flops in its own domain at the top and
then used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The synchronized mesh reset reaches each partition's
``rst_n`` along the central channel. A mesh reset clears the tables, queues and
counters in both levels, starts the sweep and restarts the start-up timer in
``control_registers``, which starts the credits and, ``HINT_LIFETIME`` cycles
later, tracking. Until then every broadcast is untracked, so no table entry is
live when a hint owed from before the reset arrives, however many resets came
close together.

The reset epoch toggles in the first cycle of every mesh reset. It is one flop
without a reset, because only its change matters, and it sits alone in the
module ``reset_epoch``. The four-state check starts that module from a random
two-state value, so the epoch is never unknown there. The response slot
tracker and the response register are not reset either. The tracker shifts in
zeros during a reset, so it is empty six cycles into any reset.

A ring reset clears the ring node and the ring side of the bridge only. The
ring requires every node of the chip to be reset together (Region snoop filter:
interface, section Ring reset), because a node reset alone would hand its
upstream neighbour a second set of credits. After a ring reset a new access
waits until the bridge's acknowledge is seen low. A write cut by a ring reset
may or may not take effect, because the mesh side may already have performed
it.

Start times
~~~~~~~~~~~

Cycle 0 is the first cycle in which the synchronized mesh reset (``rst_n`` of
the partitions) is high.

===================================================  ==================================
Event                                                Cycle
===================================================  ==================================
epoch toggles                                        first cycle of the reset
sweep writes row *r*                                 *r*, from 0 to 127
first credit pulse of every ``clk_mesh`` receiver    144
four credit pulses of ``l2_miss``                    144 to 147
six credit pulses of ``l2_update``                   144 to 149
broadcasts may be tracked                            allocation in cycle 1168 or later
                                                     (144 + ``HINT_LIFETIME``)
===================================================  ==================================

The ``clk_mesh`` receivers are ``mesh_snoop``, ``mesh_hint``, the top's
``hub_miss`` buffers, ``l2_miss`` and ``l2_update``. The ring input's credits
first pulse in ``clk_ring`` cycle 16 after the ring reset ends.

=========================================  ===============================  =======================================
Crossing                                   Scheme                           Constraint
=========================================  ===============================  =======================================
register bridge request and acknowledge    four-phase handshake, two-flop   ``set_max_delay`` of one ``clk_mesh``
                                           synchronizer each way            period with ``-ignore_clock_latency``,
                                                                            ``set_false_path -hold``
register bridge address and data           held stable by the handshake     as above
mesh reset state into ``clk_ring``         two-flop synchronizer            as above
``rst_mesh_n``, ``rst_ring_n``             two-flop reset synchronizer      none beyond the synchronizer
``scan_en`` into chain 20 (shift mode)     switched between shifts, hold    ``set_max_delay`` of one shift period
                                           timed against ``clk_ring``       with ``-ignore_clock_latency``, the
                                                                            pin's 4 ns included
=========================================  ===============================  =======================================

After its own reset the mesh side of the bridge acts only on a request that it
has first seen low.

=======  ============  ===============================================================
Mode     ``scan_en``   Clocks
=======  ============  ===============================================================
func     held at 0     ``clk_mesh`` 1.111 ns, ``clk_ring`` 10 ns, asynchronous
shift    timed         both at 10 ns, asynchronous
=======  ============  ===============================================================

In the shift mode ``scan_en`` is 1 while the chains shift. Its constraints
leave it free, so that its rise before a shift and its fall after one are
timed into every scan flop and clock gate, with the mode's 4 ns budget
against ``clk_mesh``. Chain 20 is clocked by ``clk_ring``, so its flops take
the pin's earliest change against their own clock for hold, and its latest
change is bounded as the crossing table above gives. A change that leaves the
pin at a ``clk_ring`` edge must therefore reach chain 20's SE pins later than
that edge reaches their clock pins by the 300 ps hold uncertainty of
``clk_ring`` and the flop's hold time (about 6 ps at the fast corner), and the
``scan_en`` tree must supply that delay.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from routed area, because cell area grows by 8 to 24%
from synthesis to routing. The four banks are 4 × 8.36 × 33.6 = 1,124 um².
The first routed layout, on a core of 120.96 × 81.00 um, held 4,476 um² of
cells, taps and banks, 45.7% of the core. At 48% utilization the core is
4,476 / 0.48 ≈ 9,330 um². An aspect of 1.5:1 east-west then gives a width of
√(1.5 × 9,330) ≈ 118.3 um and a height of 78.8 um. The core is 2,190 sites by
292 rows, 118.26 × 78.84 um, inside a die of 120.432 × 80.928 um, with a
margin of 1.08 um on the west and south edges. The die height is 0.032 um over
a multiple of four M6 pitches and 0.288 um over a multiple of 0.768 um, so
that the reserved M6 tracks and the M4 pins of a mirrored copy fall on the
top's grids (see Top), and the die width is a multiple of the M5 pitch. This
core routed at 47.8%. The outline was set again from the measured routed area
when the RTL was frozen, and once more after the invalidation port (see `RTL
freeze`_), which gives today's core of 2,264 sites by 298 rows, 122.256 ×
80.46 um, inside a die of 124.416 × 82.464 um.

::

     x = 0                                                       x = 124
  y=82 +------+---------------------------------------------+------+
       | hub  | bank 0 >ch< bank 1       bank 2 >ch< bank 3 | l2   |  corridor
       | pins |  (MY)       (R0)          (MY)       (R0)   | pins |  (north 34.6 um)
  y=48 +------+                                             +------+
       |    snoop path        region table      miss and update    |
       |    and hash          (centre)          paths              |
       |                                                           |
   y=0 +------------------ clk_mesh, rst_n, scan ------------------+

The banks sit under the north edge in two mirrored pairs, centred on the
core's quarter lines. In each pair the west bank is mirrored (MY) so that its
pins face those of its partner across a 15 um channel (the arrows in the sketch
mark the pin edges). The channel holds the banks' read address selects (not
registered, since the snoop's read address must reach the bank in *s* + 2),
the write registers of each bank's pipeline, the read data select and about
five hold buffers for each bank input. The banks stand
4 nm above the rows, which puts every bank pin on an M4 track, and no M4 track
of the cross direction passes through a pin. A bank also moves off its
quarter line by whole M5 track pitches until no M5 strap crosses its pin
edge, since the strap's via onto the bank's M4 supply bars would land 25 nm
from the pins. The region table takes the
centre, fed by the snoop path from the west and the miss path from the east.
The ``hub_*`` pins are on the west edge and the ``l2_*`` pins on the east
edge, all on M4 and all inside the corridor, with each L2 channel's bits
together and the miss channel northmost. ``clk_mesh``, ``rst_n`` and the scan
pins are on M5 within 20 um of the middle of the south edge.

The corridor is the north 34.6 um of the partition, the height of the bank row,
in which the partition puts no M6 signal wire or clock trunk and only three
pairs of supply straps (see Power). The top's wires cross the partition there.
The macros block only M1 to M4, so the band costs the partition's logic little
M6. The corridor is in the partition's first floorplan because the partition is
hardened once.

Top
~~~

The top is 2:1 east-west and routes M1 to M7. The partitions form a 2 × 2 grid,
cores 2 and 0 in the north row at R0 and cores 3 and 1 in the south row at MX,
so that every partition's south edge faces the central east-west channel. The
height is two partition dies, the channel and the south row's offset,
2 × 82.464 + 11.488 + 0.512 = 176.928 um (the channel and the offset are set by
the track alignment below), and the width is then 353.856 um. The partitions
and the channel between the columns take 2 × 124.416 + 12 = 260.832 um of it,
the east port strip 10.032 um, and the top logic strip on the west the
remaining 82.992 um.

::

    x = 0          83           207  219          344  354
   y=177 +----------+-------------+----+------------+----+
         | ring     | corridor    |    | corridor   |    |
         | node     | core 2 (R0) |    | core 0 (R0)|  e |
         |          +-------------+    +------------+  a |
         | top      |        central channel        |  s |
         | logic    +-------------+    +------------+  t |
         | payload  | core 3 (MX) |    | core 1 (MX)|    |
         | macros   | corridor    |    | corridor   |    |
     y=0 +----------+-------------+----+------------+----+

The top's 16,000 cells, routed at the partition's density of about 0.16 um² a
cell, and its two macros come to about 2,800 um². That is about 19% of the
west strip's 14,700 um², which leaves room for the repeaters of the long hub
and scan wires. The mesh ports, ``clk_mesh``, ``rst_mesh_n`` and the straps are
on the strip's west edge, the clock at the height of the central channel. The
south ports (``scan_en``, ``scan_in`` and ``scan_out``) are at the strip's
south end, and the partitions' scan wires run up the strip and along the
central channel. The two payload macros (6.08 × 16.8 um) are at the strip's
west edge, placed MY so that their pins face the logic. The ring node is at its
north end under the ring pins.

The east strip carries the 824 east ports, and the floorplan script places
them so that no bus has to change height in the strip. The ports of cores 0
and 1, in the east column, are on M4 exactly in line with their partition's
pins, so their wires cross the strip straight. The ports of cores 2 and 3 are
on M6 in the order of their partition's pins, spread over the whole height of
the corridor that carries their bus. They take two tracks of each group of
four, clear of the reserved tracks and the M6 straps, which gives each core's
206 ports about 246 tracks. Their wires change to the partition's M4 pins in
the channel between the columns. Every east port has a buffer fixed beside
it in the strip, so that placement cannot move a port buffer to the far side
of a partition.

The first layout packed each core's ports into about 22 um of edge beside its
corridor. The buses of cores 1 and 3 (412 wires) then crossed each other in
the strip's 325 or so vertical tracks, as did those of cores 0 and 2, and the
global route overflowed on 41 edges at the corridors' east ends.

Wiring that crosses a column of partitions runs in the corridors. The L2 buses
of cores 2 and 3 (206 wires each) cross cores 0 and 1, and the hub buses of
cores 0 and 1 cross cores 2 and 3. A hub bus is 162 inputs and 73 outputs, 235
wires. The longest corridor wire, about 175 um of M6, has a distributed RC
delay of about 32 ps, so the corridors need no repeaters.

The top's wires must meet the partitions' M4 pins on track, and the reserved
M6 tracks must fall on one grid for the whole block. A mirrored partition turns
its track grids upside down. The platform's M4 tracks start at 0.012 um and its
M6 tracks at 0.016 um, and with these no placement of an MX copy maps both
onto the top's grids, because the two offsets differ by 4 nm. Both levels
therefore start their M4 tracks at 0.016 um, and the partition's banks shift
by 4 nm to keep their pins on track. A north-row partition is then placed
at a y that is a multiple of 0.768 um, and a south-row partition at 0.512 um
over such a multiple. The south row at y = 0.512 um and the north row at
y = 94.464 um meet this, with the channel of 11.488 um. Both columns sit at an
x that is a multiple of 0.048 um, so that the south pins are on the top's M5
tracks.

Track budget
~~~~~~~~~~~~

Tracks are counted from the pitches of the technology LEF (M4 and M5 48 nm,
M6 and M7 64 nm) after the reserved tracks are taken out. A use of up to 70% of
the free tracks leaves room for pin access and vias. The first global route of
the top must confirm the table with no overflow before any detailed routing.

The table gives the free tracks and the wires that the track budget script
counts across the middle of each region in the global route of run 06 of the
top, against the wires planned.

=======================================  ======  ===========  =======  ============  ============
Where                                    Layers  Free tracks  Planned  Run 06        Use
=======================================  ======  ===========  =======  ============  ============
corridor over core 0 (34.6 um)           M6      405          206      206           51%
corridor over core 1                     M6      405          206      206           51%
corridor over core 2                     M6      405          235      162           40%
corridor over core 3                     M6      405          235      199           49%
channel between columns, north           M4, M6  1,262        441      296           23%
corridors (crossed, 34.6 um)
channel between columns, south           M4, M6  1,262        441      306           24%
corridors
central channel, west column (along)     M4, M6  418          37       52            12%
central channel, east column (along)     M4, M6  418          37       10            2%
east strip at core 0's corridor (along)  M5, M7  326          0        0             0%
east strip at core 1's corridor (along)  M5, M7  326          0        0             0%
partition west edge, hub pins (27 um)    M4      562          235      not counted   42% planned
partition east edge, L2 pins (27 um)     M4      562          206      not counted   37% planned
=======================================  ======  ===========  =======  ============  ============

The corridor over the bank row holds 541 M6 tracks. Of these 136 are reserved
and 6 carry the partition's three strap pairs (see Power), which leaves 399.
The script reads 405, because the partition's abstract shows the strap pairs
as supply pins and not as obstructions, so the busiest corridor is at 52% of
its real free tracks. A hub bus of 235 wires needs 336 of them at 70%. The
channel between the columns is crossed, not run along, by a hub bus and an L2
bus at each corridor, which change there between the partition's M4 pins and
the M6 corridor. The partition's pins use the corridor's height less a margin
at each end, 27 um. The central channel carries the partitions' clock trunk
(see `Clock tree`_), the partition reset, ``scan_en`` and the 32 partition
scan wires. No bus changes height in the east strip any more, so the strip's
vertical layers carry no wire across a corridor's edge. M3 is not counted
there.

Clock tree
----------

``clk_mesh`` enters on the west edge at the height of the central channel and
drives two trees at the top, one for the partitions' clock pins and one for
the top's own registers. The partitions' trunk starts at a root buffer beside
the port and runs along the central channel to a repeater at the middle
between the two columns' clock pins (x = 196.8 um). There it splits east and
west by equal lengths to a tap under each column, which drives the clock pins
of the two partitions that face each other across the channel. Repeaters stand
at most 200 um apart, so the trunk has four buffers in all. Like every trunk
at the top it is routed on M6 and M7.

The top's registers have a tree of their own from the tree builder. Every clock
gate is copied once for each group of its flops that one leaf would take (20
flops within 15 um), and each copy is placed at its group's centre. Without
the copies the gates of the miss arbiter's sixteen buffer entries, whose flops
spread over the west strip around one common centre, started sixteen trunks
in a few gcells and the router took some of them down to M5. At run 06 of the
top, 49 gates have 188 copies. Each payload macro has a leaf buffer of its own,
because its two clock pins take 50 fF and a shared leaf broke the 60 ps slew
limit at the clock pins.

The tree builder would balance the top's registers against a partition's
latest sink, and the partition's registers come earlier than that. The flow
instead brings the top's registers to the mean arrival of the partition's
registers. It puts delay buffers in front of the register tree's root when
the top is early, or in front of the partition pins when it is late, as long
as the latest partition sink stays 10 ps inside the limit of 595 ps.

Inside the partition the trunk runs on M5 from the south pin to the centre and
on M6 east and west, south of the corridor. Tree buffers and clock gates are
placed south of the bank row, so that only leaf nets, which may use any layer,
enter it. Each bank's two clock pins, at the bank's north end, get a
``BUFx12f`` of their own beside the nearest ungated leaf, fed from the net two
levels above that leaf, so that the banks' clock pins see the clock when the
flops that feed them do, and their inputs meet the banks' 50 ps of hold with
few delay cells. Fed from one level above, the banks were clocked about
50 ps after their input registers in the fast corner's hold check, which
took about 460 delay cells a partition (record hold_cells). A ``BUFx4`` on
the leaf itself clocked them 130 ps after the flops, and the flat skew was
then 179 ps (record core_filter_08). ``clk_ring`` has a small
tree of its own at the north end of the west strip.

The plan split the insertion delay as 230 ps at the top (port to partition
clock pin) and 290 ps in the partition, 520 ps in all. As built the partition
pins are reached earlier, and the partition's registers follow their pin by
200 ps on average. Skew is shared as 50 ps inside the partition and 50 ps at
the top (spread of the four partition pins and of the top's registers against
them), 100 ps flat across the hierarchy. The figures at the slow corner are
these, from partition run 10 and top run 08 with their sign-off runs S9 and
S6.

===============================================  ==============  ========
Figure                                           Plan            As built
===============================================  ==============  ========
partition registers, mean arrival after the pin  290 ps          214 ps
latest partition sink after the pin              290 ps          267 ps
top registers, mean arrival                      520 ps          458 ps
insertion delay, flat over both levels           at most 595 ps  531 ps
skew, flat over both levels                      at most 100 ps  79 ps
===============================================  ==============  ========

The flat figures come from the project's flat clock report on the sign-off
parasitics of both levels, with the derates on for insertion and off for
skew. At the fast and typical corners both are lower.

Power
-----

The top's supply is an M8 and M9 mesh over the whole die, with straps of each
net every 5 um, 1.4 um wide. Wider straps of 1.6 um broke the 1 um spacing that
the LEF asks between wide metal. The M9 straps are the top's supply pins. M7
straps run in every eighth group of four tracks over the whole die and reach
the partitions' M6 supply pins by vias. A second set of M7 straps, halfway
between them, doubles the feed into the partitions but leaves out the
corridors, because the buses change height on M7 there and with both sets over
the corridors the global route overflowed over core 3. M6 straps in the same
pattern run only outside the partitions. M5 straps in the strips and channels
run up to the partitions, except at their clock, reset and scan pins, so that
the rows along the central channel's edges are not fed from the west strip
alone.

In the partition, M1 and M2 rails feed M5 straps (0.12 um at a 2.88 um pitch),
which run through the corridor and also cross the banks' M4 supply bars. The
M6 straps are the partition's supply pins. A strap on M6 in the partition, or
on M7 at the top, is a single minimum-width wire on a free track, because a
wider one needs 72 nm of spacing, more than the free tracks between two
reserved ones leave. In the partition VSS takes the first and VDD the third
free track of every eighth group of four, a 2.048 um pitch, up to the
corridor.

Over the bank row the same pattern is repeated only in every fortieth group,
three pairs 10.24 um apart at y of about 54.5, 64.7 and 74.9 um, the northmost
about 5 um under the rows' north edge. Without them the logic in the bank
channels drew its current down the M5 straps from the last M6 strap south of
the corridor, up to 34 um away, and the drop there was 2.2%. With them no cell
is more than about 5 um of M5 from an M6 strap, and the worst drop moves to
the bank clock buffers south of the row. The three pairs are supply pins like
the others, so the top's M7 straps reach them by vias, and the top's wires in
the corridor keep clear of their six tracks.

The chip's bump map is not defined, so both the sign-off configuration and the
flow's drop run feed the top through 16 um pads on a 50 um grid, seven by
four, with VDD and VSS in a checkerboard. Each pad is joined to the M9 straps
of its own net under it.

Static drop is shared as 0.5% in the partition and 1.5% at the top, 2% in all
per rail. The sign-off configuration adds 1.35 mW for each bank and 0.675 mW
for each payload macro at 900 MHz (1.2 and 0.6 mW at 800 MHz). The macros' own Liberty charges 1.345 pJ on each edge of
each of their two clock pins, about 4.3 mW at 800 MHz, which would count the
macro power twice. The power and drop runs therefore use a Liberty view written
at run time under ``build/`` with the macros' internal energy removed and the
timing arcs unchanged.

At the top each partition is a hardened abstract. The top's drop run loads
every ``core_filter`` instance with its partition's measured power, cells plus
the four banks at their 1.35 mW, drawn through the partition's M6 supply pins.
The sign-off command does this when the partition's Liberty view carries no
power of its own. It then adds the power figure of the partition's own passing
sign-off run to each instance. The partition's Liberty view is therefore
written without power tables. The flow's own drop analysis at the top sets the
same figure on each instance with ``set_pdnsim_inst_power`` and stops with an
error when the partition's report or its power figure is missing, so the top
can never pass with most of its load absent. Each payload macro draws its
specified 0.675 mW.

=========  ==========================  ====================================  ======  ======  =====
Level      Run                         Load                                  VDD     VSS     Limit
=========  ==========================  ====================================  ======  ======  =====
partition  release 1.4, run S22        11.02 mW, banks at 1.2 mW             0.35%   0.34%   0.5%
top        release 1.4, run S19        53.85 mW, each partition at 11.02 mW  1.21%   1.21%   1.5%
partition  900 MHz, run S27            12.46 mW, banks at 1.35 mW            0.40%   0.38%   0.5%
top        900 MHz, run S26            60.71 mW, each partition at 12.46 mW  1.37%   1.37%   1.5%
=========  ==========================  ====================================  ======  ======  =====

At 900 MHz the two levels add up to 1.77% on VDD and 1.76% on VSS, inside
the 2%. The power and the drop grow with the clock and the macro power by
about 13%. Leakage is 0.03 mW of the partition's 12.46 mW, so the SLVT
share adds nothing that the drop shows. The top's margin is small: a
partition drawing more than about 13.6 mW would take the top over its 1.5%.

Manufacturability rules
-----------------------

The product sets three rules, and a rule script on each level's routed
database must report zero violations of them.

* Clock trunks are on M5 and M6 in the partition and on M6 and M7 at the top.
* Every flop, clock gate and cell of five or more signal pins has one free site
  on each side in its row.
* One M6 track in four over each partition and one M7 track in four over the
  whole block are left free for the chip's mesh wiring.

The flow meets them by a layer range and a non-default rule on the trunk nets
after the tree is built, by ``set_placement_padding`` on the listed masters
before every legalization, and by routing obstructions on the reserved tracks
in the floorplan. The rule script reads the routed DEF with the technology LEF
and checks each rule on its own.

* A trunk net is a clock net that drives no register, latch or macro clock pin.
  Every wire of a trunk net must be on the level's two trunk layers, apart from
  via stacks and pin access within 1 um of a pin.
* For every padded instance the site to its left and the site to its right must
  hold no cell but fill or decap.
* The reserved tracks are M6 at y = 0.016 + 0.256 *j* um over each partition and
  M7 at x = 0.016 + 0.256 *j* um over the die. No shape on that layer (wire, via
  enclosure, pin, strap or obstruction) may come within 48 nm of a reserved
  track's centre, or 88 nm for a shape wider than the minimum, which are the
  minimum and wide-wire spacings of the LEF. At the top the script also checks
  that each partition's placement puts its reserved tracks on the top's.

The script fails on an unreadable file or a layer it does not find, and each
rule is shown to fail once on a database with a planted violation.

Budgets
-------

===================================  ===================================  ===================================
Item                                 Partition                            Top
===================================  ===================================  ===================================
cells                                about 22,000 (locked 44,000)         about 16,000 (locked 32,000)
macros                               4                                    2
placed setup slack, slow corner      −56 ps or better (5% of the period)  −56 ps or better
SLVT cells                           at most 25%                          at most 25%
insertion delay                      290 ps                               230 ps
skew share                           50 ps                                50 ps
static drop                          0.5%                                 1.5%
routing layers                       M1 to M6                             M1 to M7, M8 and M9 for power
utilization                          48%                                  set by the outline
===================================  ===================================  ===================================

The top's port budgets are locked. Every port is driven by a ``BUFx4`` and
loaded with 4 fF.

=================================  ==================  ===============
Ports                              Input and output    Mode
=================================  ==================  ===============
``mesh_*``                         500 ps              func
``l2_*``                           625 ps              func
``ring_*``                         4 ns                func
every port                         4 ns                shift
all other ports                    500 ps              func
=================================  ==================  ===============

The partition's budgets are the top's measured share of each port class and
stand in the partition's constraints. For every partition port the partition
alone reports its slack against its budget, and the top, timing the
partition as its view as sign-off does, reports its slack at the same pin of
each instance. The budget at which the partition alone would read the top's
slack is the budget plus the partition's slack less the top's, and the
largest over a class's ports and the four instances is the class's share
(``scripts/port_budgets.py``). Each budget is that share with about 10 ps in
hand, so that a partition meeting its budgets leaves the top its slack at
every pin. The share counts the top's port buffer, its wire and the offset
between the top's reference register and the partition's registers, which a
fixed allowance left out: in release 1.4 the top's share of an ``l2_*`` input
was about 150 ps where the partition's 750 ps left it 125. Until release 1.4
the budgets were such allowances (300 ps hub, 750 ps L2, 650 ps scan).

The budgets were measured twice. The first shares, on the sign-off runs of
partition run 15 and top run 14 (release 1.4's allowances at 1.111 ns), were
moved by the 31 ps by which the top's balance then moved its registers
earlier (31 ps less for an input, 31 ps more for an output). The second, on
partition run 16 and top run 16, gave the budgets below, and the table
compares them with the shares of the final layouts (partition run 18 and top
run 19, record grade_900_budgets).

=================================  ===========  ===========  ================  =========
Partition ports                    Input        Output       Final share       Mode
                                                             (in, out)
=================================  ===========  ===========  ================  =========
``hub_*``                          690 ps       740 ps       632, 727 ps       func
``l2_miss_*``                      800 ps       765 ps       777, 697 ps       func
``l2_update_*``                    790 ps       750 ps       763, 709 ps       func
``l2_snoop_*``                     760 ps       775 ps       735, 753 ps       func
``rst_n``                          400 ps                    253 ps            func
``scan_en``, ``scan_in``,          730 ps       760 ps       720, 762 ps       func
``scan_out``
every port                         4.25 ns      4.25 ns                        shift
=================================  ===========  ===========  ================  =========

Every share lies within its budget but that of the scan outputs, by 1.6 ps,
where both levels keep about 160 ps of slack. Shares of pins with that much
slack follow the top's repair, which leaves such paths as they are: on top
run 18 the scan inputs' share was 801 ps.

Measured again with ``make port-shares`` on the layouts of the twelve-entry
update queue (partition S33, top S33, the clean build of commit e8af14b,
equal to S31 and S31 of commit aab958f), the shares are:

=================================  ================  ================  ================
Partition ports                    Budget            Share             In hand
                                   (in, out)         (in, out)         (in, out)
=================================  ================  ================  ================
``hub_*``                          690, 740 ps       670, 715 ps       20, 25 ps
``l2_miss_*``                      800, 765 ps       775, 731 ps       26, 34 ps
``l2_update_*``                    790, 750 ps       767, 716 ps       23, 34 ps
``l2_snoop_*``                     760, 775 ps       746, 782 ps       14, −7 ps
``rst_n``                          400 ps            339 ps            62 ps
``scan_en``, ``scan_in``,          730, 760 ps       738, 789 ps       −8, −29 ps
``scan_out``
=================================  ================  ================  ================

The L2 snoop outputs, the scan inputs and the scan outputs read over their
budgets, all at pins where both levels keep 70 ps or more (79.0 and 72.0 ps,
151.8 and 144.2 ps, 135.9 and 107.1 ps). A partition laid out with those
budgets at 795, 750 and 800 ps (partition run 20, record rf64_flat_setup)
read setup +20.1 ps against +21.9 ps, and the top laid out on it +31.1 ps
against +61.8 ps, since its update inputs came out slower inside the
partition; so the 900 MHz block keeps the budgets above and its layouts.

The 900 MHz grade
-----------------

Release 2.0 is the block's 900 MHz grade, for a chip whose memory runs at
DDR5-7200: ``clk_mesh`` at 1.111 ns keeps the home agents at 1:4. It drops
into release 1.4's place, so the chip's floorplan, its 24 instances and the
mesh and L2 protocols stay as they are. Release 1.4 stays the 800 MHz part.

===================================  ==========================================  ===========================
Target                               900 MHz grade                               Release 1.4
===================================  ==========================================  ===========================
``clk_mesh`` in func                 1.111 ns, 35 ps setup and 10 ps hold        1.25 ns
                                     uncertainty, at both levels
``clk_ring``, shift                  10 ns, 300 ps uncertainty; 10 ns            the same
top port budgets                     ``mesh_*`` 500 ps, ``l2_*`` 625 ps,          the same
                                     ``ring_*`` 4 ns, others 500 ps
partition port budgets               the top's measured share of each class      fixed allowances
                                     (`Budgets`_)
crossing and reset bounds            one ``clk_mesh`` period, 1.111 ns           1.25 ns
macro power for the drop             1.35 mW a bank, 0.675 mW a payload macro    1.2 and 0.6 mW
===================================  ==========================================  ===========================

Kept from release 1.4: the outlines (125.712 x 84.000 um and 360.000 x
180.000 um), the top's pin positions and order (``make check-top-pins``
compares them with release 1.4's abstract), the metal use and track budget,
the manufacturability rules, the cycle behaviour at every port (response slot
at *s* + 6, request at *m* + 5, the credits), flat skew of at most 100 ps and
insertion of at most 595 ps over both levels, SLVT at most 25% of each
level's cells, at most 7,666 hold delay cells in the block, the drop limits,
the cell ceilings and the bench goals. The partition's pins may move where a
reported path needs it, with the reason written here. None has moved.

Release 1.4 at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's layouts were timed at the grade's limits before any change
(record grade_900_baseline). Setup at SS, WNS in ps with the failing
endpoints, where sign-off times the top with the partition's views and the
flat report times both levels end to end:

==================================  =======================  =====================
Class                               Sign-off, level alone    Flat, both levels
==================================  =======================  =====================
partition register to register      −37.5 (69)               −37.5 (276)
partition ports (L2 inputs)         −24.9 (28)
top's east ports (``l2_*``)         −74.0 (72)               −49.5 (82)
top's west ports (``mesh_*``)       −37.9 (1)                +44.6
top register to register            −44.4 (47)               −44.4 (48)
between the top and the partitions  +43.3                    +48.3
macro paths                         over +50                 over +50
shift mode                          +366.5                   over +50
==================================  =======================  =====================

Closure plan
~~~~~~~~~~~~

Each class was planned from release 1.4's slack at 1.111 ns, with 15 ps in
hand where the flow repairs, and from what limits it. The partition's needs
count its new budgets (finding X1).

===============================  ==========  =====================================================================
Class                            Needs       Means
===============================  ==========  =====================================================================
partition register to register   about       the flow's setup repair at the new clock: the worst paths are RVT
                                 55 ps       throughout (22 cells, 0/22/0), so LVT and SLVT swaps and sizing
                                             reach them within the SLVT limit; repair to 15 ps in hand after the
                                             routed ECO round's hold repair
partition ports                  65 to       budgets from the top's measured share, so that the partition's
                                 75 ps       repair sees the east inputs' real cycle; the region hash and the
                                             queue index mux behind ``l2_update_*`` are five cells
top's east ports                 about       the offset between the top's reference register and the
                                 50 to       partitions' registers (about 90 ps in sign-off): the top's registers
                                 75 ps       balanced to the partitions' sign-off arrival with a finer last step,
                                             and the partition's budgets above; the port buffer and wire
                                             (about 35 and 47 to 67 ps) stay, since the pins stay
top's west ports                 about       the top's repair at the new clock (one endpoint)
                                 40 ps
top register to register         about       the top's repair at the new clock: ``event_region``'s fan-out
                                 45 ps       buffering (313 ps) and its compares. If the layout cannot close
                                             it, copies of the ``event_region`` register for the miss queue,
                                             the broadcast table and the hub, which keep every cycle at the
                                             ports
between the top and the          none at     moving the top's registers earlier takes from the partition's
partitions                       first       outputs into the top (+43.3 ps) what it gives the east inputs;
                                             the hub budgets above hold the partition to the top's share
macro paths, shift mode          none        kept
===============================  ==========  =====================================================================

The plan is checked against these failures:

* Hold after the balance. Moving the top's registers earlier shortens the
  top's hold on its outputs that flat timing counts from a reference among
  the partitions' registers. The west outputs are held 55 ps later in the
  flow (top run 15 read −3.9 ps of flat hold with 35 ps), and sign-off
  judges their setup. At the partition pins setup and hold move together,
  so the balance trades one for the other there, and hold is judged pin by
  pin at FF by sign-off at each level and by the flat report, with the hold
  cells counted against the block's 7,666 (finding X3).
* The drop with SLVT leakage. Leakage is under 0.1% of the partition's power
  (9.1 uW of 10.8 mW in release 1.2), so even the SLVT limit of 25% adds
  little to the drop. The drop itself grows with the clock and the macro
  power, from 0.35% and 1.21% at 800 MHz.
* Flat skew. The top's registers move toward the partitions' mean, and the
  flat skew of 93.7 ps is held to 100 ps by the flat report.
* The cycle behaviour. No RTL change is planned. One that a class may need
  keeps every latency cycle, credit count and table size, names the path it
  fixes, and passes the locked bench, the formal proofs and sign-off's
  equivalence (`RTL freeze`_).

Result
~~~~~~

Every class closed in layout, without an RTL change and without moving a
partition pin (partition run 18 and top run 19, record grade_900_budgets).
Setup at SS, WNS in ps:

==================================  =======================  =====================
Class                               Sign-off, level alone    Flat, both levels
==================================  =======================  =====================
partition register to register      over +50                 over +36
partition ports (L2 inputs)         +14.3
top's east ports (``l2_*``)         +49.5                    +36.2
top's west ports (``mesh_*``)       over +49                 over +36
top register to register            over +49                 over +36
between the top and the partitions  over +49                 over +36
shift mode                          +424.0 top, +5,239       +423.6
==================================  =======================  =====================

Hold at FF is +9.7 ps in the partition, +8.0 ps at the top and +7.8 ps
flat; the flat skew is 75.2 ps and the latest sink 512.3 ps; the SLVT share
5.9% and 2.6%; the hold delay cells 6,267 in the block.

Sizing
------

``REGION_TABLE_ENTRIES`` in ``core_filter_pkg`` sets the region table's size.
It is 48 by default and 32 to 48 are accepted. Each entry costs about 240 cells
(39 flops, the snoop, invalidation and miss ports' 38-bit comparators, the
allocation's duplicate compare and its write path), so the range moves the
partition by about 3,800 cells, more than any other choice. It is set once,
after the first synthesis, to the value whose cell count comes nearest 22,000,
and never overridden per instance.

The first synthesis gave 16,752 cells at 48 entries, below 22,000 even at the
largest accepted size, so the parameter stays at 48.

Placed cells
~~~~~~~~~~~~

The estimates of the requirements, about 22,000 cells in the partition and
16,000 in the top, count logic. Layout adds scan, the clock trees, hold and
port buffers, repeaters and spares. The table counts the placed cells of
partition run 14 and top run 12 of release 1.3 by class (``make
check-cells``), with taps and fill apart, and those of release 1.2
(partition run 12, top run 10) beside them.

==============================  ===============  ===============  ==============================================
Class                           Partition        Top              What sets it
                                (1.2, 1.3)       (1.2, 1.3)
==============================  ===============  ===============  ==============================================
logic from synthesis            15,152, 14,914   12,112, 12,445   the RTL, with the logic that setup repair
                                                                  rebuilt (tie cells at the top: 96)
clock gates                     64, 64           49, 49           one per register group with its own enable
registers (scan flops)          4,419, 4,419     3,876, 3,876     the RTL, each flop swapped for its scan twin
scan-only buffers               202, 209         180, 141         chain links between distant flops
clock tree                      715, 775         800, 917         the trees and the partitions' trunk
hold delay cells                685, 678         3,014, 3,036     see below
port buffers                    437, 430         1,136, 1,135     one per port, with the 824 east port buffers
                                                                  in line with the corridors at the top
repeaters and setup repair      1,760, 1,886     2,621, 2,820     long hub, scan and corridor wires
spare cells                     0, 442           0, 425           26 and 25 groups (see `Spare cells`_)
placed cells                    23,434, 23,817   23,884, 24,940
synthesized cells               19,685, 19,685   16,236, 16,428
planned                         22,000           16,000
==============================  ===============  ===============  ==============================================

Hold sets the largest physical class, and release 1.2 repaired it at its
causes (record hold_cells). Scan links join flops of one clock leaf or of
sibling leaves, since the chains are ordered along the tree once it is
built, and need almost no delay (21 and 17 cells in release 1.3). The banks'
clock buffers hang two levels above the tree's leaves, so that the banks'
50 ps of input hold takes 228 cells a partition. The partition's inputs are
repaired 8 ps ahead, because the flow's reference register for the port
budgets clocks 5 to 7 ps later at the fast corner than sign-off's, and they
take 426. At the top 2,677 cells serve ``clk_ring`` paths, which carry 300
ps of hold uncertainty in both modes. The top's clock stage puts one delay
chain after each ``clk_ring`` register or buffered ring input, sized for the
worst of its late loads and grown once its delay is estimated, so the delay
is paid once per launch and not once per endpoint. The top repairs hold to
10 ps, with 8 ps more only on the L2 inputs' paths into the partition pins,
from which routing takes up to 9 ps, and its west ports get 8 and 35 ps more
for the flat report's reference over both levels. Every hold repair keeps
nothing in hand at ends that already meet the margin. The spare flops' own
scan links take 3 cells in the partition and 5 at the top. The block places
4 × 23,817 + 24,940 = 120,208 cells, against 117,620 in release 1.2, and 4 ×
678 + 3,036 = 5,748 hold cells, against 5,754.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7890b0b, the last change to ``rtl/``. After it,
an RTL change needs a reason from a report, a review or a failing test. The
routed areas at freeze, from partition run S7 and top run S4, are these.

==================================  ==================  ==================
Figure                              Partition           Top
==================================  ==================  ==================
cells, routed (no fill or taps)     3,281.8 um²         3,677.1 um²
macros                              4 x 280.9 um²       2 x 102.1 um²
cells and macros over the core      4,463 um²           set by the outline
utilization                         47.9%               71.4%
core                                118.26 x 78.84 um   set by the outline
==================================  ==================  ==================

The partition's outline was set from this routed area at 48% utilization and
1.5:1, and joins the limits as the outline of the specification. Partition run
08, with the banks' clock buffers moved (record core_filter_08), routes
3,223.2 um² of cells, 47.2% of the same core, and the top's run 07 routes
3,705.6 um². Neither changed the RTL.

The RTL changed after the freeze for one reason, the workload run's miss
throughput (748 misses per 1,000 cycles on the worst mix, where 1,000 are
required). The region table gained its invalidation port (see `Miss
throughput`_), and the top now returns a hub credit in the cycle after the
pop. Synthesis went from 16,523 to 18,466 cells, and to 18,400 once the L2
outputs were sized for the 40 fF that they drive at the top. On the frozen core the
partition routed at 50.9% (run 09), about 4,746 um² of cells, taps and banks.
At 48% that asks for 9,890 um² of core. The die height moves only in steps of
1.536 um, so the core is 298 rows high (80.46 um) and 2,264 sites wide
(122.256 um), 9,837 um² at 1.52:1, and the die is 124.416 × 82.464 um,
10,260 um². The east edge of the rows falls between two pairs of M5 straps.
Run 10 routes 3,506.9 um² of cells on it, 47.7% of the core. The top follows
from the partition's outline at 353.856 × 176.928 um, 62,607 um².

The outline of the final RTL is therefore 124.416 × 82.464 um for the
partition (10,260 um²) and 353.856 × 176.928 um for the top (62,607 um²). The
limits hold it as the die-area goals, at most 10,260 and 62,608 um², in place
of the outline goals of the freeze (9,750 and 60,460 um²), which no longer
follow from the requirements once the miss throughput required the
invalidation port.

After release 1.0.1 the count table changed for requirement 3, so that an
update waits only for a bank conflict with a snoop (see `Update`_): each bank
got its own read-modify-write pipeline, and the queue and the update credits
went from four to six. Synthesis went from 18,400 to 19,685 cells. On the
outline of release 1.0.1 the partition routed at 50.2% (run 11a), 4,938 um² of
cells, taps and banks, over the 48.5% that still rounds to 48%. At 48% that
asks for 10,288 um² of core. The die height moves in steps of 1.536 um, so it
is one step taller at 84.000 um with a core of 303 rows (81.81 um). The width
comes in whole groups of eight sites, which keeps the die width on the M5
pitch, and the core's aspect may not pass 1.53:1. That gives 2,312 sites
(124.848 um), 10,214 um² at 1.526:1, and a die of 127.008 × 84.000 um
(10,669 um²). The east edge of the rows falls between two pairs of M5
straps. Run 11 routes 3,728.8 um² of cells on it, 48.1% of the core. A
first try at 2,336 sites (run 11b) routed at 47.7% but put the core at
1.542:1. The top follows at 360.000 × 180.000 um, 64,800 um², whose
west strip is 2.6 um wider than at 2,336 sites.

The outline of release 1.1 is therefore 127.008 × 84.000 um for the
partition (10,669 um²) and 360.000 × 180.000 um for the top (64,800 um²).
The limits hold it as the die-area goals, at most 10,669 and 64,800 um², in
place of those of release 1.0.1 (10,260 and 62,608 um²), which no longer
follow from the requirements once requirement 3 asked for the per-bank update
issue.

For release 1.2 the hold cells were repaired at their causes (record
hold_cells), and the partition then routed at 47.1% on that outline, 4,813
um² of cells, taps and banks. At 48% that asks for 10,027 um² of core. The
height stays at 303 rows, and 2,264 sites (122.256 um) give a core of 10,002
um² at 1.494:1, with the east edge of the rows between two pairs of M5
straps. The die is 124.416 × 84.000 um (10,451 um²), and partition run 12
routes at 47.9% on it. The top keeps 360.000 × 180.000 um, since the
partition's height is unchanged, and its west strip grows to 89.136 um. Both
lie inside the die-area goals of the limits.

Release 1.3 adds spare cells (see `Spare cells`_), 72.4 um² in the partition.
On the outline of release 1.2 the partition then routed at 48.6% (run 13a),
over the 48.5% that still rounds to 48%, about 4,862 um² of cells, spares,
taps and banks. At 48% that asks for 10,129 um² of core. The height stays at
303 rows, and 2,288 sites (123.552 um) give a core of 10,108 um² at 1.510:1,
with the east edge of the rows between two pairs of M5 straps. The die is
125.712 × 84.000 um (10,560 um²), and partition runs 13 and 14 route at
48.2% on it. Bank 2 then stands 0.288 um further east than the quarter line
asks, so that no M5 strap crosses its pins (record spare_cells). The top
keeps 360.000 × 180.000 um, and its west strip narrows to 86.544 um. Both
lie inside the die-area goals of the limits, which can follow: at most
10,560 um² for the partition and 64,800 um² for the top.

Release 1.4 added ``ERRORS[2]`` in ``control_registers`` and
``broadcast_table`` (by a metal-only ECO at the top). The 900 MHz grade of
release 2.0 changes no RTL: each class closed in layout (see `The 900 MHz
grade`_), so the register copies of ``event_region`` held in reserve there
were not written, and no latency cycle, credit count or table size moved.
Release 2.0 lays both levels out again from ``rtl/`` on release 1.4's
outlines, the top with ``ERRORS[2]`` synthesized.

Scan
----

The top has 21 chains. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` are
partition *p*'s four chains, wired straight from the south ports to the
partition's pins with no top flop. Chains 16 to 19 hold the top's ``clk_mesh``
flops and chain 20 its ``clk_ring`` flops. Chains never mix the two clocks and
never end on a synchronizer's first stage. Every flop is a scan flop and every
clock gate is an ICG whose test enable is ``scan_en``. ``scan_en`` gets a
buffer tree at each level, and at the top its branch to chain 20 must meet
hold against ``clk_ring`` (see `Clocks, resets and modes`_).

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement, balanced by flop count within each
level. Once the clock tree is built, each clock's flops are ordered again by
a depth-first walk of the tree and cut into chains of the same lengths, so
that a link joins two flops of one leaf or of sibling leaves. A link between
distant branches pays their on-chip variation as hold, and before this order
most of the partition's hold cells sat on such links (record hold_cells).
ASAP7's scan flop has only an inverted output, so a chain may invert its
data. Chain order and length are those of each level's final netlist. A scan
shift simulation pushes a pattern through every chain of the routed netlist.

Spare cells
-----------

Once the base layers of a release are made, a change of function must be
possible in metal alone. Each level therefore carries groups of spare cells
that an ECO can wire up. The groups are placed by ``flow/common/spares.tcl``
after the first global placement, from the plan in each level's
``spares.tcl``, and the committed tables ``doc/spares_core_filter.csv`` and
``doc/spares_snoop_filter.csv`` list every spare as the release places it
(instance, cell, place and group), written by ``scripts/spare_table.tcl``.

A likely ECO on this block is a few bits of state with a dozen gates of
next-state and output logic, such as a corrected credit count or one more
condition on an allocation. One group holds that much.

=====================  ====================  =====  ===================================
Cell                   Master                Count  Use
=====================  ====================  =====  ===================================
scan flop              ``SDFHx1`` (RVT)      4      state, like the level's own flops
NAND2, NOR2            ``NAND2x1``,          2, 2   general logic
                       ``NOR2x1`` (LVT)
AOI22, OAI22           ``AOI22x1``,          1, 1   and-or logic, compares
                       ``OAI22x1`` (LVT)
XOR2, XNOR2            ``XOR2x1``,           1, 1   parity, compares, counters
                       ``XNOR2x1`` (LVT)
AO22                   ``AO22x1`` (LVT)      1      2:1 mux with a spare inverter,
                                                    since the kit has no mux cell
inverter               ``INVx1`` (LVT)       2      polarity, the flops' QN
buffer                 ``BUFx2`` (LVT)       1      a long wire or a hold fix
tie                    ``TIELOx1`` (LVT)     1      holds every spare input low
=====================  ====================  =====  ===================================

The gates are LVT because an ECO adds logic to paths that were closed
without it, and LVT gives that logic speed to spare. They are of the sizes
that synthesis uses, so a resynthesised cone maps onto them one for one. The
flops are RVT like every flop of the level, so a spare flop times and holds
like the register it stands for. A group is 191 sites (2.78 um²), laid out as
the four flops in one row and the gates and tie in the row above, two sites
apart so that the padding of either neighbour fits.

Groups per level
~~~~~~~~~~~~~~~~

About 2% of each level's standard-cell area goes to spares. The groups stand
on a regular grid over the level's logic area, so that every register has a
group within about 30 um, with more at the control logic where a fix is most
likely.

==========  ====================================  ===================================================
Level       Grid                                  More groups
==========  ====================================  ===================================================
partition   5 x 4 over the core (24.7 x 20.5 um   2 at the count table's control, 2 at its update
            cells)                                queue, 2 at the region table's control
top         3 x 6 over the west strip (28.6 x     2 at the miss arbitration, 2 at the broadcast
            30 um cells)                          table's control, 1 each at the hint path, the
                                                  register block and the response combiner
==========  ====================================  ===================================================

An extra group stands at the mean place of its unit's registers after the
first placement, and the grid groups at the centres of the grid's cells. Each
goes to the nearest free place of two rows, clear of taps, macros,
partitions and blockages. The top's channels and east strip carry only wires,
so its groups stay in the west strip, where all its logic is.

==========  ======  =====  =====  ========  ==========  =========================
Level       Groups  Cells  Flops  Area      Cell area   Farthest register
==========  ======  =====  =====  ========  ==========  =========================
partition   26      442    104    72.4 um²  1.96%       22.2 um (16.0 um straight)
top         25      425    100    69.6 um²  1.94%       28.3 um (20.0 um straight)
==========  ======  =====  =====  ========  ==========  =========================

The share is of each level's placed standard-cell area, and the farthest
register is the one whose nearest group centre lies furthest, counted along
x and y (``make spare-tables``, partition run 14 and top run 12). The layout
pictures in runs/ show the groups highlighted.

The flow sets every spare gate and tie cell dont_touch, so that no repair
resizes, buffers or removes them. Their outputs are left open. The flops are
not dont_touch, because the tree builder must connect their clock pins. The
groups are held in place during the second, timing-driven global placement
and legalized with the rest afterwards, with the one-site padding of every
flop and every cell of five or more pins.

Clock and scan
~~~~~~~~~~~~~~

A spare flop hangs on the level's ``clk_mesh`` tree like any other register,
so the tree balances it and an ECO flop needs no new clock wire. The clock
stays ungated, because a gate would tie the flop to one unit's enable.
The 104 spare flops are 2.3% of a partition's clock sinks and the 100 at
the top 2.5% of its own. At TT on the workload run the partition's clock
power went from 1.05 to 1.21 mW (sign-off runs S16 of release 1.2 and S19),
and its power from 10.80 to 11.02 mW. The spare flops' own scan links take 3
hold delay cells in the partition and 5 at the top. The partition's skew over
its own registers went from 31.8 to 34.2 ps, and the flat ``clk_mesh`` skew
over both levels from 90.0 to 93.7 ps, inside the limit of 100 ps; the flat
figure moves mostly with the top's balance against the partitions (see
`Clock tree`_).

Spare flops are in the scan chains already, with D tied low, SE on
``scan_en`` and SI and QN in the chain. An ECO that uses one rewires only D
and the functional loads of QN, and the flop stays in its chain without a
change to the chain's order or length, so the scan flush and the chain tables
stay valid. The alternative, stitching a flop into a chain in metal, would
change a chain's length, the shift pattern, and the hold of two links at once.
The stitcher takes the spare flops with the others by location, and the chain
order along the tree puts them between the flops of their leaf.

=========  ======  =====  ======
Level      Chain   Flops  Spares
=========  ======  =====  ======
partition  0       1,131  32
partition  1       1,131  24
partition  2       1,131  48
partition  3       1,130  0
top        16      943    34
top        17      943    12
top        18      943    21
top        19      942    33
top        20      205    0
=========  ======  =====  ======

Chain 20 holds the ``clk_ring`` flops and takes no spare, since the spares
are ``clk_mesh`` flops. Each partition chain grew by 26 flops and each of the
top's ``clk_mesh`` chains by 25, because the walk along the tree cuts every
clock's flops into chains of equal length, wherever the spares fall.

Checks
~~~~~~

``make check-cells`` counts the spares as a class of their own, with their
area and their share of the level's cell area, and the hold cells on the spare
flops' own scan links apart from the others. It fails when a spare has an
input that is not on its group's tie net (SI, SE and CLK of a flop aside), or
drives a load other than a scan link: a gate's or a tie's output with any load
but spare inputs, or a flop's QN that reaches anything but scan inputs and
scan outputs. ``make checks-selftest`` runs it on a small layout with two
groups, where it passes, and on copies with one spare NAND2 driving a
functional flop's D and with one spare input left open, where it fails and
names the spare. ``make check-spare-tables`` writes the spare tables from the
final databases and fails when they differ from the committed ones.

Metal-only ECO
--------------

A change of function late in a release is made in metal on the base layers
of the release before it. Release 1.4 made ``ERRORS[2]`` this way on release
1.3's layout, and its patch, base manifest and targets (``eco/``,
``make eco-base``, ``make eco-snoop_filter``) stand in release 1.4's commit.
From release 2.0 the top is built from the RTL again, with the bit
synthesized. The next metal-only change follows the procedure below on the
release that it starts from, with a base manifest of that release.

Layers
~~~~~~

=========  ==============================================  ===============================
Level      Unchanged (base)                                May change
=========  ==============================================  ===============================
partition  every layer of the cells (wells, fins, gates,   V1 to V5 and M2 to M6 signal
           threshold implants, local interconnect, V0,     wiring, outside the corridor
           M1), taps, fill and decap, the M1 and M2        and the reserved M6 tracks
           rails and the M5 and M6 power straps
top        as in the partition, and the M7 to M9 power     V1 to V6 and M2 to M7 signal
           grid                                            wiring, outside the reserved
                                                           M7 tracks
=========  ==============================================  ===============================

Every cell keeps its master, place and orientation, and no cell is added or
removed, so the spares are the only new logic and the fill stays as it is. A
partition ECO whose pins stay put leaves the top's base layers and its wiring
alone. A change that moves a partition pin changes both levels.

Procedure
~~~~~~~~~

1. Rebuild the base. ``rtl/`` holds the new function, so the base is built
   from release 1.3's own sources in ``build/base`` by ``make eco-base``,
   which runs release 1.3's make targets there on four threads. The sources
   come from ``eco/base``: a manifest of every build file of the release
   commit with its SHA-256, and copies of the few files changed since, which
   a shallow clone could not reach otherwise. Assembling them fails unless
   every file matches. Each routed level must then match the digest recorded
   from release 1.3's release run (cells, places, nets, wires, fill and
   shapes by category, as ``scripts/compare_layouts.tcl`` reads them), and
   the ECO stage refuses to start otherwise. The partition that this
   checkout builds is held to the same digest (``make
   check-partition-base``).
2. Synthesise the new RTL with the release's script. This netlist is the
   reference of the equivalence check.
3. Compute the patch. No tool computes it. For each register whose next
   state or output changes, the cone is written from the new RTL onto
   spares, reusing nets of the base that already carry the terms it needs
   (a decode, a register's inverted output), since gate and net names
   differ between runs. A new register takes a spare flop of the nearest
   group, and a gate of the cone a spare of the same function (an AO22 with
   a spare inverter for a mux, an inverter on QN where the logic needs Q).
   Gates of the old cone that no longer drive anything are disconnected,
   their inputs tied to the nearest spare tie net, and they count as spares
   from then on. Hold fixes use spare buffers and inverter pairs only. The
   patch is a table in ``eco/`` (cell, function, pins, RTL signal), and the
   equivalence check proves it.
4. Apply it on the routed database in a new flow variant
   (``make eco-snoop_filter``): read the base's ``6_final.odb``, start an
   incremental global route, reconnect the pins (the spares' dont_touch mark
   is lifted for the edit and set again), destroy the wiring of every net
   whose pins changed, end the incremental route and run the detailed
   router. Fill stays, because it is a base layer. The variant writes its
   final database, DEF, netlist and GDS, and the list of spares taken.
5. Sign off the variant with a configuration of its own: the same limits,
   and a ``[frozen]`` table (the sign-off command's help on logic, section
   frozen) whose start is the base's routed DEF (the sign-off command reads
   DEF, and cannot read the router's newer database), with ``keep =
   ["base_layers", "placement", "clock_tree", "pins", "pin_order",
   "outline", "ports"]`` and ``layers`` naming what the ECO leaves as it is
   (M1, and V7 to M9 at the top). A moved, added, removed or resized cell, a
   changed clock sink, pin or outline, or a touched rail then fails it. The
   spare flops are sinks of the tree already, so an ECO that uses them keeps
   the clock tree. Each rewired net reaches its cells' M1 pins through new
   V1 vias, whose M1 enclosures lie inside the pins. The M1 mask does not
   change, but the check counts each enclosure as an M1 change, so the
   rewired nets are listed as exceptions on M1 and the mask comparison below
   shows M1 unchanged.
6. Compare the masks. ``scripts/mask_diff.py`` (``make check-masks``) XORs
   the base and ECO GDS layer by layer and lists the layers that differ.
   Only the signal metals and vias of the table above may appear.

Checks of a metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* SIGNOFF PASS at both levels under the release bars, with the ``[frozen]``
  settings above.
* Equivalence of each level's final netlist with the new RTL, by
  sign-off's equivalence check and by the project's equivalence run on the
  patched netlist. The project's equivalence checker gives no verdict on a
  routed netlist of the top, release 1.3's own included, so that run stays
  a listed miss and sign-off's equiv and rtl checks carry the proof.
* Scan flush through every chain of the patched netlists. The used spare
  flops stay in their chains.
* The manufacturability rules on both routed databases (``make checks``).
* ``make check-cells`` with the used spares listed, and the spare tables
  written again for the spares that are left.
* The mask comparison lists only layers that the table above lets change.

Verification
------------

A SystemVerilog reference model is written from this page and Region snoop
filter: interface before the RTL. It predicts, for every snoop, the cores that
receive it and the region bit, and for every miss whether it may leave direct,
with the order of requests, the counts and the registers. Where the interface
leaves an outcome free (an extra demotion, an evict not yet seen) it accepts
both.

The self-checking top-level testbench, written from the specification by
someone other than the RTL's author, drives the block against the model. It
has these runs, under 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Cases
   * - ``test=workload``
     - A snoop and an update on every core offered every cycle with every receiver ready, and misses in 57 phases: every set of ports, each port alone, and three ports streaming beside a fourth that misses every 16 cycles, each in direct, broadcast and mixed traffic. The slow port's misses must meet the wait bound of Region snoop filter: interface, section Misses and requests. The run prints the figures and gives the activity for power.
   * - ``test=ordering``
     - Snoops from three cycles before to six after a direct miss to the same region, local broadcasts to the region of another core's direct miss on either side of its search, two local cores missing one region on adjacent cycles, every region table entry filled and removed by snoops and by local broadcasts, and direct misses held in every buffer entry.
   * - ``test=hints``
     - The hint lifetime after reset, hints dropped for a mark by a snoop or a local broadcast, wrong echoes, not shared 0, the enables, and mesh resets with tracked broadcasts in flight.
   * - ``test=mesh_reset``
     - A mesh reset in every cycle of a snoop's pipeline, resets in mid-traffic with a transfer on the first credit, and both resets together at the minimum length.
   * - ``test=ring``
     - The register map, accesses back to back, forwarding at every hop count, error responses during a mesh reset, the mesh reset released in each ring cycle of a write, and ring resets in mid-traffic.
   * - ``test=cluster +cluster=4``, ``test=cluster +cluster=22``
     - Other strap values, snoops from the same core number in other clusters, and fills and evicts at every offset around a snoop.
   * - ``test=resets``
     - Count saturation at 0 and 65,535, counter saturation, and each reset released with the far end late by every skew up to the bound.
   * - ``test=update_order``
     - The update issue rule of Region snoop filter: interface, section Counts: an update held by a burst of snoops to its bank while the core sends an evict to another bank every cycle, updates held by snoops and by older updates that must read together in three banks, younger updates of a held update's index one and two cycles behind it, three reads in one cycle with an update joining, dropped updates with the L2's credits and the queue at twelve, fills from all twelve queue slots and the same-bank slot pairs that the credit rule can build, four reads in one cycle, the queue filled until the L2 is out of credits, the example of `Update`_, and snoops to one bank every cycle while every core updates all four banks. A probe snoop after each held evict gives its extra wait from the ports. The workload run ends with a phase of snoops and updates to random banks, which prints a note of the lowest core's updates per 1,000 cycles.
   * - ``test=random``, seeds 1, 2 and 3
     - Random traffic with index aliases, stalled receivers, register traffic and a reset in mid-traffic.

The workload run prints these lines, which sign-off reads as figures with the
prefix ``bench_``.

========================  ==================================================  =================
FIGURE line               Meaning                                             Bound
========================  ==================================================  =================
``snoop_per_kcycle``      snoops accepted per 1,000 cycles                    at least 1000
``miss_per_kcycle``       misses accepted per 1,000 cycles, the lowest over   at least 1000
                          the workload run's phases
``update_per_kcycle``     updates accepted per 1,000 cycles on the lowest     at least 1000
                          core, with snoops on other banks
``snoop_latency_cycles``  longest uncontended snoop to east snoop or          at most 7
                          response
``miss_latency_cycles``   longest uncontended miss to request                 at most 6
========================  ==================================================  =================

``test=update_order`` prints ``update_extra_wait_cycles``, the longest wait of
a held update beyond the rule of Region snoop filter: interface, section
Counts, and fails above 0. The top's limits hold it as the goal
``bench_update_extra_wait_cycles``, at most 0. It also prints
``update_port_wait_cycles``, the cycles in which an update to a bank that no
snoop reads was due while the L2 held no credit, which the goal
``bench_update_port_wait_cycles`` bounds at 0. It reads 0.

Each path has one cycle in hand against its bound, for a stage that placement
may ask for.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are run by ``make model``, outside CI. The message model has
two clusters' cores, one region and two lines. It carries snoops, broadcasts,
hints, direct reads and fill and evict updates, and a message that a state does
not expect is an error. The pipeline model follows one cluster cycle by cycle
with its region and broadcast tables at their smallest size, and only the
stalls and bypasses that this page states. Both check ownership, data, order
and deadlock. Both pass, and each run ends within the five-minute limit (the
longest takes under three minutes).

The models were run with each rule or compare removed in turn, and every
removal gives a counterexample:

* without the demotion of rule 8, a direct read is served from memory while
  another core holds the line (review finding R1);
* without rule 7, a hint earned before another local core's broadcast
  allocates after it (R2);
* without the untracked period after a mesh reset, two resets close together
  let an old hint allocate (the second review's epoch case);
* without any one of the eight compares and bypasses of the pipelines, a
  direct request crosses the west edge after a snoop to its region;
* without the pending-fill check, the stage after the write, or forwarding,
  the count path loses a count.

The models also show that a miss demoted in the grant register never needs
the invalidation lane, so a grant may take the lane first. The broadcast-table
term of the region bit is not needed inside this cluster; the other cluster
has no filter in the model, so that side is unchecked and the term stays.

To fit the time limit, the pipeline model has two cores, one region, one
entry in each table, one-entry queues, and hints that always say "not shared".
In the count path it leaves out how soon an evict is seen. Its partitions
search the invalidation lane and the core's own miss in the same cycle, on
ports of their own, and it passes with that. The message model gives the other cluster no filter. The decisions taken
in writing them (the home serves a direct read at once unless a transaction on
the line has crossed this cluster's west edge, resets only when nothing is in
flight, an owner writes at once) are listed with the models. The demotion
offsets, the hint-and-snoop cases and the count-path cases that the models
produced are bench cases of the ``ordering``, ``hints`` and ``cluster`` runs.

The 64-row derivative
---------------------

Release 2.1 is a second product built from the same tree, for a chip whose
register file library has no 64-bit instance taller than 64 rows. Each count
table bank is built from two ``fakeregfile_64x64`` register files instead of
one ``fakeregfile_128x64``, and nothing else changes in function. Every port,
latency, credit count and table size is release 2.0's, and the locked bench
and the reference model run on the derivative unchanged. Release 2.0 stays as
it is and can still be built from the same checkout.

Scope
~~~~~

The derivative is signed off at two levels of its own, ``core_filter_rf64``
(the partition, placed four times) and ``snoop_filter_rf64`` (the top). The
modules keep their names, ``core_filter`` and ``snoop_filter``, so the bench
instantiates the same names for both products. The product is chosen by the
file list and not by a parameter: ``rtl/core_filter_rf64.f`` and
``rtl/snoop_filter_rf64.f`` read ``rtl/rf64/ram_128x64.sv`` where release
2.0's lists read ``rtl/common/ram_128x64.sv``, and every other source is
common to both. With ``VARIANT=rf64``, ``make`` builds the derivative into
``build/rf64/`` with its own partition constraints, layout settings and
sign-off configurations. Without it, ``make`` builds release 2.0 exactly as
before.

Bank
~~~~

The derivative's ``ram_128x64`` keeps the ports and timing of the
single-macro bank. Read data comes in the cycle after the address and holds
until the next read, and every bit has its own write mask. Inside, bit 6 of
an address picks the half: rows 0 to 63 are in ``u_lower`` and rows 64 to 127
in ``u_upper``. A read or a write enables the addressed half only, so the
other half neither writes nor changes its output.

=================  =====  ======  ==================================================
Signal             Width  Dir     Use
=================  =====  ======  ==================================================
``clk``            1      in      read and write clock of both halves
``read_enable``    1      in      read at this edge
``read_address``   7      in      [6] the half, [5:0] the row within it
``read_data``      64     out     the row of the last read, from the cycle after it
``write_enable``   1      in      write at this edge
``write_address``  7      in      [6] the half, [5:0] the row within it
``write_data``     64     in      data to write
``write_mask``     64     in      1 writes that bit
``read_upper``     1      flop    the half of the last read, loaded only with a read
=================  =====  ======  ==================================================

``read_upper`` drives the select of the read data mux. It loads with the
read and at no other time, so the muxed data stays that of the last read
through any number of cycles without one, as the single macro's output does.
For example, a read of row 70 followed by three idle cycles with row 5 on
the read address keeps row 70 at ``read_data``. A select loaded in every
cycle would switch to the lower half's old output in the first idle cycle. A
read and a write of one row at the same edge reach the same half and return
the old row, as before (see `Memories`_). A read and a write to different
halves in one cycle do not meet at all.

The mux adds one gate between the macro output and the count word register
at the end of *s* + 3, inside each bank's read-modify-write loop. It closed
with room: the worst path through a half's read data or the half select
keeps 160.7 ps at the slow corner (partition run 8, to
``u_count_table.write_count[2][14]``). Had it not, the fallback would have
been a merged select. The half bit and the 16-bit lane are both registered
with the read already, so one 8-way AND-OR select of the two halves' four
lanes could replace the lane select and the half mux, in the update path and
in the snoop's count word, without a new stage. A register after the mux is
not an option, because it would put read data two cycles after the address
and move the response slot from *s* + 6 (finding D3).

Bank proof
~~~~~~~~~~

The bench reads bank data only in the cycle after its own read, so it cannot
see read data that changes without a read, and a wrapper that reloads its
select in every cycle passes every run. The proof of the bank's halves in
``make proofs`` closes this gap. It drives the derivative's bank and the 128-row
bank with its model from the same free inputs, over every sequence of reads
and writes: a read and a write of one row at the same edge, a read and a
write to different halves in one cycle, and idle cycles of any number. It
proves that every row is equal in the two and that the read data is equal in
every cycle after the first read. The 64x64 model's behaviour at a read and
a write of one row on the same edge, which returns the old row, is written
as an assumption about the macro, like that of the 128-row macro. Among the
job's failing cases is a copy of the wrapper that loads ``read_upper`` in
every cycle, and the job passes only when that copy fails (finding D4).

Outline
~~~~~~~

The partition is sized by release 2.0's rules: 48% of the routed cells, taps
and macros, 1.5:1, routed on M1 to M6. Before any layout only the macros
change. The eight halves take 8 × 8.360 × 28.000 = 1,872.6 um², where four
banks took 4 × 8.36 × 33.6 = 1,123.6 um², so the macros grow by 749 um².
At 48% that adds about 1,560 um² to release 2.0's die of 10,560 um², and
the wrappers' selects, enables and hold buffers add a little, which gives
about 12,200 um².

The die height moves in steps of 1.536 um from 84.000 um, so that the
reserved M6 tracks and the M4 pins of a mirrored copy stay on the top's grids
(see `Top`_). Four steps give 90.144 um, the height at which 1.5:1 comes
nearest that area. The die width must be a multiple of the M5 pitch and the
rows a whole number of groups of eight sites. The core is therefore 2,464
sites by 325 rows (133.056 × 87.75 um) from (1.08, 1.08), in a die of
135.216 × 90.144 um, 12,189 um² against the limits' 12,600 um².

As in every release, the outline is confirmed from the first routed area.
Partition run 1 routed with 5,679 um² of cells, taps and macros, 48.6% of
its core, and the final run 8 with 5,700 um² (48.8%), so the outline stands
(record rf64_closure).

The top keeps release 2.0's rules: 2:1 east-west, routed on M1 to M7, the
partitions in the same 2 × 2 grid and channels of at most 12 um. Its height
is two partition dies, the central channel and the south row's offset,
2 × 90.144 + 11.488 + 0.512 = 192.288 um, and its width is then 384.576 um,
73,951 um² against the limits' 76,300 um². The partitions and the 12 um
channel between the columns take 2 × 135.216 + 12 = 282.432 um of the width,
the east port strip 10.032 um and the west strip the remaining 92.112 um.
The columns stand at x = 92.112 and 239.328 um, the south row at y = 0.512 um
(MX) and the north row at y = 102.144 um. These meet the alignment rules of
`Top`_. The partition's die height is 0.032 um over 88 groups of four M6
pitches and 0.288 um over 117 × 0.768 um, the north row's y is 133 × 0.768
um, and both columns' x are multiples of 0.048 um. A first draft of this
outline left the east strip out of the west strip's width and used a
partition height that the 1.536 um steps cannot give (finding D5).

Bank row and corridor
~~~~~~~~~~~~~~~~~~~~~

::

     x = 0                                                                x = 135
  y=90 +--------------------------------------------------------------------+
       | hub   :  0 >ch< 0     1 >ch< 1     2 >ch< 2     3 >ch< 3  :   l2   |  corridor
       | pins  : (MY)  (R0)                                        :  pins  |  (north 34.6 um)
       |   |   :                                                   :   |    |
  y=56 +---|-------------------------------------------------------------|----+
       |   v  snoop path        region table         miss and update   v    |
       |      and hash          (centre)             paths                  |
       |                                                                    |
   y=0 +-------------------- clk_mesh, rst_n, scan -------------------------+

The eight halves stand in four facing pairs under the north edge, one pair
for each bank, inside the corridor band. In each pair the west half is
mirrored (MY), so that the pin edges of the bank's two halves face each other
across the bank's channel. The channel holds one bank's logic: the half
selects of the read data, the write registers of the bank's pipeline, the
read address selects and the hold buffers of both halves' inputs. Its width
is set by a trial placement of that logic at 10 um, in which the bank's
logic fills 31% to 48% of the channel's rows, the partition's own density
(partition run 1, ``scripts/bank_channels.tcl``). It is not taken over from
release 2.0, whose 15 um channel served two banks. With 15 um the four
pairs would take 4 × (2 × 8.36 + 15) = 126.9 um of the 133.056 um core and
leave about 3 um at each end (finding D2). The halves keep release 2.0's
placement rules: they stand 4 nm above the rows so that every pin is on an
M4 track, and each moves by whole M5 pitches until no M5 strap crosses its
pin edge.

The ends of the row are left free, because the hub wires at the west edge and
the L2 wires at the east edge leave the corridor band there. Their pins are on
M4 inside the corridor, as in release 2.0, and the macros block M1 to M4 while
the corridor keeps M6 for the top. Each wire therefore runs south on M3 or M5
in the free width at its end of the row, down to the logic below (the arrows
in the sketch).

The corridor is the north 34.6 um of the partition, set by value as in
release 2.0. The halves are only 28 um tall, and a corridor derived from the
row's height, as release 2.0's was, would shrink to about 29.1 um and put the
hub bus at 70.1% of its free M6 tracks. At 34.6 um the corridor keeps release
2.0's tracks (see `Track budget`_). The rows between the halves' south edge
and the corridor's south edge place logic that routes on M1 to M5.

The end escape joins the track budget. In a free width *w* at one end of the
row the vertical tracks are

   *N*\ (*w*) = ⌊*w* / 0.036⌋ + ⌊*w* / 0.048⌋ − *S*\ (*w*)

on M3 (36 nm pitch) and M5 (48 nm pitch), where *S*\ (*w*) counts the M5
tracks under the supply strap pairs in *w* (one pair every 2.88 um). Only
the wires whose pins lie within the row's height need the escape, 186 of the
235 hub pins and 157 of the 206 L2 pins. The pairs are packed towards the
centre with 3 um between them, which leaves each end 9.6 um, and the use
stays well inside the budget's 70%. The first global route (partition run
1) confirmed it with no edge short of a free track.

======================  =====  ==========  ===========  =======
End of the bank row     Wires  Free width  Free tracks  Use
                               *w*         *N*\ (*w*)
======================  =====  ==========  ===========  =======
west, hub wires         186    9.640 um    459          41%
east, L2 wires          157    9.664 um    461          34%
======================  =====  ==========  ===========  =======

Power grids
~~~~~~~~~~~

Each half is charged 0.94 mW. The requirements' two macro figures, 1.2 mW at
8,192 bits and 0.6 mW at 1,472 bits, fitted linearly in bits give 0.47 mW
and 0.089 uW a bit at 800 MHz, so 0.83 mW at 4,096 bits, and 9/8 of that at
900 MHz. Both halves of a bank count at that figure in the drop runs. A bank
makes at most one read and one write a cycle, so at most one half reads and
one writes, and charging both at a whole macro's power is conservative. We
keep it until a characterized view gives the macro's power. A partition then
draws about 14.6 mW, release 2.0's 7.06 mW of cells and 8 × 0.94 = 7.52 mW of
macros, against 12.46 mW in release 2.0.

Scaled on release 2.0's grids the drop would be 0.40% × 14.58 / 12.46 =
0.47% in the partition and 1.37% × 14.58 / 12.46 = 1.60% at the top, over
the top's 1.5% (finding D1). Release 2.0's seven by four pads would also
leave the east 53 to 58 um and the north 21 to 24 um of the larger die
without a pad. The derivative's top therefore has its own assumed bump map,
16 um pads on release 2.0's 50 um grid, eight columns by four rows centred on
the die (the first pad at 17.288, 21.144 um), with VDD and VSS in a
checkerboard and each pad joined to the M9 straps of its own net under it.
``scripts/bump_map.py`` writes it, and the same script reproduces release
2.0's map from that die's size and first pad. The partition gets more feed
from the top through more supply pins: its M6 straps run on through the
corridor band every eighth group of tracks, where release 2.0 crossed the
band with a pair every 40 groups, so each net has 43 M6 pin shapes instead
of 29 for the top's M7 straps to land on. The straps there sit one group
higher than below the band, which in both rows of the top puts them on the
tracks that the top's own M6 straps take outside the partitions and that its
port wires over the corridors leave free.

The drop of both levels is run on the first floorplan and grid, before
placement is tuned, so that a weak grid is found while it is still cheap to
change.

=========  ==============================  ========================  =======  =======  =====
Level      Run                             Load                      VDD      VSS      Limit
=========  ==============================  ========================  =======  =======  =====
partition  scaled from release 2.0         14.58 mW                  0.47%    0.44%    0.5%
top        scaled from release 2.0         each partition at 14.58   1.60%    1.60%    1.5%
                                           mW
partition  first grid, partition run 1     14.51 mW                  0.714%   0.776%   0.5%
partition  straps through the corridor,    14.51 mW                  0.329%   0.398%   0.5%
           partition run 2
top        first grid, top run 1           each partition at 14.51   0.672%   0.454%   1.5%
                                           mW as set, not seen at
                                           its pins (below)
partition  sign-off, partition run 8       14.47 mW                  0.342%   0.242%   0.5%
top        sign-off, top run 9             each partition at 14.47   1.140%   1.016%   1.5%
                                           mW
top        the project's own run, top run  each partition at 14.475  1.135%   1.015%   1.5%
           9 (release run)                 mW
top        the project's own run, top run  partitions at 0 mW        0.712%   0.541%   1.5%
           9 (release run)
=========  ==============================  ========================  =======  =======  =====

The first partition layout failed its limit under the bank row, where
release 2.0's corridor had only one pair of M6 straps every 40 groups, and
the straps through the corridor fixed it. The top read 0.67% on the first
floorplan and 1.14% at sign-off, worst at a partition's supply pins, within
its limit.

The rise from 0.67% is the partitions' load, not a change of the grid. The
project's own drop run (``make ir-snoop_filter VARIANT=rf64``) on the
release run's top layout reads 1.135% with each partition at its sign-off
power, as sign-off does, worst at the four partitions' supply pins (7.95,
7.73, 6.66 and 6.58 mV on VDD, the east column worst) and next at the
payload macros (5.02 mV). With the partitions at 0 mW the same layout reads
0.712%, worst at the payload macro ``u_broadcast_table.u_payload_low``
(4.98 mV), and the partitions' pins move by 0.55 mV for each milliwatt that
a partition draws. Top run 1 read 0.672%, worst at the same macro (4.71
mV), where partitions at 14.5 mW would have put their own pins near 8 mV:
that run cannot have charged the partitions their power at their pins,
though the table lists them at 14.51 mW, and top run 7's 0.67% is as low.
Why is not known, since their run folders are gone. The east-edge M5 change
of top run 8 is not the cause: the top rebuilt without it reads the same
1.135%. So the top's first-floorplan figure did not test its grid under the
whole load (finding D1), and the first top drop run with the partitions
charged was that of top run 9, 1.14% of the 1.5%.

Top pins
~~~~~~~~

The top keeps release 2.0's pin edges and layers and the order of its pins
along each edge. The positions follow the new edge lengths, since the
derivative needs a new chip floorplan in any case. The mesh ports are on the
west edge with ``clk_mesh`` at the height of the central channel, the ring
ports at the west end of the north edge and the scan ports at the west end
of the south edge. The L2 ports of cores 0 and 1 are on M4 exactly in line
with their partition's pins, and those of cores 2 and 3 on M6 over the
corridors that carry their buses, as in release 2.0. The project's pin check
(``make check-top-pins VARIANT=rf64``) compares the order along each edge
for this level, not the positions. The partition keeps its pin edges, layers
and order too, with its pins in the derivative's corridor.

Limits and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The limits are release 2.0's: ``clk_mesh`` at 1.111 ns, the top's port
budgets of 500 ps (``mesh_*``), 625 ps (``l2_*``) and 4 ns (``ring_*``), 10
ns in the shift mode, cell ceilings of 44,000 and 32,000, SLVT at most 25% of
each level's cells, static drop of 0.5% and 1.5%, flat skew at most 100 ps
and insertion at most 595 ps, at most 7,666 hold delay cells in the block and
no violation of the manufacturability rules.

The partition's budgets are measured from the derivative's top with
``make port-shares`` (``scripts/port_budgets.py``, see `Budgets`_), because
the top's share of each port class moves with the new outline, its longer
wires and its clock balance. Each budget was set at a share measured on top
run T14 or T16 with about 10 ps in hand, or kept where that share fitted
within it. The shares below are those of the final layouts,
partition run P15 under top run T21 (record rf64_flat_setup). Where both levels keep 30 ps or more at the worst
pin, the share follows the top's repair, which leaves such paths as they
are, and moves from one layout to the next: ``rst_n`` read 321 to 431 ps over
top runs T14 to T21.
``scan_en`` keeps 745 ps: the top holds it in the functional mode, so no
share is measured for it, and at 805 ps it broke the clock gate checks
(record rf64_closure).

=================================  ==============  ================  ================  =========
Partition ports                    Release 2.0     Share on the      Budget            Mode
                                   (in, out)       derivative        (in, out)
                                                   (in, out)
=================================  ==============  ================  ================  =========
``hub_*``                          690, 740 ps     666, 677 ps       700, 725 ps       func
``l2_miss_*``                      800, 765 ps     766, 713 ps       795, 755 ps       func
``l2_update_*``                    790, 750 ps     761, 754 ps       785, 765 ps       func
``l2_snoop_*``                     760, 775 ps     731, 791 ps       760, 805 ps       func
``rst_n``                          400 ps          409 ps            430 ps            func
``scan_in``, ``scan_out``          730, 760 ps     713, 777 ps       780, 825 ps       func
``scan_en``                        730 ps          not measured      745 ps            func
every port                         4.25 ns         not measured      4.25 ns           shift
=================================  ==============  ================  ================  =========

Every share lies within its budget. The L2 inputs of the two west partitions
come over about 156 um of corridor wire from a ``BUFx12f`` in the east
strip, with no row to stand a repeater on, and sign-off's extraction reads
up to 206 ps of slew at the partition's pin. The wire from every hub and L2
input pin to its port buffer is therefore kept free of other cells, so that
no delay cell of the partition's hold repair meets that slew (on partition
run P10 one took 95 ps there).

Flat timing
~~~~~~~~~~~

Flat timing over both levels counts the top's input budgets from the mean
arrival over every register of both levels, which at SS lies about 15 ps
after the top's own registers, and at FF about 27 ps after them; the top
alone counts from its own. So an L2 input into a partition needs more hold
delay ahead of the pin for the top alone than flat, and every such cell
costs the flat setup of that path. The top's hold repair adds whole delay
cells at the clock tree and again after global routing, and on the clean
build of commit aab958f ``l2_1_update_data[4]`` carried two ``HB2xp67``
with 35.1 ps of hold at the pin, and flat setup missed by 9.6 ps. The
derivative's routed round at the top therefore makes each delay cell of the
hold repair on a path within 30 ps of setup the next lighter cell of its
kind, where the hold through it keeps 17 ps. It repairs the top's hold to
12 ps with the L2 and scan inputs timed 5 ps early, since sign-off read
those ports' hold up to 5.1 ps under the router's extraction. Record
rf64_flat_setup gives the runs. On the final layouts (partition run P15, top
run T21) the first step finds no such cell, and flat setup is met by 24.6
ps at SS.

The partition's flow times ``scan_en`` at eight periods, as the top's flow
does, since no sign-off mode times it within one period: the functional
constraints hold it low and the shift mode runs at 10 ns. Timed within one
period at its 745 ps budget, its tree to the 4,505 scan enables took 634
buffers of setup repair on partition run P14, and the partition's cells
came to 50.05% of its core; with the multicycle, 155 and 49.44% (P15).

Spare groups
~~~~~~~~~~~~

The spares follow release 1.3's plan (see `Spare cells`_): the same group of
cells, 26 groups in the partition on a 5 × 4 grid with six more at its
control logic, and 25 at the top on a 3 × 6 grid over the west strip with
seven more. The grids stretch with the outlines, to cells of about 26.6 ×
21.9 um in the partition and about 30.5 × 32.0 um at the top. In the
partition the grid's north rows fall on the bank row, where no group fits
in a channel's 5.7 um of rows (a group's four flops take 5.7 um with their
gaps), so those groups stand under the row at the grid's columns, which fall
on the bank halves, and the count table's registers high in a channel were
39.7 um from the nearest (partition run P9). The derivative's partition
therefore has one group below each bank channel, anchored at its bank's
read select register, which stands in the channel, and its grid has three
rows instead of four, since the fourth had stood just above the third below
the bank row (``flow/core_filter_rf64/spares.tcl``): 15 grid groups, six at
the control logic and four at the channels, 25 in all.

=========  ======  =====  ========  ==========  =================
Level      Groups  Cells  Area      Cell area   Farthest register
=========  ======  =====  ========  ==========  =================
partition  25      425    69.6 um²  1.8%        28.6 um
top        25      425    69.6 um²  1.9%        31.0 um
=========  ======  =====  ========  ==========  =================

Distances are Manhattan, from the farthest register to its nearest group's
flops, on partition run P15 and top run T21 (``make spare-tables
VARIANT=rf64``). The top's farthest register,
``u_broadcast_table.g_tag[31].region[13]``, is 1.0 um beyond the 30 um of
release 1.3's plan; on top run T11 the farthest was 29.0 um.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures at SS unless a corner is named, from the partition's sign-off run
DS14 (partition run P15) and the top's DS15 (top run T21), the clean build
of commit 4071527 (record rf64_flat_setup).

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - Target
     - Limit
     - Partition
     - Top
   * - ``clk_mesh`` setup and hold
     - 1.111 ns, 35 ps setup and 10 ps hold uncertainty, 5% OCV
     - setup +19.1 ps, hold +9.8 ps at FF
     - setup +39.8 ps, hold +10.4 ps at FF
   * - Flat timing over both levels
     - setup at SS, hold at FF
     -
     - setup +24.6 ps at SS, hold +9.8 ps at FF
   * - Latency
     - snoop at most 7, miss at most 6 cycles
     -
     - 6 and 5
   * - Throughput
     - 1,000 snoops, misses and updates per 1,000 cycles, updates deferred
       only by a bank conflict with a snoop
     -
     - 1,000 of each in the workload run; update port wait 0 cycles, and
       the bound of section Update
   * - Skew and insertion, flat
     - at most 100 ps and 595 ps
     -
     - 83.4 ps and 502.1 ps (latest sink)
   * - Die area
     - at most 12,600 and 76,300 um²
     - 12,189 um²
     - 73,951 um²
   * - Utilization
     - 48%
     - 49.4%
     - 71.5% (strips and channels)
   * - Global route overflow
     - none, bank row ends and corridors
     - none
     - none
   * - SLVT share
     - at most 25% of cells
     - 8.1%
     - 3.9%
   * - Static drop
     - 0.5% and 1.5%, each half at 0.94 mW
     - 0.26%
     - 1.17%, each partition at 14.81 mW
   * - Power (TT, workload run)
     -
     - 14.81 mW
     - 70.35 mW, the partitions included
   * - Hold delay cells
     - at most 7,666 in the block
     - 606
     - 3,453, 5,877 in the block
   * - Cells, placed
     - 44,000 and 32,000
     - 25,049
     - 25,298
   * - Macros
     - 8 and 2, 34 in the block
     - 8
     - 2, and the four partitions
   * - Manufacturability rules
     - no violation
     - none
     - none
   * - Router DRC, DRC, LVS
     - clean
     - clean
     - clean

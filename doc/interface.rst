Region snoop filter: interface
================================

The snoop filter sits between the cluster's mesh stop on its west side and the
four private L2 controllers on its east side. It answers every snoop from the
mesh within a fixed response slot, forwards a snoop to an L2 only when that
core caches the region, and sends a miss straight to memory when the region is
known to be cached by no other core. This page gives everything that can be
seen at the ports and in the registers. It is written so that a testbench can
be built from it alone.

All times are in ``clk_mesh`` cycles unless a clock is named. Cycle *s* is the
cycle in which a transfer is valid at a port.

Clocks and resets
-----------------

=============  ===========  ==============================================
Clock          Period       Logic
=============  ===========  ==============================================
``clk_mesh``   1.111 ns     everything except the ring node
``clk_ring``   10 ns        ring node, ring side of the register bridge
=============  ===========  ==============================================

The two clocks are asynchronous. In scan shift both run at 100 MHz.

``rst_mesh_n`` and ``rst_ring_n`` are asynchronous, active-low inputs. Each is
synchronized in its own domain by two flops and then used as a synchronous
reset, so a reset takes effect two or three cycles of its clock after the pin
falls, and ends two or three cycles after the pin rises.

==============  ================================  ============================
Reset           Minimum low time                  Why
==============  ================================  ============================
``rst_mesh_n``  32 ``clk_mesh`` cycles (35.6 ns)  synchronizer, the six-cycle
                                                  snoop pipeline, and two
                                                  ``clk_ring`` cycles for the
                                                  ring side to see the reset
``rst_ring_n``  4 ``clk_ring`` cycles (40 ns)     synchronizer and the bridge
                                                  handshake
==============  ================================  ============================

The cluster number is taken from the static strap pins ``cluster_number[4:0]``,
so no reset can lose it. Cores of this cluster have the global core numbers
``4 * cluster_number + c`` for local core *c* = 0 to 3.

Mesh reset
~~~~~~~~~~

A mesh reset is a cluster reset: the L2 controllers and the mesh stop's side of
the west channels are reset with it. It clears the region tables, the
broadcast table, the queues, the credit counters, the statistics and the error
flags, and sets ``CONTROL`` to its reset value. It leaves the ring node alone.

* Until the reset takes effect, two or three cycles after ``rst_mesh_n``
  falls, the ports accept transfers as usual. A snoop accepted then gets its
  slot in *s* + 6 with *region present* 1, and nothing else of these
  transfers has an effect after the reset.
* Snoops accepted in the six cycles before the reset still get their response
  slot (see `Response slot`_). If ``rst_mesh_n`` falls after a snoop is accepted
  and before its slot, the slot still comes in cycle *s* + 6 with *response
  valid* 1. Its *region present* bit is 1, which is always safe, or its normal
  value when the snoop had already passed its zero test. A slot whose snoop
  came one or two cycles before the fall is always answered 1.
* After the reset ends, each partition clears its count table by a sweep of
  128 cycles, one row of all four banks per cycle.
* Sixteen cycles after the sweep ends, every mesh-domain receiver starts to
  return credits (see `Credits`_). Before that, no input accepts a transfer.
* Each reset toggles the reset epoch, which is sent in every request and echoed
  by every hint. The epoch register itself has no reset.
* For ``HINT_LIFETIME`` = 1024 cycles after the first credit pulse, every broadcast
  is sent untracked. This bounds the life of a hint owed from before the reset,
  so that even two resets close together (which bring the epoch back to its
  old value) cannot let an old hint allocate a region. The mesh must deliver a
  hint within 1024 cycles of its broadcast.

Ring reset
~~~~~~~~~~

A ring reset alone leaves filtering, the statistics and the control registers
untouched. It drops a register access in flight: the access gets no response.
The ring node's buffers and credit counters are cleared, and the ring input
returns its credits 16 ``clk_ring`` cycles after the reset ends.

``rst_ring_n`` must reset every ring node of the chip together, with the low
times of all nodes overlapping by at least the minimum above. A node reset alone
would lose the packets in its buffer and would give its upstream neighbour a
second set of credits, so the ring does not support it.

While the mesh side is in reset, as seen by the ring node through a two-flop
synchronizer, the ring node answers an access to this node with an error
response. After its own reset the mesh side of the bridge acts only on a
request that it has first seen low.

Ports of ``snoop_filter``
-------------------------

Every data channel is valid/credit: a transfer happens in each cycle in which
valid is 1, and the sender may only send while it holds a credit.

============================  =====  =====  =====================================
Port                          Width  Dir    Edge and use
============================  =====  =====  =====================================
``clk_mesh``                  1      in     west, mesh clock
``rst_mesh_n``                1      in     west, mesh reset, active low
``cluster_number``            5      in     west, static strap
``mesh_snoop_valid``          1      in     west, snoop from the mesh stop
``mesh_snoop_data``           80     in     west, snoop flit
``mesh_snoop_credit``         1      out    west, credit pulse to the mesh stop
``mesh_request_valid``        1      out    west, request to the mesh stop
``mesh_request_data``         80     out    west, request flit with response slot
``mesh_request_credit``       1      in     west, credit pulse from the mesh stop
``mesh_hint_valid``           1      in     west, hint from the mesh stop
``mesh_hint_data``            24     in     west, hint flit
``mesh_hint_credit``          1      out    west, credit pulse to the mesh stop
``l2_N_miss_valid``           1      in     east, miss from L2 *N*
``l2_N_miss_data``            80     in     east, miss flit
``l2_N_miss_credit``          1      out    east, credit pulse to L2 *N*
``l2_N_snoop_valid``          1      out    east, snoop to L2 *N*
``l2_N_snoop_data``           80     out    east, snoop flit, unchanged
``l2_N_snoop_credit``         1      in     east, credit pulse from L2 *N*
``l2_N_update_valid``         1      in     east, fill or evict update from L2 *N*
``l2_N_update_data``          40     in     east, update flit
``l2_N_update_credit``        1      out    east, credit pulse to L2 *N*
``clk_ring``                  1      in     north, ring clock
``rst_ring_n``                1      in     north, ring reset, active low
``ring_in_valid``             1      in     north, packet from the upstream node
``ring_in_data``              44     in     north, ring packet
``ring_in_credit``            1      out    north, credit pulse upstream
``ring_out_valid``            1      out    north, packet to the downstream node
``ring_out_data``             44     out    north, ring packet
``ring_out_credit``           1      in     north, credit pulse from downstream
``scan_en``                   1      in     south, scan shift enable
``scan_in``                   21     in     south, scan chain inputs
``scan_out``                  21     out    south, scan chain outputs
============================  =====  =====  =====================================

*N* is 0 to 3. Core 0 is north-east, core 1 south-east, core 2 north-west and
core 3 south-west. The east ports of one core are grouped, core 0 northmost.
Scan chains ``[4p+3:4p]`` belong to partition *p*, ``[19:16]`` to the top's
``clk_mesh`` flops and ``[20]`` to its ``clk_ring`` flops.

Flits
-----

Reserved input bits must be zero. They are not read.

Snoop (``mesh_snoop_data`` and ``l2_N_snoop_data``, passed on unchanged):

=========  ===============================================
Bits       Field
=========  ===============================================
[45:0]     line address; the region is [45:8]
[49:46]    opcode (not interpreted)
[56:50]    source core, 0 to 95
[66:57]    snoop ID (not interpreted)
[79:67]    attributes (not interpreted)
=========  ===============================================

Miss (``l2_N_miss_data``):

=========  ===============================================
Bits       Field
=========  ===============================================
[45:0]     line address; the region is [45:8]
[49:46]    opcode (not interpreted)
[59:50]    L2 transaction ID
[67:60]    attributes (not interpreted)
[79:68]    reserved
=========  ===============================================

Request (``mesh_request_data``):

=========  ===============================================
Bits       Field
=========  ===============================================
[67:0]     miss fields [67:0], unchanged
[68]       reset epoch
[70:69]    local core that missed
[71]       broadcast: 1 sends a snoop to every cluster, 0 goes to memory
[72]       tracked: a hint is expected for this broadcast
[77:73]    broadcast table index, valid when tracked is 1, else 0
[78]       response valid (see `Response slot`_)
[79]       region present, valid when response valid is 1, else 0
=========  ===============================================

When ``mesh_request_valid`` is 0, bits [77:0] are 0 and bits [79:78] still
carry the response slot.

Hint (``mesh_hint_data``):

=========  ===============================================
Bits       Field
=========  ===============================================
[4:0]      broadcast table index
[5]        not shared: no other core in any cluster caches the region
[15:6]     L2 transaction ID echo
[17:16]    core echo
[18]       epoch echo
[23:19]    reserved
=========  ===============================================

Update (``l2_N_update_data``):

=========  ===============================================
Bits       Field
=========  ===============================================
[37:0]     region
[39:38]    operation: 01 fill, 10 evict; 00 and 11 are
           dropped and counted in ``UPDATES_DROPPED``
=========  ===============================================

Ring packet (``ring_in_data`` and ``ring_out_data``):

=========  ===============================================
Bits       Field
=========  ===============================================
[31:0]     data: write data, or read data in a
           response; not interpreted in a read
[36:32]    register address
[41:37]    hop count
[43:42]    type: 0 read, 1 write, 2 response, 3 error
=========  ===============================================

Credits
-------

The sender of a channel starts from zero credits after its reset and holds one
credit per credit pulse received. It spends one per transfer. The receiver
returns one credit pulse per free entry of its buffer, at most one pulse per
cycle, starting 16 of its own cycles after its reset and initialization end.
That is longer than the worst reset release skew between the two ends, which
must be at most 15 of the receiver's cycles, so a credit is never lost to a
sender that leaves reset late. After a mesh reset the first pulse comes in the
144th cycle after the synchronized reset ends, which is 146 or 147 cycles
after ``rst_mesh_n`` rises. After a ring reset it comes 18 or 19 ``clk_ring``
cycles after ``rst_ring_n`` rises.

=======================  ========  ===========================================
Channel                  Credits   Notes
=======================  ========  ===========================================
``mesh_snoop``           16        returned when all four cores have finished
                                   with a snoop (withheld, or sent east)
``mesh_hint``            4         returned as the hint is processed
``l2_N_miss``            4         returned when the miss is searched
``l2_N_update``          6         one falls due when the update reads its
                                   bank, or in the cycle after a dropped
                                   update is accepted, and pulses go out as
                                   `Counts`_ states
``ring_in``              2         returned as a packet leaves the buffer
=======================  ========  ===========================================

The block never sends ``mesh_request``, ``l2_N_snoop`` or ``ring_out`` without a
credit from the far end. The response slot in ``mesh_request_data[79:78]``
needs no credit. The far ends may hold at most 31 credits of ``l2_N_snoop``
and of ``mesh_request``, and at most 3 of ``ring_out``. After a credit pulse in
cycle *c*, the block sends at the earliest in cycle *c* + 2 on ``l2_N_snoop``
and *c* + 3 on ``mesh_request``. While valid is 0, ``ring_out_data`` holds its
last packet and ``l2_N_snoop_data`` has no meaning.

Snoops
------

A snoop accepted in cycle *s* goes to all four partitions. For each local core
*c* it is sent to ``l2_c_snoop`` unless

* core *c*'s count for the snoop's index is zero (see `Counts`_), or
* its source is core *c* of this cluster (rule 4: never sent back to its
  source).

With ``CONTROL.filter_enable`` 0 the count is not looked at: the snoop goes to
every core except its source, and the region bit is 1.

Snoops leave every ``l2_c_snoop`` port in the order in which they were
accepted. Without credit stalls, the first cycle in which a snoop can be valid
at ``l2_c_snoop`` is *s* + 6.

Response slot
~~~~~~~~~~~~~

The response to the snoop accepted in cycle *s* is in
``mesh_request_data[79:78]`` in cycle *s* + 6 exactly (``RESPONSE_LATENCY`` = 6).
Bit 78 is 1 for a slot that answers a snoop and 0 otherwise. Bit 79, the region
present bit, is 1 exactly when one of these holds, with counts as a snoop sees
them under `Counts`_:

* some local core other than the snoop's source has a non-zero count for the
  snoop's index, or
* the broadcast table holds a live broadcast of a local core other than the
  snoop's source to the snoop's region, or
* filtering is off, or the snoop was cut by a mesh reset.

A broadcast granted in cycle *g*, whose hint is at the port in cycle *h*,
counts as live for the snoops of cycles *g* + 1 to *h* + 2. For a request
that is valid at ``mesh_request`` in cycle *x* and waited for no credit, *g*
is *x* − 2.

Counts
------

Each partition holds 2,048 16-bit counts, indexed by the hash

``index = region[10:0] ^ region[21:11] ^ region[32:22] ^ region[37:33]``

(the last term zero-extended). Index bits [1:0] select the bank, [8:2] the row
and [10:9] the 16-bit lane. A fill adds one and an evict subtracts one; a count
saturates at 0 and at 65,535. Two regions with one index share a count, which
only ever makes the filter forward more snoops.

A snoop accepted at the west port in cycle *s* sees every fill accepted at the
core's update port in cycle *s* + 1 or earlier: a fill counts as a non-zero
count from the cycle in which it is accepted until it has been written, and
through the written count after that. Whether a fill accepted in cycle *s* + 2
or *s* + 3 is seen is free, and a fill accepted later is not seen. An update
is written at the end of the second cycle after it reads its bank, and a snoop
accepted in cycle *s* reads its bank in *s* + 2, so the snoop sees exactly the
evicts that read their bank in *s* − 1 or earlier. An unseen evict leaves the
higher count, which can only forward the snoop to a core that no longer needs
it.

Every snoop accepted at the west port in cycle *s* reads its bank in all four
partitions in *s* + 2, whether filtering is on or off and whatever its source.

Each core's updates wait in a queue of twelve, oldest first. Bank *b* holds
the indices whose bits [1:0] are *b*, and each bank takes at most one update
of the core in each cycle. In cycle *t* a queued update reads its bank unless

* the snoop accepted at the west port in cycle *t* − 2 reads the same bank
  (snoops always have a bank's read port first), or
* an older update of its core for the same bank is still in the queue.

So in each cycle every bank that the snoop does not read takes the oldest
queued update for it, and up to four updates of a core read in one cycle. An
update accepted in cycle *u* reads its bank in *u* + 1 unless the snoop of
*u* − 1 reads that bank or an older update of its core for that bank is still
queued, and an update that waits reads in the first cycle in which neither
holds. An update with operation 00 or 11 never enters the queue. Updates of
one core to one bank, and so to one index, are applied in the order in which
they were accepted, and in the queue an update never waits for an update to
another bank. A held fill counts as non-zero throughout.

Update credits. The L2 starts from no credit at a mesh reset and holds at most
six. Let *H*\ (*t*) be the L2's credits at the end of cycle *t*: the
``l2_N_update_credit`` pulses of cycles up to *t* less the updates sent in
cycles up to *t*, whatever their operation. Let *Q*\ (*t*) be the core's
updates in the queue at the end of cycle *t*: those accepted with operation 01
or 10 in cycle *t* or earlier that have not read their bank by the end of
*t*. With cycle 0 the first cycle in which the partitions' synchronized reset
is high, ``l2_N_update_credit`` pulses in cycle *t* + 1, for *t* ≥ 143,
exactly when

* *H*\ (*t*) < 6, and
* *H*\ (*t*) + *Q*\ (*t*) < 12.

So the credit pulses at most once a cycle, the queue never holds more than
twelve updates, and an update with operation 00 or 11 frees its credit in its
own cycle. After a mesh reset the credits pulse in cycles 144 to 149, and go
on as the L2 spends them.

Updates held by snoops to their bank take queue entries and leave the L2 its
credits for the other banks. Only a run of held updates longer than the queue
absorbs leaves the L2 without a credit (Region snoop filter: specification,
section Update, gives the bound).

Misses and requests
-------------------

The partition searches a core's miss in its region table. A miss that hits an
entry is sent as a direct request (broadcast 0, tracked 0), which the home
serves from memory. Any other miss is sent as a broadcast. The four cores' misses
are arbitrated round robin, one per cycle. The block takes one miss per cycle
from the four ports together under every mix of ports and of direct and
broadcast misses. With ``mesh_request`` credits in hand, a miss accepted in
cycle *m* on a port with no older miss waiting is valid at ``mesh_request`` by
*m* + 8, whatever the other ports send.

Without contention, a miss accepted at ``l2_c_miss`` in cycle *m* is valid at
``mesh_request`` in cycle *m* + 5.

A broadcast is tracked, and takes a broadcast table entry whose index is in
the request, unless

* all 32 entries are live,
* the same core already has a live entry for the same region (rule 10), or
* ``CONTROL.allocate_enable`` is 0, or
* it is within ``HINT_LIFETIME`` of a mesh reset.

No miss ever waits for a table entry. Requests of one core leave in the order
in which its misses were accepted. ``CONTROL.allocate_enable`` only stops new
broadcasts from being tracked: the hint of an entry that is already live is
processed as below and can still allocate its region.

The west edge is the ordering point. A request and a snoop that cross it in the
same cycle are ordered request first.

Demotion
~~~~~~~~

A direct request of core *c* is sent only for a region that a hint allocated
to core *c*, and no direct request crosses the west edge after one of these
has crossed it, later than the broadcast whose hint allocated the region:

* a snoop to its region from any core other than the missing core, or
* a broadcast to its region of another local core.

A direct miss that such a snoop or broadcast may have overtaken is sent as a
broadcast instead, tracked if it has not yet passed table allocation and
untracked otherwise. Only such a snoop or broadcast that crosses before the
request can demote it. A demotion is never wrong, only slower. With ``CONTROL.direct_enable`` 0 every miss is sent as a broadcast and
is tracked by the usual rules.

Hints and the region table
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hint names a broadcast table entry. A hint at the port in cycle *h* is
processed in cycle *h* + 3, when its credit returns and its allocation leaves
for the partition. It is dropped and counted in
``HINTS_DROPPED`` if the entry is not live, if its transaction ID, core or
epoch echo differ from the request sent, or if the entry is marked. Otherwise,
with *not shared* 1, the region is allocated in the region table of the core
that missed; with *not shared* 0 nothing is allocated. Either way the entry is
freed. A hint whose echo fields match a live entry frees it even when the
entry is marked. A hint with a wrong echo leaves the entry live. A second hint
to an entry freed in the same cycle finds it not live and is dropped.
A dropped hint sets ``ERRORS[1]``. One whose entry is not live, or whose
transaction ID, core or epoch echo differs, matched no live entry and also
sets ``ERRORS[2]``, whether or not the entry is marked. Only a hint that
matches a live entry and is dropped for its mark leaves ``ERRORS[2]`` clear.
Both bits and ``HINTS_DROPPED`` change at the end of cycle *h* + 3, so a
register access performed in cycle *h* + 4 or later reads them. A write 1 to
clear of ``ERRORS`` performed in *h* + 3 leaves the new bits set, while a
clearing write of ``HINTS_DROPPED`` in *h* + 3 wins over its increment.

Hints owed from before a mesh reset come back with the old epoch, or find
their entries gone, so they set ``ERRORS[2]`` too. They arrive within
``HINT_LIFETIME`` cycles of their broadcasts, which is before tracking starts
again (see `Mesh reset`_). Software that wants ``ERRORS[2]`` to mean a mesh
fault clears it once tracking has started, 1,170 or 1,171 cycles after
``rst_mesh_n`` rises.
``HINT_LATENCY_MAX`` takes the hint's cycle at the port minus its request's
cycle at the port, for every live hint whose echo fields match.

An entry is live from the cycle after its broadcast is granted, which is one
or more cycles before the request crosses the west edge, until its hint is
processed. An entry is marked when, while it is live, a snoop to its region from a core
other than the entry's core crosses the west edge, or a broadcast to its region
of another local core is granted (which is before it crosses). The hint of
cycle *h* reads the mark as it stands at the start of *h* + 3, which takes
snoops up to cycle *h* + 1 and broadcasts granted up to *h* + 1. So a hint is
dropped if such a snoop or broadcast passed between its broadcast and the
hint. A snoop that crosses in *h* + 2, or a broadcast granted then, reaches
the partition together with the allocation and drops it there, uncounted, as
below, and a later one removes the new entry.

Every snoop invalidates the entries for its region in all four region tables,
and every broadcast of core *c* invalidates them in the other three. A
snoop or broadcast and an allocation to the same region that reach a partition
together are ordered snoop first, so the allocation is dropped. Such a drop is
not counted in ``HINTS_DROPPED``. An allocation of a region that the table
already holds makes no second entry. A snoop whose source is local core *c*
also invalidates core *c*'s own entry for its region. The mesh sends the echo
of a broadcast before its hint, so the echo never removes the entry that the
hint allocates.

Each region table holds 48 entries. An allocation takes the lowest-numbered
free entry. When the table is full it replaces entries 0, 1, 2 and so on in
turn, from entry 0 after a mesh reset, wrapping after 47.

Control registers
-----------------

Registers are reached over the ring. A read or write packet whose hop count is
0 is consumed by this node. Any other read or write packet is forwarded with
its hop count decremented, and response and error packets are forwarded
unchanged. The node answers a read with a response packet that carries the
register's value and a write with a response packet whose data is 0; both keep
the register address and have hop count 0. An access to an address not listed
reads 0 and ignores writes, and bits not listed read 0. While the mesh side is
in reset the node answers an access with an error packet (type 3, data 0, hop
count 0, the access's register address), and the access has no effect.
Registers answer normally during the count table sweep. The node's own response goes out ahead of forwarded
packets. An access that waits for the register bridge holds the packets behind
it in the input buffer. A write cut by a ring reset may or may not take
effect.

The node takes an access from the head of its buffer in the cycle after it
arrives at the earliest. An access taken in ``clk_ring`` cycle *t* is
performed in the ``clk_mesh`` cycle that starts at the second ``clk_mesh`` edge
after the ``clk_ring`` edge that starts *t* + 1 (the third, when those two edges
coincide), and its answer is ready to leave in *t* + 4 and is at ``ring_out`` in
*t* + 5. The node then takes its next access in *t* + 7 at the earliest.
When a mesh reset starts during an access, the next access can be taken
sooner and is answered with an error. An access taken while the mesh side is seen in reset is answered with an error at
``ring_out`` in *t* + 2, and the next access can be taken in *t* + 2.

So without contention (the input buffer empty, no access in progress, and from
*r* to *r* + 5 a ``ring_out`` credit held and no packet to forward), a read or
write at ``ring_in`` in cycle *r* is answered at ``ring_out`` in *r* + 6, and a
second access that arrived behind it is answered in *r* + 13, seven cycles
after the first. An access performed less than two ``clk_ring`` cycles
before the mesh reset takes effect can be answered with an error instead, and
the reset then clears whatever it did. An earlier one is answered normally.
One taken just before the mesh side is seen in
reset can get its error answer in *r* + 4 to *r* + 6.

=======  ====================  ======  ======  ==================================
Address  Name                  Bits    Reset   Meaning
=======  ====================  ======  ======  ==================================
0        ``CONTROL``           [0]     1       filter_enable
\        \                     [1]     1       direct_enable: 0 sends every miss
                                               as a broadcast
\        \                     [2]     1       allocate_enable
1        ``CLUSTER``           [4:0]   strap   cluster number, read only
2        ``ERRORS``            [0]     0       an update was dropped
         (write 1 to clear)
\        \                     [1]     0       a hint was dropped
\        \                     [2]     0       a hint matched no live entry
3        ``UPDATES_DROPPED``   [15:0]  0       count of dropped updates
4        ``HINTS_DROPPED``     [15:0]  0       count of dropped hints
5        ``HINT_LATENCY_MAX``  [11:0]  0       longest broadcast-to-hint time in
                                               cycles, from the payload's send
                                               time
8+c      ``WITHHELD_c``        [15:0]  0       snoops withheld from core *c*
12+c     ``DIRECT_c``          [15:0]  0       direct requests of core *c*
16+c     ``BROADCAST_c``       [15:0]  0       broadcasts of core *c*
=======  ====================  ======  ======  ==================================

Statistics counters saturate and are cleared by a write. A clearing write
wins over an increment in the same cycle, and a new error wins over a
write-1-to-clear of its flag. ``WITHHELD_c`` counts only snoops withheld for a
zero count, not those from core *c* itself nor slots cut by a reset. All registers are in
the ``clk_mesh`` domain and are reset by the mesh reset only.

``WITHHELD_c`` changes at the end of the slot cycle *s* + 6, ``DIRECT_c`` and
``BROADCAST_c`` at the end of the cycle in which the request is valid, and
``UPDATES_DROPPED`` and ``ERRORS[0]`` at the end of *u* + 1 for an update
accepted in *u*. An access performed in a later cycle reads the change.

A write to ``CONTROL`` performed in cycle *P* sets ``filter_enable`` for the
snoops accepted from *P* + 1, ``direct_enable`` for the misses granted from
*P* + 1 and ``allocate_enable`` for the broadcasts granted from *P*. A miss is
granted at least two cycles before its request is valid.

Memories
--------

======================  ==================  =========  ===============================
Macro                   Use                 Instances  Wrapper
======================  ==================  =========  ===============================
``fakeregfile_128x64``  count table bank    16         ``ram_128x64``
``fakeregfile_32x46``   broadcast payload   2          ``ram_32x46``
======================  ==================  =========  ===============================

The broadcast payload holds, for each table entry, the request as sent
(80 bits) and its send time (12 bits of a free-running cycle counter).

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every flop is a
scan flop, chains never mix the two clocks, and every clock gate passes the
clock while ``scan_en`` is 1.

The 64-row derivative
---------------------

Release 2.1 builds each count table bank from two ``fakeregfile_64x64``
register files (32 in the block) instead of one ``fakeregfile_128x64``.
Nothing of this shows at the ports. The derivative has the same ports,
widths, edges, clocks, resets, cycle timing, credits, flits and registers,
and every statement on this page holds for it as written. Only the block's
outline and the positions of its pins differ. Each pin stays on its edge, and
the pins keep their order along each edge. The positions are in the
derivative's pin tables (Region snoop filter: integration notes, section The
64-row derivative).

Region snoop filter: design review
==================================

The plan was reviewed before any design work by working concrete cases through
it. Findings R1 to R12 come from the review of the first architecture, S1 to
S4 from a second review of the plan, and S5 was found while the specification
was written. T1 to T11 come from a review of the miss path change after RTL
freeze (the region table's invalidation port), made from the requirements and
the specification alone before the change's RTL. U1 to U14 come from a
review of the count table's update issue change after release 1.0.1 (each
bank takes its oldest waiting update), made the same way from the
requirements and the specification alone before its RTL. W1 to W11 come from
a review of ``ERRORS[2]`` and of the ring node's stated access timing (release
1.4), made from the requirements and the documents before the new bit's RTL,
with a bench of the reviewer's own to confirm each case. X1 to X6 come from a
review of the 900 MHz grade's closure plan (Region snoop filter:
specification, section The 900 MHz grade), made from the requirements, the
plan, the clock, tree and power sections and the locked limits alone, for
failures against the budgets. D1 to D5 come from a review of the 64-row
derivative's plan (Region snoop filter: specification, section The 64-row
derivative), made from the requirements, the plan, release 2.0's figures and
the derivative's draft limits alone, for faults in operation, at limits and
mode changes, and against the budgets. Each row gives the failing case, its
severity, the fix now in Region snoop filter: specification, and what
covers it.

The logic rows are covered by the testbench's twelve runs in Verilator, the
runs of the sign-off bench check (Testbench of snoop_filter, section Runs), and
by the two protocol models (Protocol models, section Results). Every one of
those runs passes, and each model run with a fix removed finds the fault named
in its row. The layout rows (R6, R7, R11, R12 and S4) are filled in from the
run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - Core 0 holds an entry for region R. A snoop from another core crosses
       in cycle *s* and removes the entry only at the end of *s* + 3, so a
       miss of core 0 searched in *s* + 1 to *s* + 3 still hits and leaves
       direct after the snoop. Misses in the channel or one stage from the
       port pass uncompared too.
     - serious
     - Ordering is by the west edge, with a request first when both cross in
       one cycle. Every qualifying snoop is compared with every direct miss
       from its search to the port, through a four-cycle history and a
       compare of the raw west input with every held miss.
     - ``test=ordering`` (a snoop at every offset from three cycles
       before to six after the miss) passes. The pipeline model passes, and
       finds an order fault with any one of its eight compares or bypasses
       removed. The message model finds R1 without the demotion.
   * - R2
     - Core 1 broadcasts to R. Core 0 holds R and its miss one cycle later
       leaves direct, long before the echo of core 1's broadcast returns, so
       memory answers core 0 while core 1 owns the line.
     - serious
     - A local broadcast acts from its grant on the other three cores. It
       invalidates their entries on the invalidation lane, marks their
       broadcasts and demotes their direct misses.
     - ``test=ordering`` (two local cores on adjacent cycles, with and
       without an entry) passes. The message model finds R2 without rule 7.
   * - R3
     - A mesh reset comes while entry 0 is in flight with transaction ID 0.
       The first broadcast after the sweep gets entry 0 and ID 0 again, and
       the old hint allocates the new region as not shared.
     - serious
     - A reset epoch in the request, echoed by the hint. A hint of the old
       epoch is dropped and counted. S2 closes the case of two resets.
     - ``test=hints`` (a mesh reset, and two close together, with tracked
       broadcasts in flight and their hints returned after it) passes.
   * - R4
     - Two neighbours leave reset one cycle apart. The receiver's first
       credit reaches a sender still in reset and is lost, and a one-entry
       link is dead.
     - serious
     - Every receiver starts its credits 16 of its own cycles after its reset
       and initialization end, longer than any release skew.
     - ``test=resets`` (each reset released with the far end late by
       every skew from 0 to 15 of its cycles, then every credit counted)
       passes.
   * - R5
     - Snoops accepted in the six cycles before a mesh reset reach their
       response slot after the pipeline is cleared, and the home never gets
       their responses.
     - serious
     - The response slot tracker keeps shifting through the reset, and owed
       slots answer with the region present.
     - ``test=mesh_reset`` (the pin falling in each cycle of a snoop's
       pipeline and after six snoops back to back) passes.
   * - R6
     - The east column of partitions leaves a 12 um channel mouth of 437 M4
       and M6 tracks for 824 east ports, and the central channel would carry
       412 L2 wires on 328 tracks.
     - serious
     - A 10 um east port strip over the whole height, and a 30 um M6 corridor
       in every partition for the L2 buses of cores 2 and 3 and the hub buses
       of cores 0 and 1.
     - The track budget is in the specification, section Track budget. The
       top's global route ends with no overflow, and the corridors carry 37
       to 51% of their free tracks (top runs 03 and 06, records
       snoop_filter_01 and snoop_filter_04).
   * - R7
     - The macros' Liberty charges about 4.3 mW each at 800 MHz, and the locked
       macro power is added on top of it, so drop would be judged at four to
       five times the stated power.
     - serious
     - Power and drop runs use a Liberty view written at run time without the
       macros' internal energy.
     - The partition's sign-off power counts its four banks at 4.80 mW, 1.2 mW
       each, and the top's each payload macro at 0.6 mW (partition run S9,
       top run S6).
   * - R8
     - The cluster number was a register cleared by a mesh reset, and credits
       return before a ring write restores it, so another cluster's core 1 is
       taken as the local core 1 and its snoop withheld.
     - minor
     - Static strap pins ``cluster_number[4:0]``.
     - ``test=cluster`` with ``+cluster=4`` and ``+cluster=22`` (the strap
       read back across a mesh reset, snoops from the same core number of
       every other cluster) passes.
   * - R9
     - The ring node's view of the mesh reset is a second crossing. If the
       mesh reset ends first, a request can be both performed and answered
       with an error.
     - minor
     - The reset state is a listed crossing, and the mesh side acts only on a
       request that it has first seen low.
     - ``test=ring`` (the mesh reset released in each ring cycle of a
       write, and the mesh and ring resets falling in each cycle of a read)
       passes.
   * - R10
     - A core that misses eight lines of a new region on eight cycles takes
       eight broadcast entries and allocates eight region table entries for
       one region.
     - minor
     - A broadcast to a region that its own core already has live goes
       untracked, and an allocation makes no second entry.
     - ``test=ordering`` (one core streaming eight misses through a
       region takes one entry) passes.
   * - R11
     - The partition was sized from synthesized area. With 8 to 24% growth to
       routing, the 115 × 77 um core would end at 50 to 56%.
     - minor
     - The core is sized from routed area (121 × 81 um) and set again from the
       measured routed area at RTL freeze.
     - The routed partition reads 47.7% utilization on a 122.256 × 80.46 um
       core, set again after the invalidation port (partition run S9, record
       core_filter_09).
   * - R12
     - An insertion split of 250 ps and 300 ps reaches about 603 ps with the
       5% derate and the port driver, over 595 ps.
     - minor
     - 230 ps at the top and 290 ps in the partition.
     - Flat insertion over both levels is 473 ps at SS, under 595 ps, and
       the flat skew 78 ps, under 100 ps (scripts/clock_report.tcl on top
       run S6, every mode at SS, TT and FF).
   * - S1
     - Snoops to other regions every cycle keep each partition's snoop port
       busy. Core 1's broadcast to R must remove core 0's entry for R, but
       the only free port is core 0's miss port, and a delayed invalidation
       lets core 0's misses leave direct after the broadcast.
     - serious
     - Local broadcasts are searched on the miss port ahead of misses, through
       an invalidation lane captured in the same register as snoops and
       allocations.
     - The pipeline model, with a snoop free to come in every cycle,
       passes, and finds an order fault without the local broadcast's lane.
       ``test=ordering`` (every region table entry removed by local
       broadcasts) and ``test=workload`` (a snoop and a miss on every port
       each cycle) pass.
   * - S2
     - A second mesh reset during the sweep brings the epoch back to its old
       value. An old hint then matches a new broadcast with the same index, ID
       and epoch, and allocates a region that another cluster caches.
     - serious
     - Broadcasts are untracked for ``HINT_LIFETIME`` after every mesh reset,
       and the mesh must deliver every hint within that time.
     - ``test=hints`` (two mesh resets close together, the old hints
       returned after them) passes. The message model finds S2 without the
       quiet time after a mesh reset.
   * - S3
     - A ring reset of one node alone loses the packets sent to it and gives
       its upstream neighbour a second set of credits, while its own sender
       restarts at zero and the downstream node never resends its credits.
       The ring stops.
     - serious
     - No logic change. The interface requires every ring node to be reset
       together, with overlapping low times, and a node reset alone is not
       supported.
     - The bench resets its ring nodes with the block, and ``test=ring``
       and ``test=random +seed=1`` (ring resets in mid-traffic) pass. A node
       reset alone is not run.
   * - S4
     - The top's drop run loads only the two payload macros. The sixteen banks
       and most cells sit inside the partitions, which are abstracts at the
       top, so the top can pass 1.5% with most of its load missing.
     - serious
     - The top's drop run loads each partition with its measured power, banks
       included, and the flow's own run stops when that figure is missing.
     - Each partition draws its 10.44 mW in the top's drop run, which reads
       1.30% on VDD and 1.14% on VSS against 1.5% (top run S6, record
       snoop_filter_07).
   * - S5
     - The invalidation lane has priority on a partition's miss port. When the
       other three cores broadcast back to back, their invalidations take
       partition *p*'s port in every cycle, so a miss of core *p* whose input
       buffer at the top is empty is never searched until the streams stop.
     - serious
     - First fixed by a broadcast hold, which cost throughput (748 misses
       per 1,000 cycles on the worst mix). Since the change after RTL freeze
       the invalidation lane has a search port of its own in each partition,
       so no miss waits for it, and the hold is gone (see T1 to T11).
     - ``test=workload``: three ports streaming beside a slow fourth, for
       each port in turn and each kind of traffic. Every slow-port miss
       leaves within 8 cycles of acceptance, and no phase falls below 1,000
       misses per 1,000 cycles. On the RTL before the change the run failed
       (748, and waits of 11 cycles).
   * - T1
     - The invalidation port adds about 2,500 cells. On the frozen outline
       the partition's 47.2% grows past 50%, against the 48% target.
     - fault
     - The outline was set again from the routed area (Region snoop filter:
       specification, section RTL freeze): 124.416 × 82.464 um for the
       partition and 353.856 × 176.928 um for the top. Both are larger than
       the outline goals of the freeze.
     - Partition run 09 routed at 50.9% on the frozen outline, run 10 at
       48.1% on the new one. The limits now hold the new outline as the
       die-area goals (10,260 and 62,608 um²), which release 1.0.1 meets.
   * - T2
     - A snoop holds a fill for one cycle and a dropped update arrives in the
       next, so two update credits fall due in one cycle. If one is lost, the
       L2 runs out of update credits after four such cases.
     - fault in the text
     - No credit is lost. Credits now follow the L2's count and the queue
       (twelve entries), at most one pulse a cycle, and a dropped update
       frees its credit in its own cycle (Region snoop filter: interface,
       section Counts).
     - ``test=update_order`` checks every ``l2_N_update_credit`` pulse
       against the model's replay of the queue, with dropped updates mixed
       in, and passes.
   * - T3
     - The interface said a broadcast table entry is live two or more cycles
       before its request crosses; it is one. A snoop at *m* + 3 for a miss of
       *m* then finds no live entry, where a bench written from the text
       expects a mark.
     - text
     - The interface now says one or more cycles. The design's behaviour is
       safe, because that snoop crossed first.
     - ``test=hints``, snoops at *m* + 3 and *m* + 4.
   * - T4
     - The specification's Update section promised that every evict of
       *s* − 2 is seen by snoop *s*, which an older update to the same bank
       can break.
     - text
     - The section now states the interface's exact issue rule.
     - ``test=update_order`` checks the rule at the ports.
   * - T5
     - A fill held by a snoop can then wait without bound behind newer evicts
       to other banks that arrive every cycle, with no snoop on its bank.
     - weakness, found a miss of requirement 3
     - Kept in releases 1.0 and 1.0.1. Since release 1.1 each bank takes its
       oldest waiting update in every cycle that the snoop leaves it, so an
       update waits only for a bank conflict (U1 to U14).
     - ``test=update_order``, held-update phases: extra wait 8 cycles on the
       RTL of release 1.0.1, 0 since.
   * - T6
     - One port streaming alone has no slack in its hub credit loop, and one
       more register on the credit path gives four misses in five cycles.
     - weakness, found real
     - The bench showed 800 misses per 1,000 cycles for one port alone: the
       credit left two cycles after the pop. The top now sends it in the
       cycle after the pop, which closes the loop in four cycles.
     - ``test=workload``, each port alone in every kind of traffic, reads
       1,000.
   * - T7
     - An own miss and an invalidation of one region can now be searched in
       the same cycle, which the models and the bench never tried.
     - weakness
     - The pipeline model's partitions search both in the same cycle. It
       passes, and each removal of a compare or bypass still gives a
       counterexample (Protocol models, section Results).
     - ``make model``; ``test=ordering``, local broadcasts granted from
       σ − 3 to σ + 1 around another core's direct miss.
   * - T8
     - The Sizing section still counted two comparators an entry.
     - text
     - About 240 cells an entry with four compares, and a range of about
       3,800 cells.
     - Synthesis: 18,466 cells against 16,523 before the change.
   * - T9
     - The hub bus still counted the removed output, 236 wires.
     - text
     - 235 wires, 336 free tracks needed at 70%.
     - Track budget table.
   * - T10
     - "A demotion in the grant register by a granted broadcast is an extra
       one" is not the case that occurs: such a miss meets only its
       predecessor's lane entry.
     - text
     - The argument now traces every grant-register demotion to a snoop.
     - The pipeline model's run without the demotion's lane passes.
   * - T11
     - The corridor was drawn as 30 um in the sketch and one table row, and
       34.6 um in the text.
     - text
     - 34.6 um throughout.
     - Floorplan section.
   * - U1
     - The same-bank rule read "an older update waits for the same bank" in
       one place and "is in the queue" in another. In the cycle in which the
       older one reads it no longer waits, so the first wording let a newer
       update to the same bank read beside it.
     - text
     - Every statement now reads "an older update of its core for the same
       bank is still in the queue", which depends on the queue alone.
     - ``test=update_order``, banks pattern: the evict behind the older fill
       reads in the cycle after it.
   * - U2
     - Forwarding did not say which stage wins when both hold the index.
       Three fills to one index in three cycles need the nearer one.
     - text
     - The Update table says the nearer stage is used.
     - ``test=update_order`` and ``test=resets`` (saturation with updates
       back to back).
   * - U3
     - The pending-fill check against the snoop's bank's modify stage can
       never be true, since the snoop itself read that bank in the cycle
       before. The compare would be dead logic and a mutant that no test
       can kill.
     - fault
     - The check covers the queue and the write and after-write stages only,
       and the specification says why the modify stage is empty.
     - The sign-off mutant runs of the changed RTL.
   * - U4
     - The interface never said that every accepted snoop reads its bank,
       with filtering off and from the core itself too, while update timing
       depends on it.
     - text
     - Region snoop filter: interface, section Counts, now says so.
     - ``test=update_order`` and ``test=cluster`` check credits with
       filtering off and own-core snoops.
   * - U5
     - Evict visibility is exact in the interface, and a read and a write of
       one row at the same edge are assumed to return the old row.
     - question
     - Kept exact, since the bench checks it and the project's macro model
       returns the old row. The Memories section states the assumption as
       one that a characterized view must confirm.
     - The bench's exact evict check in every run.
   * - U6
     - An update holds its credit until it reads, so a held update took one
       of the core's four credits, and with an L2 that sends two cycles
       after a pulse the updates to other banks then stalled at the port
       (852 per 1,000 cycles with snoops to random banks, in the reviewer's
       model of the rule).
     - serious
     - The queue has twelve entries and the L2 up to six credits, and a
       credit no longer waits for its update's read, so held updates take
       queue entries instead of credits (U12). The specification derives
       both counts and states the bound that remains.
     - ``test=update_order`` and ``test=workload``; the formal job
       ``count_table_credits`` proves both credit bounds.
   * - U7
     - With four entries at most three updates could read in one cycle, so
       "up to four" could not be tested, and the backlog bound's reason left
       out dropped updates and the credit start.
     - text
     - With twelve entries four updates can read in one cycle, and the text
       says up to four. The credit bounds follow from the two counters
       (the L2's credits, and those plus the queue).
     - ``count_table_credits``: at most six credits and twelve in all, and a
       cover trace with four reads in one cycle; ``test=update_order``
       reads four in one cycle.
   * - U8
     - Credit timing was worded loosely ("at once", "in the order of
       Counts", the credit start's cycle), which can put a bench one cycle
       off.
     - text
     - Counts states the pulse rule in cycles from the L2's credits and the
       queue at the end of each cycle; the first six pulses come in cycles
       144 to 149.
     - The bench's exact credit check from the first pulse after each reset.
   * - U9
     - The text did not say where the read address selects sit or that they
       are not registered, and the snoop's bank must not reach the issue
       logic through the entries' decisions.
     - question
     - Each bank's candidate comes from the queue alone and the snoop's bank
       gates it in the last gate. The Floorplan section places the selects
       in the bank channels, unregistered.
     - Partition run 11: the issue paths have over 50 ps in hand at SS.
   * - U10
     - Three more read-modify-write pipelines add about 1,000 cells to a
       partition with about 200 cells of room at 48%.
     - serious for the outline
     - Synthesized and placed before landing. The partition routed at 50.2%
       on the outline of release 1.0.1, so the outline was set again at 48%
       (record core_filter_11). The two die-area goals stood in the open
       list until the limits took the new outline at release 1.1.1.
     - Partition run 11 at 48.1%.
   * - U11
     - The pipeline model's count path has one bank, so it cannot see two
       updates reading in one cycle.
     - text
     - The count path now has two banks with the new issue rule, each with
       its own stages.
     - ``make model`` (Protocol models, section Results).
   * - U12
     - Under a long snoop stream on one bank no finite queue keeps the other
       banks moving at the port.
     - question
     - Held updates now take queue entries instead of credits: twelve
       entries, up to six credits at the L2, and a pulse whenever the L2
       holds fewer than six and its credits and the queue fewer than twelve.
       Only a run of more than ten held updates leaves the L2 without a
       credit. The specification, section Update, states that bound with
       its figures.
     - ``test=update_order``, port wait pattern: 0 cycles (sign-off goal
       0). ``make update-throughput``: 1,000 in every window of both feeds;
       ``make update-throughput-long`` checks every cycle without a credit
       against the bound.
   * - U13
     - The bench's update cases described the old rule.
     - text
     - ``test=update_order`` holds updates by snoop bursts and by older
       updates, reads three and four updates in one cycle, fills all twelve
       queue slots, and prints ``update_extra_wait_cycles``.
     - ``test=update_order``.
   * - U14
     - Rule 3 of Ordering still said "before it" and "the update pipeline".
     - text
     - It now says *s* + 1 and names the stages that the check reads.
     - Ordering section.
   * - V1
     - Access A finishes while access B waits at the head of the ring input
       buffer. Without the register bridge's release state (top mutant 92),
       B starts one ``clk_ring`` cycle sooner, and the packet behind B and
       B's ``ring_in_credit`` leave one cycle sooner. The bench does not see
       the difference.
     - bench gap
     - None in the RTL. Release 1.4 states the ring node's access timing in
       the interface (section Control registers), and the bench times every
       answer that meets its conditions, with two and three accesses back to
       back in ``test=ring``.
     - ``make proofs``, job ``register_bridge_release``: task
       ``ring_ports_differ`` keeps the trace (A done in ring cycle 0,
       synchronized acknowledge low from cycle 5, ``ring_out_valid`` and
       ``ring_in_credit`` in cycle 7 against 8); task ``mutant_handshake``
       proves the handshake. ``test=ring`` fails on a copy of the RTL with the
       mutant (an access behind another answered in *r* + 11, expected *r* +
       12).
   * - W1
     - After a mesh reset with broadcasts in flight, their hints arrive with
       the old epoch or find their entries gone, and set ``ERRORS[2]``,
       although the mesh did nothing wrong.
     - question
     - None in the RTL: the bit is defined as a hint that matched no live
       entry, with a wrong epoch echo among the causes. The interface now
       says that such hints set it and that software clears ``ERRORS``
       once tracking has started, 1,170 or 1,171 cycles after the reset.
     - ``test=hints``: mesh reset with bit 2 set.
   * - W2
     - A hint with a wrong echo to a marked entry read both as "echo
       differs" (sets bit 2) and as "dropped for its mark" (does not).
     - ambiguity
     - The interface now says that bit 2 is set whether or not the entry is
       marked, and that only a matching hint dropped for its mark leaves it
       clear, as the specification's outcome table has it.
     - ``test=hints``: wrong echo to a marked entry.
   * - W3
     - "A clearing write performed in *h* + 3 leaves them set" took in
       ``HINTS_DROPPED``, whose clearing write wins over its increment.
     - ambiguity
     - The two rules are stated apart.
     - Interface, section Hints and the region table.
   * - W4
     - The cycle in which a register access is performed was not tied to the
       ring ports, so a race of a hint with an ``ERRORS`` access could not be
       checked.
     - ambiguity
     - The interface gives the ``clk_mesh`` cycle in which an access taken in
       ``clk_ring`` cycle *t* is performed. The bench sweeps a hint across a
       clearing write and checks that bits 1 and 2 agree.
     - ``test=hints``: clearing write in the cycle of a new error.
   * - W5
     - The error answer in *r* + 3 holds only when the mesh reset is already
       seen when the access is taken. Otherwise it leaves in *r* + 4 to *r* +
       6, and an access already performed is answered normally.
     - ambiguity
     - Stated so in the interface. An access performed less than two
       ``clk_ring`` cycles before the reset takes effect can be answered with
       an error instead.
     - ``test=ring``.
   * - W6
     - The rule "the later of *a* + 6 and seven cycles after the previous
       answer" fails after an error answer: an access behind one answered
       with an error is taken in the cycle the error leaves and answered in
       *r* + 8, not *r* + 10.
     - wrong text
     - The interface now gives the timing from the cycle *t* in which an
       access is taken: answer in *t* + 5, next access from *t* + 7, and after
       an error answer in *t* + 2, next access from *t* + 2.
     - ``test=ring``: back-to-back accesses; top mutant 92 is caught.
   * - W7
     - "Without contention" was not tied to cycles: a packet to forward that
       arrives in *r* + 1 can take the only ``ring_out`` credit and delay the
       answer to *r* + 15.
     - ambiguity
     - The conditions must hold from *r* to *r* + 5.
     - ``test=ring``.
   * - W8
     - With ``CONTROL.allocate_enable`` cleared while an entry is live, that
       entry's hint still allocates its region, which the interface did not
       say.
     - ambiguity
     - Stated: the bit only stops new broadcasts from being tracked.
     - Interface, section Misses and requests.
   * - W9
     - The integration notes' register table still gave ``ERRORS`` as
       [1:0].
     - text
     - Now [2:0].
     - Integration notes, section Registers.
   * - W10
     - "After a write of 6 the two bits read alike until a mark drop" breaks
       after a write of 2 or 4.
     - text
     - Now: bit 2 is never set while bit 1 is clear, unless a write cleared
       bit 1 alone.
     - The reference model checks it on every read of ``ERRORS`` in every
       run.
   * - W11
     - "(write 1 to clear)" sat under bit 2 alone in the register map.
     - text
     - Moved to the register's name row.
     - Interface, section Control registers.
   * - X1
     - The plan gave the partition's ports and registers about 40 ps to
       find. At the new budgets (790 ps ``l2_update_*``, 800 ps
       ``l2_miss_*``) release 1.4's partition reads −64.9 and −74.9 ps on
       those inputs, and its register paths need 52.5 ps with 15 ps in
       hand.
     - serious
     - Needs restated in the plan. The partition's repair at the new clock
       and budgets closes both without moving a pin.
     - Partition runs 16 to 18, sign-off S24 to S26: setup +23.1, +30.3
       and +14.3 ps, the worst paths L2 inputs; every register path over
       +50 ps.
   * - X2
     - The static drop scaled to 900 MHz from the specification's power
       table (0.46% and 1.30%, runs of release 1.0) passes 0.5% in the
       partition and leaves the top 0.04%.
     - serious
     - The table held figures of release 1.0. It now gives release 1.4's
       (0.35% and 1.21%) and this grade's sign-off figures. The drop limits
       are locked.
     - Sign-off's drop check at both levels in the release run of release
       2.0 (record release_2_0).
   * - X3
     - Setup at SS plus hold at FF of at least 75 ps at every ``l2_*``
       input does not keep both positive after a 31 ps move: +60 and +15
       ps passes it and ends at −16 ps of hold. The west outputs' 55 ps of
       hold delay is charged to no setup budget, and the hold cells that
       the move costs are not counted.
     - serious
     - Hold is judged pin by pin by sign-off at FF at each level and by the
       flat report, the west outputs' setup by sign-off, and the hold cells
       by ``make check-cells`` against the 7,666 of the block.
     - Top runs 16 to 19, sign-off S22 to S25: hold +4.8 to +8.0 ps at FF;
       flat hold +7.8 ps on top run 19; west outputs' setup in S25; hold
       cells 727 a partition and 3,359 at the top, 6,267 in the block.
   * - X4
     - Both levels pass their 50 ps skew shares: the partition's latest
       sink stands 53 ps after its mean, and the top's failing register
       paths carry −62 to −77 ps of skew.
     - minor
     - The limit is the flat one over both levels, which the flat report
       judges. The top's register paths closed by repair at the new clock.
     - Flat report: skew 95.4 ps (top run 16) and 97.2 ps (run 17), then
       73.6 and 75.2 ps once the balance centred the flat spread (runs 18
       and 19); no top register path within +49 ps in S25.
   * - X5
     - The top's ``min_period`` miss on the partition's view (−50.0 ps)
       had no row in the plan.
     - minor
     - The view's minimum period is the partition's own worst internal
       check, written with each view. A view of the 1.111 ns partition
       carries it.
     - Sign-off S25: ``min_period`` +51.6 ps on the view of partition run
       18.
   * - X6
     - The plan does not say whether the locked bench runs at the grade's
       9:1 clock ratio.
     - minor
     - Every bench run of both levels' designs now runs with
       ``+period_ns=1.111``.
     - Sign-off's bench check: 16 of 16 runs pass at 1.111 ns.
   * - D1
     - With both halves of every bank charged 0.94 mW, a partition draws
       about 14.6 mW (7.06 mW of cells, 7.52 mW of macros) against 12.46 mW
       in release 2.0. On release 2.0's grids the drop scales to about 0.47%
       in the partition and 1.60% at the top, 2.07% in all, over the top's
       1.5%. Release 2.0's seven by four pads also leave the east 53 to 58 um
       and the north 21 to 24 um of the larger die without a pad.
     - serious
     - The macro charge stays, stated as conservative. The derivative's top
       has its own assumed bump map, eight by four pads on the 50 um pitch
       centred on its die, and the partition more supply pins for the top's
       M7 straps. The drop of both levels is run on the first floorplan and
       grid, before placement is tuned.
     - Sign-off's drop check at both levels on the first floorplan and grid
       (record rf64_closure): partition run 1 failed at 0.78% under the bank
       row, fixed by M6 straps through the corridor (0.40%, run 2); top run 1
       read 0.67%. Final sign-off: partition 0.34% (run 8), top 1.14%
       (run 9). The project's own drop run on the release layout (1.135%
       with the partitions charged, 0.712% without) shows that top run 1
       did not charge the partitions at their pins, so the top's grid was
       first judged under its whole load at run 9 (specification, section
       The 64-row derivative, Power grids); it meets the 1.5%.
   * - D2
     - Four facing pairs of halves with release 2.0's 15 um channel fill
       126.9 um of the core and leave about 3 um at each end of the row.
       There the 441 hub and L2 wires must leave the corridor band on M3 and
       M5, well over the track budget's 70%, on the L2 inputs that carry the
       partition's worst paths. A corridor derived from the 28 um macro
       height would shrink to 29.1 um and put the hub bus at 70.1% of its
       free M6 tracks.
     - serious
     - Each bank's channel is sized for one bank's logic by a trial
       placement, the row's ends are kept free and their escape counted in
       the track budget, and the corridor is set at 34.6 um by value.
     - The end escape rows of the track budget (Region snoop filter:
       specification, section The 64-row derivative): 41% of the free
       tracks at the west end and 34% at the east end, with 10 um channels
       from a trial placement. The first global route of the partition
       (run 1) and of the top (run 1) left no edge without a free track.
   * - D3
     - The plan's fallback for a slow read mux, a register after it, brings
       read data two cycles after the address and moves the response slot
       from *s* + 6.
     - fault
     - The fallback is one 8-way select of half and lane, both registered
       with the read already, in place of the lane select and the half mux.
       It adds no stage.
     - The locked bench on the derivative: ``bench_snoop_latency_cycles``
       6 and ``bench_miss_latency_cycles`` 5, as in release 2.0 (partition
       and top sign-off runs of record rf64_closure). The read mux closed
       without the fallback.
   * - D4
     - The bench reads a bank only in the cycle after its own read. A
       wrapper that loads its half select in every cycle returns the other
       half's data in a later cycle without a read, and still passes the
       bench and the reference model.
     - bench gap
     - A formal proof of the derivative's bank against the 128-row bank and
       its model over every read and write sequence, with the 64x64 model's
       same-edge behaviour as an assumption.
     - The proof of the bank's halves in ``make proofs``: the two banks
       are proved equal (k-induction, 74 s), and the copy with the select
       loaded in every cycle fails at step 2, as does a copy that writes
       both halves. A copy that reads both halves is proved equal: the
       unselected half's output is never used, so enabling it costs read
       power only and the finding's second case is not a fault.
   * - D5
     - The plan's top outline gave the west strip about 102 um, leaving out
       the 10 um east strip, and took a partition height that the
       floorplan's 1.536 um steps cannot give.
     - minor
     - The outline is derived at the legal 90.144 um: the partition is
       135.216 x 90.144 um and the top 384.576 x 192.288 um with a 92.112 um
       west strip. The ceilings stay 12,600 and 76,300 um², which follow
       each other.
     - The derivation in Region snoop filter: specification, section The
       64-row derivative. Sign-off's die-area goals at both levels, at most
       12,600 and 76,300 um², on outlines of 12,189 and 73,951 um²
       (partition run 8, top run 9).

Surviving mutants
-----------------

The sign-off command's mutant runs of the release 1.1 run (partition S13, top
S10) leave three mutants that the bench does not catch. None of them led to a
change of the RTL. Two are proved harmless, and one shows a gap of the bench. Survivors 11 and 21 of the partition's first run of the
per-bank count table, and the earlier survivors 13, 20 and 93, are caught or
gone. The partition's mutant runs on the twelve-entry queue (S30 and DS7)
leave survivors 17, 23 and 26 of their draw: one is caught by a case added
to the bench since, and two are proved harmless. One more fault, outside the
draw, passed every test that CI runs, and a bench of its own now catches it.

==========  ============================================  ==================================================
Mutant      Change                                        Status
==========  ============================================  ==================================================
partition   bit 4 of the snoop-free backlog stuck at 0    proved harmless: the backlog never passes 15 while
19                                                        the top keeps to its 16 slots (``make proofs``,
                                                          k-induction on smtbmc with z3)
top 92      the register bridge goes from waiting to      a gap of the bench (finding V1): the next access
            idle, skipping its release state              starts one ``clk_ring`` cycle sooner, and the ring
                                                          ports show it (``make proofs``, task
                                                          ``ring_ports_differ`` fails as expected with the
                                                          trace). The mutant still keeps the handshake
                                                          (task ``mutant_handshake``, abc pdr). The
                                                          interface gives no access latency.
top 98      in partition 3, queue entry *i* ignores one   on release 2.0's six-entry queue, proved harmless:
            older entry *j* of its bank                   the 8 pairs (*j*, *i*) that the bench did not
                                                          build were unreachable within six credits. With
                                                          twelve entries the bench builds the 46 pairs in
                                                          which *j* can be the one older entry of *i*'s
                                                          bank, and the other 20 are unreachable (``make
                                                          proofs``, k-induction on smtbmc with z3)
partition   queue entry 11 tests the snoop of bank        a gap of the bench: the state needs twelve queued
17 (S30)    (its bank mod 2)                              updates with entries 0 to 10 held on one bank.
                                                          ``test=update_order`` now runs the slot-11 fill
                                                          beside each other bank, and fails on a copy of the
                                                          RTL with the mutant (the fill's snoop withheld,
                                                          then missing credit pulses)
partition   bit 4 of the snoop-free backlog stuck at 0    the mutant of partition 19, proved harmless by the
23 (S30)                                                  same job
partition   queue entry 10's index bit 0 inverted when    proved harmless: it needs four issues below entry
26 (S30)    it closes up into slot 6                      10, and at most two come while it is valid (``make
                                                          proofs``, job ``count_table_queue_pairs``)
top, hub     the top gives each partition three hub miss  a gap of CI: one port alone gets three misses in
credits     credits after reset instead of four           four cycles, which the workload run prints (750
                                                          per 1,000) but does not fail on, and CI reads no
                                                          sign-off goal. ``make miss-throughput`` (in CI)
                                                          fails on it in the 12 single-port phases, 900
                                                          requests in 1,200 cycles
==========  ============================================  ==================================================

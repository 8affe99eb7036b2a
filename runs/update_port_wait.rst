Update port wait
================

Requirement 3 asks for fill and evict updates at one per cycle per core,
deferred only by a bank conflict with a snoop. The locked bench now holds a
pattern for it in ``test=update_order``: on each core, 60 snoops from another
cluster read bank *c*, the L2 sends six fills to bank *c* that the snoops
hold, and then one fill a cycle to bank *c* + 1, which no snoop reads. Both
tops carry the goal ``bench_update_port_wait_cycles`` of at most 0.

Cause
-----

The count table returns an update credit only when its update reads its
bank, one pulse a cycle through the backlog, with six queue entries and six
credits. The six held fills keep all six credits until the stream ends, so
the fills to the idle bank find the L2 without a credit from the seventh
cycle of the pattern to the end of the stream.

=================================================  ===================
Measure                                            Today's RTL
=================================================  ===================
``FIGURE update_port_wait_cycles``, sign-off       57
runs S28 and DS6
``make update-throughput``, feed A (independent    997, 996, 996, 996
random regions), worst window of seeds 1 to 4
``make update-throughput``, feed B (a fill and     987, 975, 985, 986
then an evict of each region), worst window of
seeds 1 to 4
=================================================  ===================

Both products read the same, since the count table is shared and only the
bank macro differs. A longer run of the throughput bench, 16 seeds of
100,000 cycles, read 992 to 996 (feed A) and 975 to 986 (feed B). The
throughput bench was run at commit a9a9f30 and again at 7c86a1d.

Trial of a mend
---------------

A scratch copy of the count table (not committed) gave the queue 12 entries
and sent a credit pulse whenever the L2 held fewer than six credits and the
queue had room for every credit outstanding. The rest of the table was
unchanged.

* The throughput bench read 1,000 in every window of both feeds, four seeds
  of 20,000 cycles each, on both products. At 16 seeds of 100,000 cycles it
  read 999 once (feed B, seed 14, core 2), where 15 updates of that core in
  a row went to the bank that the snoops were reading and filled 11 of the
  12 entries. That wait comes from a bank conflict with a snoop.
* The locked bench failed every one of its 12 runs at the top. Its
  reference model expects each ``l2_N_update_credit`` pulse exactly where
  the interface's credit rule puts it (one credit due for each update that
  reads its bank), and it stopped each run after about 50 errors such as
  ``l2_1_update_credit pulsed with no credit due in the last cycle and none
  in the backlog``. The first ones come in ordinary traffic, where the trial
  pulses one cycle ahead of the rule, and in the held patterns every pulse
  that the trial sends for a held update is one that the rule forbids.

So any count table that meets the new goal fails the locked bench's credit
checks: while six updates are held, the rule allows no pulse, and the L2 then
holds no credit. The goal and the reference model cannot both be met.

Outcome
-------

The RTL is unchanged and the miss is listed: the README's targets tables
give the update row as not met, the specification (section Update) and the
interface (section Counts) state it with these figures, and ``tb/pending``
keeps its two rows. Sign-off of both tops therefore ends SIGNOFF OPEN, and
neither product is signed off while those rows stand. The layouts are
those of release 2.0 and release 2.1.

The same commits narrow the partitions' ``unread_input`` waiver to the
reserved bits ``l2_miss_data[68]`` to ``[79]``. The pattern ``[7*]`` had also
matched bit 7, a line address bit.

Not run: the throughput bench is not part of ``make ci`` or ``make checks``,
since it fails on the RTL by this miss. Its strict bound of 1,000 also fails
a design whose only stalls come from long runs of updates to a snooped bank,
as the trial's one window of 999 shows, so a pass needs the seeds and run
lengths given here.

Sign-off runs
-------------

Both products were built again from commit da7c7da (their layouts
unchanged; release 2.0's two routed layouts match the digests of its
release run) and signed off with the new bench and goal, each level with
``--record`` so that ``runs/signoff.csv`` takes the new figure. The first
sign-off of each partition, without ``--record``, failed only its record
check on that missing figure.

=====  ==================  ===================  ====================================
Run    Level               Verdict              Differs from the release run
=====  ==================  ===================  ====================================
S29    core_filter         SIGNOFF PASS         ``bench_update_port_wait_cycles`` 57
S28    snoop_filter        SIGNOFF OPEN         the same, open on its goal
DS5    core_filter_rf64    SIGNOFF PASS         ``bench_update_port_wait_cycles`` 57
DS6    snoop_filter_rf64   SIGNOFF OPEN         the same, open on its goal
=====  ==================  ===================  ====================================

::

  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_update_port_wait_cycles: 57 (at most 0) [open: 57 cycles: ...]
  SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other figure of the four runs equals its row in ``runs/signoff.csv``
from the release runs' working runs, and the project's checks that ``make
signoff`` runs afterwards passed on both builds (about five minutes each).

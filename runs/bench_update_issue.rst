Bench of the update issue rule, on the RTL of release 1.0
=========================================================

Requirement 3 asks for fill and evict updates at one per cycle per core,
deferred only by a bank conflict with a snoop. The RTL of release 1.0 lets at
most one queued update of a core read its bank in a cycle, and a newly
accepted evict goes first, so an update also waits for updates to other
banks. The bench's model now follows the rule of requirement 3 (each bank
that the snoop leaves free takes the oldest queued update of the core for
it), checks every update credit pulse and every snoop's view against it, and
prints ``FIGURE update_extra_wait_cycles`` from new phases of
``test=update_order`` (Testbench of snoop_filter, section Held updates).

On the RTL of release 1.0 the run fails. Every core shows the same waits:

::

   core 0, fill on bank 0 held by 4 snoops, evicts to the other banks every cycle: extra wait 7 cycles
   core 0, evict on bank 0 held by 4 snoops, evicts to the other banks every cycle: extra wait 8 cycles
   core 0, evict on bank 0 held by an older fill, three reads in one cycle: extra wait 1 cycle
   core 0, evict on bank 1 held by a snoop, three reads in one cycle: extra wait 2 cycles
   FIGURE update_extra_wait_cycles 8
   BENCH FAIL: stopped after 51 errors

The held update reads only when the stream of evicts to the other banks ends,
seven or eight cycles after the snoop leaves its bank. The same figures came
from Verilator and from the four-state simulator. The other eleven runs fail
too, each on update credit pulses or on a snoop that reached a core although
an evict had read by *s* - 1, since today's RTL reads one update a cycle.
Only ``test=workload`` passes, with 1,000 updates per 1,000 cycles, because
its snoops never meet an update's bank.

The sign-off command's bench check on both levels (``--only design,bench``)
reads:

::

   PASS  design       14 of 14 items passed, 4 s
   FAIL  bench        5 of 16 items passed, 51 s
   SIGNOFF FAIL snoop_filter (not signed off): 1 passed; failed: bench

The misses stand in ``signoff/pending`` until the count table changes.

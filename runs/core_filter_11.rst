core_filter 11 and S12: the count table's per-bank update issue, and the outline set again
=========================================================================================

Requirement 3 defers an update only for a bank conflict with a snoop. In
release 1.0.1 the count table read at most one queued update of a core a
cycle, with a newly accepted evict first, and the bench's held-update phases
found a held update waiting 8 cycles too long (record bench_update_issue). Each
bank now takes its oldest waiting update in every cycle that the snoop leaves
it, with its own read-modify-write pipeline, write port and forwarding, and
the queue and the update credits went from four to six after review finding
U6 (Region snoop filter: specification, section Update).

The first netlist put the forwarding compare between the write-stage address
register and the adder, and the partition closed at +24 ps at global routing
(run 11c, worst path ``write_word`` through the compare and a 16-bit ripple
adder). The forwarding choice is now made from each bank's candidate as it
issues, and each bit of the count turns over from the bits below it. A second
netlist chose the candidate through the snoop's bank, so the snoop's read
address had to pass the issue logic before the forwarding compare (+11 ps at
the final stage, run 11b). Each bank's candidate now comes from the queue
alone and the snoop's bank gates it in the last gate (review U9).

The change added 1,285 cells to synthesis. On the outline of release 1.0.1 the
partition routed at 50.2% (run 11a), so the outline was set again at 48%:
303 rows and 2,312 sites, a die of 127.008 × 84.000 um (Region snoop filter:
specification, section RTL freeze). Run 11b, at 2,336 sites, routed at 47.7%
but its core stood at 1.542:1, outside the 2% of 1.5:1 that the targets
allow. Run 11 routes at 48.1%.

S12 is the partition's sign-off of run 11, with ``--record``, in one ``make
signoff`` from a clean clone of commit affeefb (the top's part of that job
was stopped when the top's ECO changed; the partition's inputs did not).
Its only open item is the die-area goal:

::

   fail die_area_um2: 10669 (at most 10260) [open: ...]
   SIGNOFF OPEN core_filter (not signed off): 27 passed; open: goals

================================  ==============  ===========  ===========
Figure                            S11 (release    run 11a      S12
                                  1.0.1)
================================  ==============  ===========  ===========
synthesized cells                 18,400          19,685       19,685
placed cells                      23,424          n/r          25,001
die                               124.416 ×       124.416 ×    127.008 ×
                                  82.464 um       82.464 um    84.000 um
utilization, routed               47.7%           50.2%        48.1%
cell area, routed                 3,506.9 um²     3,756.3 um²  3,728.8 um²
setup WNS (SS)                    +76.2 ps        +81.4 ps     +87.9 ps
hold WNS (FF)                     +12.8 ps        +13.2 ps     +10.5 ps
static drop, VDD                  0.33%           n/r          0.46%
power (TT, workload run)          10.44 mW        n/r          10.83 mW
mutants caught, all and control   29/30, 19/20    n/r          29/30, 20/20
verdict                           PASS            n/r          OPEN (goals)
================================  ==============  ===========  ===========

Run 11a's figures are the flow's own, S11's and S12's the sign-off command's.
The drop rose from 0.33% to 0.46% against the 0.5% limit: the power rose by
4%, and the die is 1.5 um taller with the same 26 M6 strap pins, so the gap
between the last strap below the bank row and the row's own straps grew from
8.7 to 10 um. Partition hold is +10.5 ps at FF, just over the flow's 10 ps
margin.

A first sign-off of run 11, in a clean clone of commit 54b399b, left three
mutant survivors: 19 (bit 4 of the snoop-free backlog, covered by its proof as
before), 11 (bit 5 of a bank's new count inverted, which shows only on a
count that crosses 32) and 21 (a fill issued from one queue slot to one bank
applied as an evict, which shows only when a fill leaves from that slot). The
bench now takes one index of every bank past 32 and back, and issues a fill
from every slot to every bank; in S12 only survivor 19 is left.

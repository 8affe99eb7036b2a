core_filter 07: the partition signs off
=======================================

Run S6 failed only on mutants: 25 of 30 caught, one under the bar of 26.
The survivors were in the count table's update queue and in the region
table's allocation compare. Two bench cases were added, not design changes:
the ordering run now allocates a region beside neighbours that differ from it
in one bit, rotated through every region table entry in both polarities, and
the update_order run checks an evict queued behind held updates of other
banks until it is written. The bench's hold rule follows the interface's
Counts section, in which an update can wait behind older held updates of its
core to any bank.

Run S7 is the whole sign-off on the same layout as S6, with that bench:

::

   PASS  ir           2 of 2 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 459 s
   SIGNOFF PASS core_filter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================  ===========  ===========
Figure                            run S6       run S7
================================  ===========  ===========
verdict                           FAIL         PASS
mutants caught, all               25 of 30     27 of 30
mutants caught, control           19 of 20     19 of 20
setup WNS (SS)                    +50.4 ps     +50.4 ps
hold WNS (FF)                     +10.7 ps     +10.7 ps
static drop, VDD                  0.37%        0.37%
utilization                       47.9%        47.9%
================================  ===========  ===========

Four mutants still survive. Two change only which queued update issues first
(a slot always taken for an evict, and the queue kept strictly in order), which
the interface leaves free. One is a bit of the snoop-free backlog counter that
matters only above 16 pending frees, which the bench never reaches and which
may be unreachable (the proof did not decide it), and one a reset value that
acts only while reset is held and that the sweep may overwrite. These are
listed as weaknesses of the bench, not proved harmless. Flat timing across both levels is not part of
this run; see the top's records.

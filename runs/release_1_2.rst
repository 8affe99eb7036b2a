Release 1.2
===========

Release 1.2 is commit 673367e. Its function is that of release 1.1.1,
and the testbench and reference model are the locked ones. It repairs the
hold delay cells at their causes (record hold_cells): scan chains ordered
along the clock tree, hold repair without padding and with margin only where
routing or a reference takes it, the banks' clock two levels above the
leaves, ring launch chains grown after estimation, and the partition's setup
repaired to 70 ps on global routes. The partition then routed under 47.5% on
its outline, which was set again at 48%. Its release run was one ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of that commit, on four
threads (``THREADS`` = 4 and ``-j 4`` for the sign-off command), in 54 minutes 9 seconds, while a CI rehearsal of the same commit ran beside it.
The partition's sign-off run is S16 and the top's S13.

Both levels are signed off, and every figure equals that of the sign-off
runs S15 and S12 of the same layouts in the working checkout, which wrote
``runs/signoff.csv``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS core_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant runs catch 29 of 30 (20 of 20 in control) in the partition and 30
of 30 (18 of 20) at the top, with the survivors of release 1.1.1; coverage
is 100% of lines and branches at both levels.

Before and after
----------------

Release 1.1.1 (partition S14, top S11) against release 1.2 (partition S16,
top S13). Power is the sign-off command's at TT on the workload run, the top's
with its four partitions and macros.

=================================  ====================  ====================
Figure                             Partition             Top
                                   (1.1.1, 1.2)          (1.1.1, 1.2)
=================================  ====================  ====================
die, um                            127.008 × 84.000,     360 × 180, unchanged
                                   124.416 × 84.000
placed cells                       25,001, 23,434        27,307, 23,884
hold delay cells                   2,250, 685            6,332, 3,014
cell area, routed                  3,728.8, 3,595.0 um²  3,664.0, 3,453.9 um²
utilization                        48.1%, 47.8%          72.2%, 70.6%
power (TT, workload run)           10.83, 10.80 mW       52.82, 52.59 mW
leakage (TT)                       4.3, 9.1 uW           5.6, 6.5 uW
setup WNS (SS)                     +87.9, +94.1 ps       +44.4, +72.7 ps
hold WNS (FF)                      +10.5, +9.4 ps        +19.6, +8.1 ps
clock skew, own registers (SS)     32.8, 31.8 ps         29.6, 33.2 ps
mean clock arrival (SS)            228.5, 226.1 ps       467.9, 470.7 ps
static drop, VDD                   0.46%, 0.41%          1.30%, 1.30%
=================================  ====================  ====================

Flat over both levels (``make check-clocks``): setup at SS +44.4 and +83.1
ps, hold at FF +7.3 and +8.1 ps, ``clk_mesh`` skew at SS 78.5 and 90.0 ps,
latest ``clk_mesh`` sink at SS 531.2 and 536.9 ps. The block places 127,311
and 117,620 cells, with 15,332 and 5,754 hold delay cells.

The partition's leakage doubled because its setup repair to 70 ps moves
cells to faster threshold flavours (LVT and SLVT from 407 to 1,306 cells);
it stays under 0.1% of the partition's power. The top's hold is lower
because the tree stage repairs to 10 ps, no longer 18.

Hold delay cells by cause (``make check-cells``):

========================  ===============  ===============
Cause                     Partition        Top
                          (1.1.1, 1.2)     (1.1.1, 1.2)
========================  ===============  ===============
``clk_ring`` paths        0, 0             3,039, 2,667
scan links                1,471, 19        2,142, 11
macro inputs              497, 194         261, 89
partition pins and ports  262, 472         631, 243
other ``clk_mesh`` paths  20, 0            259, 4
all                       2,250, 685       6,332, 3,014
========================  ===============  ===============

With each partition four times, the block has 15,332 and 5,754 hold delay
cells: 37.5% of release 1.1.1's, under the target of half (7,666), and fewer
at each level.

Placed cells by class are in Region snoop filter: specification, section
Placed cells.

Project checks of the run
-------------------------

All passed: the rule reports of both levels; the flat report over both
levels in both modes at SS, TT and FF (func at SS: setup +83.1 ps, hold +27.7
ps, ``clk_mesh`` insertion 536.9 ps and skew 90.0 ps; func at FF: hold +8.1
ps, skew 45.3 ps); the targets (partition 124.416 × 84.000 um at 1.481:1,
core 1.494:1, 47.77% utilization; top 360 × 180 um, channels 11.488 to 12.000
um); every placed cell in a class (23,434 and 23,884); no timing view more
than 10 ps optimistic against its layout; the four-state check; the formal
proofs, with every case that must fail failing; the scan flush through 4,457
bits of the partition's chains and 25,047 of the top's, on the final
netlists; and the equivalence of both placed netlists with the RTL.

A CI rehearsal of commit 673367e on a fresh clone with an empty HOME passed
its 10 steps in about 12.5 minutes.

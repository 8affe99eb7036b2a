Release 1.3
===========

Release 1.3 is commit 78ff959. Its function is that of release 1.2, and the
testbench and reference model are the locked ones. It adds spare cells for a
later fix in metal only (record spare_cells): 26 groups in each partition and
25 at the top, each of four scan flops, twelve gates and a tie cell. The
partition's outline was set again at 48% with the spares, its banks stand
clear of the M5 straps' vias, and the top's setup is repaired to 70 ps on
global routes. Its release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, on four threads
(``THREADS`` = 4 and ``-j 4`` for the sign-off command), in 53 minutes 13
seconds. A CI rehearsal of commit 8e70ac3, whose flow, checks and tests are
those of the release, passed its 10 steps in about 12.5 minutes on a fresh
clone with an empty HOME before it. The partition's sign-off run is S20 and
the top's S17.

Both levels are signed off, and every figure equals that of the sign-off
runs S19 and S16 of the same layouts in the working checkout, which wrote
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
of 30 (18 of 20) at the top, with the survivors of release 1.2; coverage is
100% of lines and branches at both levels.

Rebuilding the base
-------------------

The next job's metal-only ECO starts from these routed databases, so they
must rebuild exactly. ``make compare-layouts-LEVEL`` compared the release
run's final databases with those of the working checkout at the same
commit (partition run 14 and top run 12, built in another folder at another
time):

::

   SAME layouts: every one of 284392 items in 9 categories matches
   SAME layouts: every one of 971372 items in 9 categories matches

The comparison covers the outline, rows, tracks, ports, every cell with its
master, place, orientation and status, fill, decap and taps, every net with
its pins, every routed wire shape by shape and the supply shapes. The two
``6_final.odb`` files of each level are also identical byte for byte. The
two GDS files of each level differ only in the dates of their library and
structure records (966 bytes in the partition's); KLayout's layout
comparison finds their geometry the same. Run on four threads with the tool
versions of ``tools/README.rst``, the committed files therefore rebuild the
base of the next ECO exactly.

Figures
-------

The before-and-after figures of release 1.2 against release 1.3, the hold
delay cells by cause and the causes of each move are in record
spare_cells; they come from the working runs S19 and S16, whose figures the
release run repeats. In short: partition setup +101.5 ps and hold +9.8 ps,
top setup +67.1 ps and hold +8.9 ps, flat setup +85.7 ps at SS and hold
+9.7 ps at FF, flat ``clk_mesh`` skew 93.7 ps and latest sink 545.2 ps at
SS, power 11.02 and 53.85 mW at TT on the workload run, static drop 0.35%
and 1.21%, SLVT 0.2% and 2.2% of cells. The block places 120,208 cells,
2,193 of them spares (442 in each partition and 425 at the top), and 5,748
hold delay cells.

Project checks of the run
-------------------------

All passed: the rule reports of both levels; the flat report over both
levels in both modes at SS, TT and FF; the targets (partition 125.712 ×
84.000 um at 1.497:1, core 1.510:1, 48.19% utilization, SLVT 0.2%; top 360 ×
180 um, channels 11.488 to 12.000 um, SLVT 2.2%); every placed cell in a
class (23,817 and 24,940), with the spares' ties and loads as planned; the
spare tables against the final databases; no timing view more than 10 ps
optimistic against its layout; the four-state check; the formal proofs,
with every case that must fail failing; the scan flush through 4,561 bits of
the partition's chains and 25,623 of the top's, on the final netlists; and
the equivalence of both placed netlists, spares included, with the RTL.

The integration notes' measured tables (``doc/integration_tables.rst``) are
written by ``make integration-tables`` from this run's build folder.

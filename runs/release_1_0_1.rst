Release 1.0.1
=============

Release 1.0.1 is commit 1f47c1b. It changes no design file from release 1.0
(commit 169827b): the limits now hold the outline of the final RTL as the
die-area goals, at most 10,260 um² for the partition and 62,608 um² for the
top, in place of the outline goals of RTL freeze, and the two pending rows
that those goals needed are gone (Region snoop filter: specification,
section RTL freeze).

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of that commit, on four threads (``THREADS`` = 4 and ``-j 4`` for the
sign-off command), in 45 minutes 1 second. It built both levels from the RTL
to GDS and their hand-off views, ran the sign-off command with its release
bars at both levels, and ran every check of the project's own. The
partition's sign-off run is S11 and the top's S8 in the table of runs.

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS core_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block is signed off at release 1.0.1.

Figures
-------

Every figure equals release 1.0's, figure for figure, since the design files
and the flow are the same and the flow repeats exactly at four threads. The
record check passed against ``runs/signoff.csv`` unchanged.

=================================  ==================  ==================
Figure                             Partition, S11      Top, S8
=================================  ==================  ==================
die                                124.416 × 82.464    353.856 × 176.928
                                   um, 10,260 um²      um, 62,607 um²
synthesized cells                  18,400              16,336
placed cells                       23,424              25,163
cell area, routed                  3,506.9 um²         3,551.8 um²
setup WNS (SS, 5% OCV)             +76.2 ps            +55.3 ps
hold WNS (FF)                      +12.8 ps            +10.4 ps
clock skew, own registers (SS)     28.8 ps             28.1 ps
static drop, VDD                   0.33%               1.30%
power (TT, workload run)           10.44 mW            51.15 mW
mutants caught, all and control    29/30, 19/20        30/30, 19/20
coverage, lines and branches       100%, 100%          100%, 100%
bench                              1,000 snoops, misses and updates per 1,000 cycles; latencies 6 and 5
=================================  ==================  ==================

Flat timing over both levels (``make check-clocks``): setup +54.8 ps at SS,
hold +6.5 ps at FF, ``clk_mesh`` skew 78.2 ps and insertion 473.2 ps at SS,
in both modes. The manufacturability rules report no violation at either
level, and the targets, cell classes, timing views, four-state check, formal
proofs, scan flush and equivalence checks all pass, as in release 1.0
(record release_1_0 gives their report lines).

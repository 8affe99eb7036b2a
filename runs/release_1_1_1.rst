Release 1.1.1
=============

Release 1.1.1 is commit 2603745. It changes no design file: the limits now
hold the outline of release 1.1 (at most 10,669 um² for the partition and
64,800 um² for the top) and the update deferral goal
``bench_update_extra_wait_cycles`` at most 0, the open list is empty, and
``make proofs`` gains the jobs of the top's surviving mutants 92 and 98
(formal/README.rst). Its release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, on four threads
(``THREADS`` = 4 and ``-j 4`` for the sign-off command), in 54 minutes 37 seconds. The
partition's sign-off run is S14 and the top's S11.

Both levels are signed off:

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

Every layout figure equals release 1.1's (runs S13 and S10): the layouts are
rebuilt from the same sources and settings, and the record check passed
against ``runs/signoff.csv`` without a change to it.

=================================  ==================  ==================
Figure                             Partition, S14      Top, S11
=================================  ==================  ==================
die                                127.008 × 84.000    360.000 × 180.000
                                   um, 10,669 um²      um, 64,800 um²
synthesized cells                  19,685              16,301
placed cells                       25,001              27,307
cell area, routed                  3,728.8 um²         3,664.0 um²
setup WNS (SS, 5% OCV)             +87.9 ps            +44.4 ps
hold WNS (FF)                      +10.5 ps            +19.6 ps
clock skew, own registers (SS)     32.8 ps             29.6 ps
static drop, VDD                   0.46%               1.30%
power (TT, workload run)           10.83 mW            52.82 mW
leakage (TT)                       4.3 uW              5.6 uW
mutants caught, all and control    29/30, 20/20        30/30, 18/20
coverage, lines and branches       100%, 100%          100%, 100%
=================================  ==================  ==================

Project checks of the run
-------------------------

All passed, as in release 1.1: the rule reports of both levels, the flat
report over both levels in both modes at SS, TT and FF (func at SS: setup
+44.4 ps, ``clk_mesh`` insertion 531.2 ps and skew 78.5 ps; func at FF: hold
+7.3 ps), the targets, cells by class, the timing views against the
layouts, the four-state check, the formal proofs (every proof proved and
every case that must fail failing, the new jobs included), the scan flush
through 4,457 bits of the partition's chains and 25,047 of the top's, and
the equivalence of both placed netlists with the RTL.

The surviving mutants are those of release 1.1: partition 19 and top 98 are
proved harmless, and top 92 changes the ring ports by one ``clk_ring`` cycle
(Region snoop filter: design review, finding V1), a gap of the locked bench
that stays open.

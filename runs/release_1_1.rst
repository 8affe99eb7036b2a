Release 1.1
===========

Release 1.1 is commit 69bf153. It carries the count table's per-bank update
issue (requirement 3, record core_filter_11), six update credits, the
partition's outline set again at 48% and the top's with it, the shift mode's
timing of ``scan_en`` (record snoop_filter_scan_enable) and the top's clock
balance and hold repair for flat timing (record snoop_filter_09). Its release
run was one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
that commit, on four threads (``THREADS`` = 4 and ``-j 4`` for the sign-off
command), in 52 minutes 57 seconds, while a CI rehearsal ran beside it. The
partition's sign-off run is S13 and the top's S10. Every figure of both
levels equals partition run S12's and top run S9's, and the record check
passed against ``runs/signoff.csv``.

Release 1.1 is not signed off. Both levels pass every sign-off check but the
die-area goals, which the outline of the per-bank count table exceeds and
which stand in ``signoff/pending``; the top's check of its partition's run
fails with them:

::

   FAIL  goals        0 of 1 items passed, 0 s
         fail die_area_um2: 10669 (at most 10260) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL core_filter (not signed off): 28 passed; failed: goals
   FAIL  levels       0 of 1 items passed, 0 s
         fail core_filter: build/signoff/core_filter/report.json says FAIL
   FAIL  goals        5 of 6 items passed, 0 s
         fail die_area_um2: 64800 (at most 62608) [open: ...]
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: levels, goals

Figures
-------

=================================  ==================  ==================
Figure                             Partition, S13      Top, S10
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
mutants caught, all and control    29/30, 20/20        30/30, 18/20
coverage, lines and branches       100%, 100%          100%, 100%
=================================  ==================  ==================

Both levels run the one top-level bench: 1,000 snoops, misses (the lowest of
57 phases) and updates per 1,000 cycles, latencies of 6 and 5 cycles, and 0
cycles of extra wait for held updates. The survivors are partition 19,
covered by its proof, and top 92 and 98, argued and not proved (Region snoop
filter: design review, section Surviving mutants).

Project checks of the run
-------------------------

All passed. The flat report over both levels (``make check-clocks``), in ps:

=====  ======  ==========  ========  ===================  =============
Mode   Corner  Setup WNS   Hold WNS  clk_mesh insertion   clk_mesh skew
=====  ======  ==========  ========  ===================  =============
func   SS      +44.4       +32.5     531.2                78.5
func   FF      +273.0      +7.3      312.3                70.2
=====  ======  ==========  ========  ===================  =============

The shift mode gives the same hold and skew, and the typical corner lies
between. The rule reports of both levels have no violation; the targets pass
(partition 127.008 × 84.000 um at 1.512:1, core 1.526:1, 48.11% utilization;
top 360 × 180 um, channels 11.488 to 12.000 um); every placed cell has a
class (25,001 and 27,307); no timing view is more than 10 ps optimistic
against its layout; the four-state check passes; the formal proofs pass with
their failing cases failing; the scan flush pushes 4,457 bits through the
partition's four chains and 25,047 through the top's 21; and both placed
netlists are equivalent to the RTL. ``make views`` built every view of both
levels in the same run.

The CI rehearsal of commit 69bf153 stopped at the check scripts' self-test,
whose synthetic layouts still had the outline of release 1.0.1; commit
e3c9141 moves them to the new outline, and CI passed on a fresh clone of it
with an empty HOME (10 steps, 687 s).

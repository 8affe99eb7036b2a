Release 1.0
===========

Release 1.0 is commit 169827b. Its release run was one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of that commit, on four threads
(``THREADS`` = 4 and ``-j 4`` for the sign-off command), in 49 minutes 11
seconds. It built both levels from the RTL to GDS and their hand-off views,
ran the sign-off command with its release bars at both levels, and ran every
check of the project's own. The partition's sign-off run is S10 and the
top's S7 in the table of runs. Their layouts and figures are those of runs
S9 and S6 in the working checkout, figure for figure, and the record check
passed against ``runs/signoff.csv``. A first release run, of commit 406d2a0
(49 minutes 46 seconds), gave the same verdicts and figures. Commit 169827b
added the SDC of each mode to the views, which that run did not build.

The block is not signed off. Both levels pass every check but the outline
goals that joined the limits at RTL freeze, which the release bars do not let
stand open, and the top's check of its partition's run fails with them:

::

   FAIL  goals        0 of 1 items passed, 0 s
         fail die_area_um2: 10260 (at most 9750) [open: ...]
   SIGNOFF FAIL core_filter (not signed off): 28 passed; failed: goals;
         not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
         fail core_filter: build/signoff/core_filter/report.json says FAIL
   FAIL  goals        5 of 6 items passed, 0 s
         fail die_area_um2: 62607 (at most 60460) [open: ...]
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: levels, goals;
         not applicable: frozen, antenna, rebuilt, faults

Without ``--release`` the same runs read ``SIGNOFF OPEN``, since the two
goals stand in ``signoff/pending`` (runs S9 and S6). Why the outlines grew is
in record core_filter_09.

Figures
-------

=================================  ==================  ==================
Figure                             Partition, S10      Top, S7
=================================  ==================  ==================
die                                124.416 × 82.464    353.856 × 176.928
                                   um, 10,260 um²      um, 62,607 um²
synthesized cells                  18,400              16,336
placed cells                       23,424              25,163
cell area, routed                  3,506.9 um²         3,551.8 um²
setup WNS (SS, 5% OCV)             +76.2 ps            +55.3 ps
hold WNS (FF)                      +12.8 ps            +10.4 ps
clock skew, own registers (SS)     28.8 ps             28.1 ps
static drop, VDD and VSS           0.33%, 0.33%        1.30%, 1.14%
power (TT, workload run)           10.44 mW            51.15 mW
mutants caught, all and control    29/30, 19/20        30/30, 19/20
coverage, lines and branches       100%, 100%          100%, 100%
=================================  ==================  ==================

Both levels run the one top-level bench, whose workload run reads 1,000
snoops, 1,000 misses (the lowest of its 57 phases) and 1,000 updates per
1,000 cycles, and latencies of 6 cycles (snoop) and 5 (miss). The partition's mutant draw had one more, which the command proved
equivalent. The survivors are partition 19 and 93, whose behaviour the proofs
cover, and top 91, which is argued and not proved (Region snoop filter:
design review, section Surviving mutants).

Flat timing and clocks
----------------------

The project's clock report over both levels, on the sign-off parasitics of
S10 and S7 (``make check-clocks``), in ps:

=====  ======  ============  ==========  ======================  ==============
Mode   Corner  Setup WNS     Hold WNS    clk_mesh insertion      clk_mesh skew
=====  ======  ============  ==========  ======================  ==============
func   SS      +54.8         +36.3       473.2                   78.2
func   TT      +222.7        +22.6       351.2                   75.9
func   FF      +292.3        +6.5        282.1                   74.8
shift  SS      +54.8         +36.3       473.2                   78.2
shift  TT      +466.3        +22.6       351.2                   75.9
shift  FF      +689.1        +6.5        282.1                   74.8
=====  ======  ============  ==========  ======================  ==============

``clk_ring`` reads 122.4 ps of insertion and 12.8 ps of skew at SS. The
worst setup path at SS is the register bridge's ``set_max_delay`` of one
``clk_mesh`` period, which is the same in both modes.

Rule reports
------------

The manufacturability rule script (``make checks``) on each level's routed
database:

::

   clock nets 799, trunk nets 162, trunk layers M5-M6, pin reach 1.0 um
   padded instances 14469, site 0.054 um
   reserved M6 tracks 323 over the die, first at 0.016 um, every 0.256 um
   shapes on M6 checked against reserved tracks: 14395
   trunk           0 violations
   padding         0 violations
   reserved        0 violations
   PASS rules core_filter: no violation in build/flow/core_filter/6_final.def

   clock nets 872, trunk nets 368, trunk layers M6-M7, pin reach 1.0 um
   padded instances 11607, site 0.054 um
   reserved M7 tracks 1383 over the die, first at 0.016 um, every 0.256 um
   reserved M6 tracks mapped from 4 partitions
   shapes on M6 M7 checked against reserved tracks: 221852
   trunk           0 violations
   padding         0 violations
   reserved        0 violations
   PASS rules snoop_filter: no violation in build/flow/snoop_filter/6_final.def

Other checks of the run
-----------------------

All passed: the targets that sign-off does not measure at both levels, placed
cells by class (23,424 and 25,163, none unclassified), the timing views
against both layouts (no view more than 10 ps optimistic), the four-state
check, the two formal proofs with their failing cases, the scan flush (4,237
bits through the partition's four chains, 23,617 through the top's 21), and
the equivalence of both placed netlists with the RTL. ``make views`` built
every view of both levels in the same run: GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF (one file, since the kit has one set
of extraction rules for every corner) and the SDC of each mode. The rule
report files are empty, as they are when no rule is broken.

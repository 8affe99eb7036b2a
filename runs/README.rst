Runs
====

Each run of the partition's layout flow or of its sign-off that decided
something has a row here and a record beside this file. Flow rows give the
final stage's own report (setup at SS, hold at FF, both with the flow's
parasitics), or global routing's where the run stopped earlier. Sign-off rows
(S) give the sign-off command's figures on that layout. Overflow counts the
global router's edges without a free track after its last pass, and DRC the
detailed router's markers, or sign-off's judged DRC markers on an S row.
Runs are numbered by record, on top of commit 5040837, and n/r marks a
figure that the run did not reach or keep. Partition runs 08 and S8 and top
runs 07 and S5 are those of one ``make signoff`` from a clean checkout of
commit 4865363. Partition runs 09 and 10 and top run 08 follow the RTL
change of the invalidation port; S9 and S6 are their sign-off runs in the
working checkout, and the release run of record release_1_0 rebuilds them
from a clean checkout as S10 and S7. The release run of record release_1_0_1
rebuilds them once more, under the outline goals of the final RTL, as S11
and S8. Partition run 11 and top run 09 carry the per-bank count table; the
release run of record release_1_1 rebuilds them as S13 and S10, and that of
record release_1_1_1, on the limits of that outline, as S14 and S11.
Partition runs 12a to 12 and top runs 10a to 10 repair the hold delay cells
at their causes (record hold_cells); they ran in the working checkout on the
commits between 2603745 and the release commit of release 1.2, S15 and S12
are their sign-off runs with ``--record``, and the release run of record
release_1_2 rebuilds them as S16 and S13. Partition runs 13a to 14 and top
runs 11 to 12 add the spare cells (record spare_cells) in the working
checkout, and the release run of record release_1_3 rebuilds partition run
14 and top run 12 as S20 and S17. For release 1.4 the partition is release
1.3's layout, rebuilt and held to its digest; S21 signs it off with the new
bench (record eco_errors2), and the release run of record release_1_4 does
so again as S22. Partition runs 15 to 18 close the 900 MHz grade of release
2.0 (record grade_900_budgets), S23 to S26 being their sign-off timing
groups alone (``--only timing``); S27 is the full sign-off of run 18 in the
working checkout with ``--record``, and the release run of record
release_2_0 rebuilds it as S28. S29 signs run 18 off again, rebuilt
unchanged, under the bench's port wait pattern (record update_port_wait).
Partition run 19 carries the update queue of twelve entries, and S30 is its
sign-off in the working checkout with ``--record``, and S31 its rebuild from
a clean clone under the release bars (record update_credits).
Record grade_900_baseline times release
1.4's layout at 1.111 ns before any change.

.. image:: core_filter_layout.png
   :width: 600

The routed partition of run 19, with the four banks along the north edge,
M5 straps in red, M6 straps in blue and the spare cells in green.

===  ======================================  ==================  ======  ======  ===========  ===========  ===  =============
Run  State                                   Stage reached       WNS ps  TNS ps  Hold WNS ps  Overflow     DRC  Cell area um²
===  ======================================  ==================  ======  ======  ===========  ===========  ===  =============
01a  outline 118.26 × 78.84 um, M4 at 0.016  route, stopped      +50.0   0       +11.5        n/r          178  3,248.2
01b  bank pins clear of M4 cross tracks      final, failed       +66.8   0       +11.3        0            3    n/r
01c  rows stop 2.7 um under the banks        GDS                 +71.9   0       +7.5         0            0    3,270.5
S1   sign-off of 01c                         FAIL                +81.4   0       +8.0         0            0    3,270.5
02a  port buffers (SLVT), new count table    GDS                 +83.0   0       +10.7        n/r          0    3,204.1
02b  RVT port buffers                        GDS                 +42.4   0       +4.6         0            0    3,195.8
S2   sign-off of 02b                         FAIL                +50.6   0       +4.2         0            0    3,195.8
03   bank clock leaf, ECO hold margin        GDS                 +60.1   0       +7.9         0            0    3,262.3
S3   sign-off of 03                          FAIL                +66.2   0       +8.7         0            0    3,262.3
04a  M5 straps 0.312 um at 1.44 um (trial)   grt, failed         n/r     n/r     n/r          582 for 406  n/r  n/r
04b  ECO slew repair after hold repair       GDS                 +61.2   0       +13.4        0            0    3,266.7
S4   sign-off of 04b                         FAIL                +66.2   0       +12.8        0            0    3,266.7
05   clock trunks held to M5 and M6          GDS                 +65.4   0       +11.7        0            0    3,265.5
S5   sign-off of 05                          FAIL (ir, mutants)  +66.4   0       +13.1        0            0    3,265.5
06   M6 straps over the bank row, tree       GDS                 +41.9   0       +12.8        0            0    3,281.8
     south of it
S6   sign-off of 06                          FAIL (mutants)      +50.4   0       +10.7        0            0    3,281.8
S7   sign-off of 06, new bench cases         PASS                +50.4   0       +10.7        0            0    3,281.8
08   bank clock buffers one level above      GDS                 +44.4   0       +12.7        0            0    3,223.2
     the leaves, BUFx12f
S8   sign-off of 08                          PASS                +52.9   0       +9.7         0            0    3,223.2
09   invalidation port, frozen outline       GDS                 +52.4   0       +11.9        0            0    n/r
10a  outline of 2,280 sites by 298 rows      route, failed       +51.6   0       +10.9        0            n/r  n/r
10   2,264 sites, bank lift, wires from M2,  GDS                 +49.9   0       +13.3        0            0    3,506.9
     ECO slew round, L2 outputs at 40 fF
S9   sign-off of 10                          OPEN (goals)        +76.2   0       +12.8        0            0    3,506.9
S10  release run of commit 169827b           FAIL (goals, under  +76.2   0       +12.8        0            0    3,506.9
                                             --release)
S11  release run of commit 1f47c1b           PASS (under         +76.2   0       +12.8        0            0    3,506.9
     (release 1.0.1)                         --release)
11a  per-bank count table, six credits, on    GDS                 +81.4   0       +13.2        0            0    3,756.3
     the outline of 1.0.1
11b  2,336 sites by 303 rows                 GDS                 +39.7   0       +13.8        0            0    n/r
11   2,312 sites by 303 rows, candidate      GDS                 +60.1   0       +12.3        0            0    3,728.8
     from the queue alone
S12  sign-off of 11, clean clone of affeefb  OPEN (goals)        +87.9   0       +10.5        0            0    3,728.8
S13  release run of commit 69bf153           FAIL (goals, under  +87.9   0       +10.5        0            0    3,728.8
     (release 1.1)                           --release)
S14  release run of commit 2603745           PASS (under         +87.9   0       +10.5        0            0    3,728.8
     (release 1.1.1)                         --release)
12a  chains ordered along the tree           GDS                 +43.0   0       +10.2        n/r          n/r  3,617.7
12b  12a, bank clock two levels up (trial)   GDS                 +64.9   0       +12.9        n/r          n/r  3,622.6
12c  inputs repaired 6 ps ahead              GDS                 +65.8   0       +10.4        n/r          n/r  n/r
12d  hold repair without padding             GDS                 +32.3   0       +10.3        n/r          n/r  n/r
12e  setup to 70 ps on global routes,        GDS                 +96.0   0       +10.5        n/r          n/r  n/r
     inputs 8 ps ahead
12f  12e, bank clock two levels up           GDS                 +102.0  0       +10.3        n/r          n/r  3,619.6
12g  outline of 2,264 sites by 303 rows      GDS                 +91.7   0       +10.1        n/r          n/r  3,607.9
12h  scan_out port buffer moved alone        GDS                 +112.0  0       +10.6        n/r          n/r  3,598.8
12i  flops sorted by name before the walk    GDS                 +88.2   0       +10.2        n/r          n/r  n/r
12   bank clock buffers on VDD straps        GDS                 +90.6   0       +10.1        0            0    3,595.0
S15  sign-off of 12, working checkout        PASS                +94.1   0       +9.4         0            0    3,595.0
S16  release run of commit 673367e           PASS (under         +94.1   0       +9.4         0            0    3,595.0
     (release 1.2)                           --release)
13a  spares, outline of 2,264 sites          GDS                 +94.2   0       +10.3        n/r          n/r  n/r
13   2,288 sites by 303 rows                 GDS                 +97.1   0       +10.1        n/r          n/r  3,690.5
S17  sign-off of 13, working checkout        FAIL (record)       +108.4  0       +9.5         0            0    3,690.5
S18  S17 again with ``--record``             PASS                +108.4  0       +9.5         0            0    3,690.5
14   banks clear of the M5 straps            GDS                 +89.2   0       +10.2        0            0    3,686.0
S19  sign-off of 14, working checkout        PASS                +101.5  0       +9.8         0            0    3,686.0
S20  release run of commit 78ff959           PASS (under         +101.5  0       +9.8         0            0    3,686.0
     (release 1.3)                           --release)
S21  release 1.3's layout for release 1.4,   PASS                +101.5  0       +9.8         0            0    3,686.0
     working checkout, with the new bench
S22  release run of commit 8f8801d           PASS (under         +101.5  0       +9.8         0            0    3,686.0
     (release 1.4)                           --release)
15   clk_mesh at 1.111 ns, release 1.4's     GDS                 +28.2   0       +10.3        n/r          n/r  3,737.5
     budgets
S23  sign-off timing of 15                   PARTIAL (timing)    +29.2   0       +9.7         n/r          n/r  3,737.5
16   budgets from the top's measured share,  GDS                 +18.9   0       +10.4        0            0    3,715.5
     ECO setup repair to 15 ps
S24  sign-off timing of 16                   PARTIAL (timing)    +23.1   0       +9.9         n/r          n/r  3,715.5
17   budgets measured again (hub 690/740,    GDS                 +23.4   0       +10.2        0            0    3,752.3
     each L2 bus its own)
S25  sign-off timing of 17                   PARTIAL (timing)    +30.3   0       +9.9         n/r          n/r  3,752.3
18   the pins of release 1.4                 GDS                 +6.8    0       +10.1        0            0    3,716.0
S26  sign-off timing of 18                   PARTIAL (timing)    +14.3   0       +9.7         n/r          n/r  3,716.0
S27  sign-off of 18, working checkout        PASS                +14.3   0       +9.7         0            0    3,716.0
S28  release run of commit fe368d0           PASS (under         +14.3   0       +9.7         0            0    3,716.0
     (release 2.0)                           --release)
S29  sign-off of 18 rebuilt, commit          PASS (with          +14.3   0       +9.7         0            0    3,716.0
     da7c7da, new bench                      ``--record``)
19   update queue of twelve entries          GDS                 +15.5   0       +10.1        0            0    3,846.0
S30  sign-off of 19, working checkout        PASS (with          +21.9   0       +9.7         0            0    3,846.0
                                             ``--record``)
S31  run 19 rebuilt from a clean clone of    PASS (under         +21.9   0       +9.7         0            0    3,846.0
     commit aab958f                          --release)
20   budgets of 795, 750 and 800 ps on the   GDS                 +13.7   0       +10.2        n/r          n/r  n/r
     L2 snoop outputs and scan ports (trial)
S32  sign-off timing of 20                   PARTIAL (timing)    +20.1   0       +9.9         n/r          n/r  n/r
S33  run 19 rebuilt from a clean clone of    PASS (under         +21.9   0       +9.7         0            0    3,846.0
     commit e8af14b                          --release)
===  ======================================  ==================  ======  ======  ===========  ===========  ===  =============

The records are core_filter_01 (outline), core_filter_02 (first sign-off),
core_filter_03 (bank clock), core_filter_04 (hold buffers and the drop over
the bank row), core_filter_05 (clock trunks), core_filter_06 (straps over
the bank row, and the tree kept south of it), core_filter_07 (the partition
signs off), core_filter_08 (banks clocked with the flops), core_filter_09
(the invalidation port and the new outline) and core_filter_11 (the per-bank
count table and the outline set again); runs 12a to 12 are in record
hold_cells, runs 13a to 14 in record spare_cells, and run 20, a trial of the
port budgets that was not kept, in record rf64_flat_setup. S33 rebuilds run
19 from a clean clone of commit e8af14b under the release bars.
``signoff.csv`` is written by ``signoff run --record``, and holds the figures
of partition run S30 and top run S31, those of top run S18
(``snoop_filter_eco``, release 1.4), and those of the derivative's DS14 and
DS15.

Top level
---------

The top's runs, on the partition's views of the time. Their records are
snoop_filter_01 (east ports in line with their corridors), snoop_filter_02
(clock gate copies and a trunk for the partitions), snoop_filter_03 (the first
sign-off runs), snoop_filter_04 (static drop with the partitions' power),
snoop_filter_05 (the top signs off), snoop_filter_06 (one ``make signoff``
from a clean checkout), snoop_filter_hold_trial (cells by class, and a trial
of ring hold delay at the launch side), snoop_filter_07 (the top on the larger
partition), snoop_filter_scan_enable (``scan_en`` timed in the shift mode),
snoop_filter_09 (the top on the partition of the per-bank count table),
hold_cells (hold delay cells by cause and their repair), eco_errors2 (the
metal-only ECO of release 1.4), spare_cells (the
spare cells) and grade_900_budgets (the 900 MHz grade). S4 is the
sign-off run on the partition's passing run S7, S5 on its run S8, S6 on its
run S9, S9 on its run S12, S12 on its run S15, S14 on its run S17, S16 on its
run S19 and S18 on its run S21. At 900 MHz S20 times the top on the
partition's S23, S21 and S22 on its S24, S23 and S24 on its S25, and S25 on
its S26; S26 is the full sign-off of run 19 on the partition's S27, and the
release run rebuilds it as S27. S28 is run 19 rebuilt unchanged and signed
off on the partition's S29 under the bench's port wait pattern, open on its
goal (record update_port_wait). Top run 20 is laid out on partition run 19
with the update queue of twelve entries, and S29 signs it off on the
partition's S30. Top run 21 is the clean build of commit aab958f, whose
synthesis read partition run 19's final views; S30 failed only its record
and S31 signs it off with ``--record`` (record update_credits). Top run 22
is the top laid out on the trial partition run 20, whose port budgets were
not kept (record rf64_flat_setup), and S33 is the release-bar sign-off of
run 21 rebuilt from a clean clone of commit e8af14b, on the partition's S33.

===  =========================================  ==============  ======  ======  ===========  ========  ===  =============
Run  State                                      Stage reached   WNS ps  TNS ps  Hold WNS ps  Overflow  DRC  Cell area um²
===  =========================================  ==============  ======  ======  ===========  ========  ===  =============
00   committed top, resized partition views     GDS             +26.0   0       +11.0        41        0    3,481.1
01   east ports in line (trial)                 final           -10.9   -22.5   +12.7        2         1    3,511.3
02   gate copies, partition trunk, port bufs    GDS             +49.6   0       +10.9        0         2    3,578.7
03   HB4xp67 out, M8/M9 10 um, M7 every 8th     GDS             +65.8   0       +9.2         0         0    3,659.2
S1   sign-off of 03                             FAIL            -38.4   -115.4  -20.1        n/r       0    3,659.2
04   trunk net names, macro clock leaves        GDS             +70.2   0       +11.5        0         0    3,677.5
S2   sign-off of 04                             FAIL            +60.2   0       +11.1        n/r       0    3,677.5
05   new partition views, M8/M9 5 um, M7 4th    GDS             +58.2   0       +11.7        2         0    3,677.2
06   second M7 set outside the corridors        GDS             +49.7   0       +11.2        0         0    3,677.1
S3   sign-off of 06                             FAIL            +24.6   0       +10.9        n/r       0    3,677.1
S4   sign-off of 06, partition run S7           PASS            +24.6   0       +10.9        n/r       0    3,677.1
07   partition run 08 views                     GDS             +32.4   0       +11.1        0         0    3,705.6
S5   sign-off of 07, partition run S8           PASS            +24.1   0       +11.0        n/r       0    3,705.6
T    hold delay at the clk_ring launches, on    grt             +40.7   0       +11.0        0         n/r  3,552.5
     copies of run 07 (trial)
08   partition run 10 views, launch-side ring   GDS             +38.8   0       +10.6        0         0    3,551.8
     hold delay, wires from M2
S6   sign-off of 08, partition run S9           FAIL (bench     +55.3   0       +10.4        n/r       0    3,551.8
                                                edited in run)
S7   release run of commit 169827b              FAIL (levels,   +55.3   0       +10.4        n/r       0    3,551.8
                                                goals, under
                                                --release)
S8   release run of commit 1f47c1b              PASS (under     +55.3   0       +10.4        n/r       0    3,551.8
     (release 1.0.1)                            --release)
09a  partition run 11 views, 360 x 180 um,      GDS             +53.0   0       +11.8        0         0    n/r
     scan_en hold into chain 20
09   routed-trunk allowance in the balance,     GDS             +28.5   0       +19.8        0         0    3,664.0
     hold margin 18 ps, ECO at 8 ps and 288 ps
S9   sign-off of 09, partition run S12          PARTIAL (open   +44.4   0       +19.6        n/r       n/r  3,664.0
     (mutants and drc left out)                 levels, goals)
S10  release run of commit 69bf153              FAIL (levels,   +44.4   0       +19.6        n/r       0    3,664.0
     (release 1.1)                              goals, under
                                                --release)
S11  release run of commit 2603745              PASS (under     +44.4   0       +19.6        n/r       0    3,664.0
     (release 1.1.1)                            --release)
10a  chains along the tree, margin 10 ps,       GDS             +33.5   0       +10.1        n/r       n/r  n/r
     L2 inputs 8 ps ahead, on partition 12c
10b  ring launch chains grown after             GDS             +33.3   0       +9.6         n/r       n/r  n/r
     estimation
10c  no hold repair on global routes            GDS             +9.6    0       +13.4        n/r       n/r  n/r
     (trial)
10d  hold repair without padding, on 12d        GDS             +22.8   0       +10.7        n/r       n/r  n/r
10e  on partition 12e                           GDS             +44.9   0       +10.1        n/r       n/r  n/r
10f  on partition 12g                           GDS             +65.3   0       +10.1        n/r       n/r  3,481.8
10g  on partition 12h                           GDS             +66.9   0       +10.1        n/r       n/r  3,468.5
10h  on partition 12                            GDS             +64.6   0       +6.9         n/r       n/r  3,450.5
10i  west inputs 8 ps ahead                     GDS             +33.3   0       +10.2        n/r       n/r  n/r
10   west outputs 35 ps later                   GDS             +82.5   0       +10.3        0         0    3,453.9
S12  sign-off of 10, partition run S15          PASS            +72.7   0       +8.1         n/r       0    3,453.9
S13  release run of commit 673367e              PASS (under     +72.7   0       +8.1         n/r       0    3,453.9
     (release 1.2)                              --release)
11   spares, on partition 13                    GDS             +94.6   0       +10.2        n/r       n/r  3,532.6
S14  sign-off of 11, partition run S17          FAIL (drc,      +77.2   0       +4.1         n/r       6    3,532.6
                                                levels,
                                                record)
11b  setup repair of failing paths alone        GDS             +54.2   0       +10.3        n/r       n/r  n/r
     on global routes (trial)
12a  on partition 14, no setup margin           GDS             +45.0   0       +10.2        n/r       n/r  n/r
S15  sign-off of 12a, stopped after timing      n/r             +56.6   n/r     n/r          n/r       n/r  n/r
12   setup to 70 ps on global routes            GDS             +66.3   0       +10.2        0         0    3,592.0
S16  sign-off of 12, partition run S19          PASS            +67.1   0       +8.9         n/r       0    3,592.0
S17  release run of commit 78ff959              PASS (under     +67.1   0       +8.9         n/r       0    3,592.0
     (release 1.3)                              --release)
13   ERRORS[2] by a metal-only ECO on run 12    GDS             +66.3   0       +10.2        n/r       0    3,592.0
     rebuilt as release 1.3 (11 spares)
S18  sign-off of 13 (snoop_filter_eco),         PASS            +66.6   0       +8.9         n/r       0    3,592.0
     partition run S21
S19  release run of commit 8f8801d              PASS (under     +66.6   0       +8.9         n/r       0    3,592.0
     (release 1.4)                              --release)
14   clk_mesh at 1.111 ns on partition 15       GDS             -4.0    -4.0    +10.2        n/r       n/r  n/r
S20  sign-off timing of 14                      FAIL (setup)    -3.7    -6.6    +7.5         n/r       n/r  n/r
15   balance to the partitions' sign-off        GDS             +58.6   0       +9.4         n/r       n/r  n/r
     arrival, on partition 16
S21  sign-off timing of 15                      PARTIAL         +63.9   0       +9.0         n/r       n/r  n/r
16   west outputs held 55 ps later              GDS             +58.8   0       +10.0        0         0    3,579.0
S22  sign-off timing of 16                      PARTIAL         +66.0   0       +4.8         n/r       n/r  3,579.0
17   on partition 17                            GDS             +45.2   0       +10.2        n/r       n/r  n/r
S23  sign-off timing of 17                      PARTIAL         +67.9   0       +6.4         n/r       n/r  n/r
18   registers 15 ps after the partitions'      GDS             +67.3   0       +10.3        0         0    3,572.3
     mean, finer last step
S24  sign-off timing of 18                      PARTIAL         +56.7   0       +7.1         n/r       n/r  3,572.3
19   the pins of release 1.4, on partition 18   GDS             +63.6   0       +10.3        0         0    3,574.0
S25  sign-off timing of 19                      PARTIAL         +49.5   0       +8.0         n/r       n/r  3,574.0
S26  sign-off of 19, partition run S27          PASS            +49.5   0       +8.0         0         0    3,574.0
S27  release run of commit fe368d0              PASS (under     +49.5   0       +8.0         0         0    3,574.0
     (release 2.0)                              --release)
S28  sign-off of 19 rebuilt on S29, commit      OPEN (goals,    +49.5   0       +8.0         0         0    3,574.0
     da7c7da, new bench                         ``--record``)
20   on partition 19, update queue of twelve    GDS             +53.8   0       +10.2        0         0    3,571.4
S29  sign-off of 20 on S30, working checkout    PASS            +49.6   0       +5.0         0         0    3,571.4
21   clean clone of commit aab958f, the top     GDS             n/r     n/r     n/r          0         0    3,552.6
     synthesized on partition run 19's views
S30  sign-off of 21 under --release             FAIL (record)   +61.8   0       +4.8         0         0    3,552.6
S31  sign-off of 21 with ``--record``           PASS            +61.8   0       +4.8         0         0    3,552.6
22   on partition run 20 (trial)                GDS             +62.2   0       +10.3        n/r       n/r  n/r
S32  sign-off timing of 22                      PARTIAL         +31.1   0       +6.6         n/r       n/r  n/r
S33  run 21 rebuilt from a clean clone of       PASS (under     +61.8   0       +4.8         0         0    3,552.6
     commit e8af14b                             --release)
===  =========================================  ==============  ======  ======  ===========  ========  ===  =============

The 64-row derivative
---------------------

The derivative's levels, ``core_filter_rf64`` and ``snoop_filter_rf64``,
are numbered on their own, partition runs P1 to P8 and top runs T1 to T9
(record rf64_closure, which holds their table). Their full sign-off runs in
the working checkout, with ``--record``, wrote the derivative's rows of
``signoff.csv``: DS1 for partition run P8 and DS2 for top run T9. The
release run of record release_2_1 rebuilds them as DS3 and DS4. DS5 and
DS6 sign them off again, rebuilt unchanged, under the bench's port wait
pattern and its goal (record update_port_wait). Partition run P9 and top
run T10 carry the update queue of twelve entries (flow figures +15.1 and
+41.7 ps setup, +10.2 and +10.4 ps hold), and DS7 and DS8 are their sign-off
runs in the working checkout with ``--record``. The clean build of commit
aab958f rebuilt P9 (DS9) but gave a different top, T11, since the working
build had synthesized T10 on the partition's older views; DS10 failed only
its record, and DS11 signs T11 off with ``--record`` (record update_credits).
Partition runs P10 to P15 and top runs T12 to T21 restore the flat setup
over both levels that T11 missed (record rf64_flat_setup, which holds their
table). DS12 and DS13 sign off the clean build of commit e8af14b (P12 and
T20) with ``--record``; its partition failed the project's utilization
target (50.24%). DS14 and DS15 sign off the clean build of commit 4071527
(P15 and T21) with ``--record``, and wrote the derivative's rows of
``signoff.csv``.

.. image:: core_filter_rf64_layout.png
   :width: 600

The derivative's routed partition of run P15, with the eight bank halves in
four facing pairs along the north edge and a spare group below each bank
channel.

====  ======================================  ===========  ======  ===========  ======
Run   State                                   Verdict      WNS ps  Hold WNS ps  Drop
====  ======================================  ===========  ======  ===========  ======
DS1   sign-off of P8, working checkout        PASS         +8.5    +10.1        0.34%
DS2   sign-off of T9 on DS1, working          PASS         +36.2   +5.0         1.14%
      checkout
DS3   release run of commit ce8aa39           PASS (under  +8.5    +10.1        0.34%
      (release 2.1), P8 rebuilt               --release)
DS4   release run of commit ce8aa39           PASS (under  +36.2   +5.0         1.14%
      (release 2.1), T9 on DS3                --release)
DS5   sign-off of P8 rebuilt, commit          PASS         +8.5    +10.1        0.34%
      da7c7da, new bench, ``--record``
DS6   sign-off of T9 rebuilt on DS5, commit   OPEN         +36.2   +5.0         1.14%
      da7c7da, new bench, ``--record``,
      goal open
DS7   sign-off of P9, working checkout,       PASS         +10.1   +10.0        0.29%
      ``--record``
DS8   sign-off of T10 on DS7, working         PASS         +35.2   +8.8         1.17%
      checkout, ``--record``
DS9   P9 rebuilt from a clean clone of        PASS (under  +10.1   +10.0        0.29%
      commit aab958f                          --release)
DS10  T11, the top of that clean build,       FAIL         +0.8    +10.0        1.17%
      under --release                         (record)
DS11  T11 with ``--record``                   PASS         +0.8    +10.0        1.17%
DS12  P12 from a clean clone of commit        PASS         +14.5   +11.3        0.32%
      e8af14b, ``--record``
DS13  T20 on DS12, ``--record``               PASS         +32.8   +9.1         1.17%
DS14  P15 from a clean clone of commit        PASS         +19.1   +9.8         0.26%
      4071527, ``--record``
DS15  T21 on DS14, ``--record``               PASS         +39.8   +10.4        1.17%
====  ======================================  ===========  ======  ===========  ======

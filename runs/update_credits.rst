Update credits
==============

Record update_port_wait left requirement 3 open at the update port: a
credit came back only when its update read its bank, so six fills held by a
snoop stream kept every credit and the fills to an idle bank waited 57
cycles. Once the bench's reference model could take another credit rule,
the count table was changed to the one that record's trial had shown.

Change
------

The queue has twelve entries. The count table counts the L2's credits
(``credits_held``) and the L2's credits plus the queued updates
(``credits_reserved``), and pulses in the next cycle when the L2 would hold
fewer than six and both together would be fewer than twelve (Region snoop
filter: interface, section Counts). Held updates take queue entries instead
of credits.

The first partition layout of the change missed setup by 21.7 ps at global
routing, from ``l2_update_data[38]`` through the operation decode and a
4-bit add into ``update_credit`` and ``credits_reserved``. The port's valid
and operation bits now only select between counts worked out both ways
ahead, and the next layout had +9.7 ps at global routing, the worst paths
then being ``scan_en`` into clock gates as in release 2.0.

=======================================  ================  ================
Measure                                  Six credits,      Twelve entries
                                         release 2.0       (this change)
=======================================  ================  ================
``update_port_wait_cycles``, both tops   57                0
``make update-throughput``, feed A       996 at worst      1,000
``make update-throughput``, feed B       975 at worst      1,000
Partition cells, synthesized             19,728            20,798
Partition setup / hold, sign-off         +14.3 / +9.7 ps   +21.9 / +9.7 ps
Top setup / hold, sign-off               +49.5 / +8.0 ps   +49.6 / +5.0 ps
Flat setup SS / hold FF                  +36.2 / +7.8 ps   +40.4 / +8.0 ps
Derivative partition setup / hold        +8.5 / +10.1 ps   +10.1 / +10.0 ps
Derivative top setup / hold              +36.2 / +5.0 ps   +35.2 / +8.8 ps
Derivative flat setup SS / hold FF       +23.0 / +9.3 ps   +13.0 / +7.0 ps
=======================================  ================  ================

The throughput bench's long run (``make update-throughput-long``, sixteen
seeds of 1,000,000 cycles) reads 1,000 in every window of feed A, 993 at
worst in feed B and 954 to 976 in feed C, whose snoops crowd one region at a
time. Each of those windows is explained by the bound of the specification
(section Update): in every cycle without a credit the queue had held eleven
or twelve updates two cycles before (25 such cycles in feed B, 30,914 in
feed C).

Runs
----

Both products were built from the RTL of commit 5357671 in
the working checkout and signed off with ``--record``. The bench then
gained the slot-11 cases for mutant 17 (commit dc46834), which the release
runs include.

=====  ==================  ==================  ==========================
Run    Level               Layout              Verdict
=====  ==================  ==================  ==========================
S30    core_filter         partition run 19    SIGNOFF PASS
S29    snoop_filter        top run 20          SIGNOFF PASS
DS7    core_filter_rf64    P9                  SIGNOFF PASS
DS8    snoop_filter_rf64   T10                 SIGNOFF PASS
=====  ==================  ==================  ==========================

::

  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutant run left survivors 17, 23 and 26 in both products
(27 of 30 caught, 20 of 20 in control). Mutant 17 (queue entry 11 tests the
snoop of the wrong bank) needs a full queue held on one bank and was a gap
of the bench, now closed by the slot-11 cases; mutants 23 and 26 are proved
harmless (design review, section Surviving mutants). The tops caught 30 of
30 and 20 of 20.

The project's checks (rules, flat timing and clocks, targets, cell classes,
spare tables, pins, timing views, four-state check, proofs, scan flush and
placed-netlist equivalence) passed on both builds.

Clean builds
------------

One ``make signoff SIGNOFF_FLAGS=--release`` and one ``make signoff-rf64
SIGNOFF_FLAGS=--release`` ran side by side from clean clones of commit
aab958f, on four threads each (75 min 17 s and 76 min 43 s), beside a CI
rehearsal. The partitions rebuilt equal to partition run 19 and P9 and were
signed off under the release bars as S31 and DS9 (SIGNOFF PASS, every
figure within the record). The tops were not:

::

  FAIL  record       21 of 22 items passed, 0 s
          fail excepted_endpoints: 9833, recorded as 9701 (within 0.02)
  SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: record
  FAIL  record       20 of 22 items passed, 0 s
          fail excepted_endpoints: 9831, recorded as 9795 (within 0.02)
          fail setup_slack_ns: 0.000774, recorded as 0.035189 (within 0.0222)
  SIGNOFF FAIL snoop_filter_rf64 (not signed off): 28 passed; failed: record

The working build had written the partition's views twice, first from the
routed stage and then from the final stage after its ECO round, and the
top's synthesis, which reads the partition's slow view without depending on
it in make, had run in between. Its tops (top run 20 and T10) were therefore
synthesized on the older view (16,290 and 16,330 cells against 16,318 and
16,321 in the clean builds) and placed differently. The flow now makes the
view a prerequisite of the top's synthesis (commit 4906183). The clean
builds are the ones that rebuild from the committed files, so their tops
were signed off again with ``--record`` on the same build folders: top
S31 and derivative DS11, both SIGNOFF PASS. Top run 20 and T10 and their
sign-off runs S29 and DS8 stand only as the working runs. The clean builds'
tops are top run 21 and T11.

=============================  ===================  ===================
Top                            Working build        Clean build
=============================  ===================  ===================
900 MHz block: run             top run 20, S29      top run 21, S31
cells, synthesized / placed    16,290 / 25,159      16,318 / 24,614
setup / hold, sign-off         +49.6 / +5.0 ps      +61.8 / +4.8 ps
flat setup SS / hold FF        +40.4 / +8.0 ps      +40.4 / +5.3 ps
derivative: run                T10, DS8             T11, DS11
cells, synthesized / placed    16,330 / 25,156      16,321 / 25,397
setup / hold, sign-off         +35.2 / +8.8 ps      +0.8 / +10.0 ps
flat setup SS / hold FF        +13.0 / +7.0 ps      -9.6 / +10.0 ps
=============================  ===================  ===================

The partitions' sign-off runs S31 and DS9 caught 28 of 30 mutants: the bench
now catches survivor 17.

In the clean builds the project's checks failed twice: the top's spare
table (written from top run 20) and, in the derivative, flat timing over
both levels at SS, setup -9.6 ps (TNS -78.6 ps) with the 5% OCV derates.
The check names no path; timed again with the derates off, the worst path
runs from ``l2_1_update_data[4]`` through the region hash into
``u_core_filter1/u_count_table.queue_index[3][4]`` (+51.7 ps then). The
derivative top alone reads +0.8 ps on the same input up to the partition's
pin, and
its routed ECO round could not repair it (three endpoints, no cell to
change on the port-to-pin wire). The spare tables are written again from
the clean builds; the flat setup miss stays open.

Not done here: the class shares of the port budgets
(``scripts/timing_classes.tcl``) were not measured again on these layouts,
and the derivative partition's spare reach is 39.7 um, as before.

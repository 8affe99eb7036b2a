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

Not done here: the class shares of the port budgets
(``scripts/timing_classes.tcl``) were not measured again on these layouts,
and the derivative partition's spare reach is 39.7 um, as before.

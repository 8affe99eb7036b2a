Release 2.1
===========

Release 2.1 is commit ce8aa39, the 64-row derivative of release 2.0: each
count table bank built from two ``fakeregfile_64x64``, 34 macros in the
block, at 900 MHz, signed off at its own levels ``core_filter_rf64`` and
``snoop_filter_rf64`` (record rf64_closure). Its release run was one ``make
signoff-rf64 SIGNOFF_FLAGS=--release`` from a clean clone of that commit,
on four threads (``THREADS`` = 4 and ``-j 4`` for the sign-off command), in
77 minutes 29 seconds, and it exited 0. The derivative's partition sign-off
run is DS3 and its top's DS4. The same make run then rebuilt release 2.0's
two levels from the same checkout and compared them with the digests of
release 2.0's release run.

Sign-off
--------

Both derivative levels are signed off under the release bars, and every
figure of both reports equals that of the working runs DS1 and DS2, which
wrote the derivative's rows of ``runs/signoff.csv``, but the simulator's
run time:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS core_filter_rf64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS snoop_filter_rf64: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup at SS and hold at FF are +8.5 and +10.1 ps in the partition and +36.2
and +5.0 ps at the top, both modes met at SS, TT and FF. The static drop is
0.34% (VDD) in the partition and 1.14% at the top, 1.48% in all, with each
``fakeregfile_64x64`` at 0.94 mW and both halves of a bank counted; power in
the workload run at TT is 14.47 mW for the partition and 68.99 mW for the
block (release 2.0: 12.46 and 60.71 mW). The mutant runs catch 29 of 30 (20
of 20 in control) in the partition and 30 of 30 (19 of 20) at the top; the
survivors are partition 19 and top 98, the same as release 2.0's, both
proved harmless by ``make proofs``. Coverage is 100% of lines and branches
at both levels. The locked bench ran unchanged, every run at 1.111 ns and
the 9:1 clock ratio: 1,000 snoops, misses and updates per 1,000 cycles,
snoop latency 6 and miss latency 5 cycles, no extra wait of held updates.
The partition has 20,098 synthesized and 24,866 placed cells on 135.216 x
90.144 um (48.82% used), the top 16,408 and 25,133 on 384.576 x 192.288 um.

Project checks of the run
-------------------------

All passed: the rule reports of both levels (no violation); the flat report
over both levels in both modes at SS, TT and FF (setup +23.0 ps at SS, hold
+9.3 ps at FF, ``clk_mesh`` skew 84.9 ps and latest sink 501.9 ps at SS,
``clk_ring`` 11.8 and 116.6 ps); the targets (outline, aspect, utilization
48.82%, SLVT 9.0% and 2.7%, channels 11.488 to 12.000 um); every placed cell
in a class (24,866 and 25,133), with 560 hold delay cells in the partition
and 3,284 at the top, 5,524 in the block against at most 7,666; the spare
tables against the final databases (442 and 425); the top's pins in release
2.0's order on every edge; no timing view more than 10 ps optimistic against
its layout; the four-state check; the formal proofs, the bank's among them,
with every case that must fail failing (the bank with a select reloaded
every cycle among them); the scan flush through 4,565 bits of the
partition's chains and 25,648 of the top's; and the equivalence of both
levels' placed netlists with the RTL.

::

   PASS flat func SS
   ok   setup                    WNS 23.0 ps, TNS 0.0 ps
   ok   insertion clk_mesh       501.9 ps from the port, at most 595
   ok   skew clk_mesh            84.9 ps between sinks (128.4 with derates), at most 100
   PASS flat func FF
   ok   hold                     WNS 9.3 ps, TNS 0.0 ps
   PASS pins: 1158 signal pins of build/rf64/views/snoop_filter.lef on the edges and in the order
   of flow/snoop_filter/pins_release_1_4.txt, positions not compared
   SCAN FLUSH PASS: 4565 bits through every chain
   SCAN FLUSH PASS: 25648 bits through every chain

The pin list that the check reads is release 1.4's, whose edges and order
release 2.0 keeps; the derivative's positions follow its longer edges, so
only edges and order are compared.

Release 2.0
-----------

The same make run rebuilt release 2.0's partition and top in ``build/``
from the same checkout and held both routed layouts to the digests recorded
from release 2.0's release run (``make check-release-2-0-layouts``: cells,
places, nets, wires, fill and special shapes by category):

::

   core_filter: SAME as the digest: every category matches
   snoop_filter: SAME as the digest: every category matches

Release 2.0 is therefore built unchanged by the scripts that it shares with
the derivative; it was not signed off again in this run.

Hand-off
--------

The derivative's measured integration tables
(``doc/integration_tables_rf64.rst``) and its pin tables
(``doc/pins_rf64.rst``) are written from this run's build folder (``make
integration-tables VARIANT=rf64`` and ``make pin-tables VARIANT=rf64``); the
pin tables change only in their heading, since every pin is where top run
T9 and partition run P8 put it. The timing views at the three corners, LEF,
GDS, netlists, SPEF and SDC are in ``build/rf64/views`` of the run and are
not committed.

After the release run
---------------------

Four runs were made later on the release run's build folder, outside
``make signoff-rf64``.

The project's own drop run of the derivative's top (``make ir-snoop_filter
VARIANT=rf64``, added by a later commit without a change to any layout
stage), with each partition at the power of DS3:

::

   drop: each core_filter at 14.475 mW from build/signoff/core_filter_rf64/report.json (PASS)
   drop: VDD 7.95 mV 1.135 % over 688328 pins
   drop: VSS 7.10 mV 1.015 % over 688328 pins
   PASS drop: 1.135 % within the limit of 1.50 %

The worst pins are the four partitions' supply pins, east column first, as
in sign-off's 1.14%. The same run with a copy of DS3's report that gives the
partition 0 mW read 0.712% (VDD), worst at the payload macro
``u_broadcast_table.u_payload_low`` (4.98 mV), near top run T1's 0.672% at
that macro; with one that gives 40 mW it failed at 3.135%, and with a
missing configuration it failed before loading the design. The first
floorplan's top figure therefore did not charge the partitions at their
pins (specification, section The 64-row derivative, Power grids). A top
rebuilt without the east-edge M5 keep-out of top run T8 read the same
1.135%, so that change is not the cause of the rise.

The floorplan check of the derivative's placed partition (``make
check-floorplan-core_filter VARIANT=rf64``, added by a later commit) passed
every check:

::

   PASS utilization            47.3% of the core (cells, taps and macros), target at most 48%
   PASS bank_placement         8 banks in MY-R0 pairs, channels 10.06 9.91 10.34 10.06 um
   PASS corridor               M6 blocked over 55.48-90.14 um
   PASS reserved_tracks        353 reserved M6 tracks (one in 4), 0 without an obstruction, ...
   PASS scan_chains            4 chains of 1132 1132 1132 1131 flops
   check_floorplan: every check passed on build/rf64/flow/core_filter/2_place.odb

It was first written with the nominal 10 um channel as the minimum and
failed on the 9.91 um channel, which the halves' moves by M5 pitches leave;
the minimum is now 9.0 um, 1 um under the nominal as release 2.0's 14 um is
under its 15 um. On release 2.0's placed partition it fails (0 banks of 8),
and release 2.0's own check passes as before.

The project's equivalence run on the routed top (``make
equiv-routed-snoop_filter VARIANT=rf64``, with release 2.0's
correspondences: clock gate copies allowed to stand for their gate, both
designs from their resets, ``scan_en`` at 0; budget 3,600 s) ended without a verdict, as release 2.0's
did:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
   at 2393 s; no-proof no relation between the registers was found
   diagnosis: 287 registers have no partner

Among the registers without a partner are the 100 spare flops and 156 of
the clock tree's gate copies. It stays a listed miss outside ``make signoff-rf64``;
the placed netlists are proved at both levels in the release run, and
sign-off's equiv and rtl checks prove the routed netlists.

Not run in this release run
---------------------------

The routed-top equivalence run, the project's own top drop run and the
placed partition's floorplan check are not part of ``make signoff-rf64``;
they ran afterwards as above. Sign-off's equiv, rtl and ir checks passed at
both levels in the release run.

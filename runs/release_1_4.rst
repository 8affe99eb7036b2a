Release 1.4
===========

Release 1.4 is commit 8f8801d. It adds ``ERRORS[2]``, a hint that matched no
live entry, made at the top by a metal-only ECO on release 1.3's routed
layout (record eco_errors2); the partition is release 1.3's. Its release run
was one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of that
commit, on four threads (``THREADS`` = 4 and ``-j 4`` for the sign-off
command), in 58 minutes 45 seconds. The run rebuilt release 1.3 from the
sources in ``eco/base``, built this checkout's partition, synthesized the
new RTL, applied the ECO and signed both levels off. The partition's sign-off
run is S22 and the top's S19.

Base
----

::

   PASS base sources: 92 files in build/base/src, 14 of them from eco/base/files
   SAME as the digest: every category matches      (base partition)
   SAME as the digest: every category matches      (base top)
   SAME as the digest: every category matches      (this checkout's partition)

Sign-off
--------

Both levels are signed off under the release bars, and every figure equals
that of the working runs S21 and S18, which wrote ``runs/signoff.csv``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS core_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 153 s
           note: layer/M1: frozen.except allows 21 changes
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS snoop_filter_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check's figures are cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 24. The mutant runs catch 29
of 30 (20 of 20 in control) in the partition and 30 of 30 (19 of 20) at the
top; top mutant 92 is now caught, and the survivors are partition 19 and top
98, both proved harmless. Coverage is 100% of lines and branches at both
levels.

The release run's ECO database is the working checkout's, byte for byte and
item by item (``make compare-layouts``: 971,392 items), and so is its
partition (284,392 items). The top's LEF is byte for byte release 1.3's.

Project checks of the run
-------------------------

All passed but one: the rule reports of both levels; the flat report over
both levels in both modes at SS, TT and FF, with the ECO's new paths; the
targets; every placed cell in a class (23,817 and 24,940), the ECO's 11
spares counted as logic and registers; the spare tables (442 and 414 spares
left); the used spares against the ECO stage's list; no timing view more than
10 ps optimistic against its layout; the four-state check; the formal
proofs, with every case that must fail failing; the scan flush through 4,561
bits of the partition's chains and 25,623 of the top's, on the final
netlists; the equivalence of the partition's placed netlist with the RTL; and
the mask comparison:

::

   PASS masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 changed

The miss is the equivalence checker's run on the ECO top's routed netlist,
which ends without a verdict (exit 2) as in record eco_errors2, so the
``make signoff`` command exits 2. Sign-off's equiv and rtl checks, which
passed in S19, prove that netlist equal to the resynthesised RTL and to the
RTL.

The integration notes' measured tables (``doc/integration_tables.rst``) and
the pin tables (``doc/pins.rst``) are written from this run's build folder.

Later commits change records, documents and their generators, and narrow the
base manifest to the build files of ``tools/``. ``make eco-base`` on that
manifest, from scratch in a folder of its own, matched both of release 1.3's
digests again. A CI rehearsal of commit 2633a65 passed its 11 steps on a
fresh clone with an empty HOME in about 12 minutes; ``make check-base-sources`` passes on the narrowed manifest.

Release 2.0
===========

Release 2.0 is commit fe368d0, the 900 MHz grade of the block: ``clk_mesh``
at 1.111 ns on release 1.4's outlines, pins and interface (records
grade_900_baseline and grade_900_budgets). No RTL changed since release 1.4;
both levels are laid out again from ``rtl/``, the top with ``ERRORS[2]``
synthesized. Its release run was one ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of that commit, on four threads (``THREADS`` = 4 and
``-j 4`` for the sign-off command), in 52 minutes 19 seconds. The partition's sign-off run
is S28 and the top's S27.

Sign-off
--------

Both levels are signed off under the release bars, and every figure of
both reports equals that of the working runs S27 and S26, which wrote
``runs/signoff.csv``, but the simulator's run time:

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

Setup at SS and hold at FF are +14.3 and +9.7 ps in the partition and +49.5
and +8.0 ps at the top. The static drop is 0.40% (VDD) in the partition and
1.37% at the top, 1.77% in all, with the macros at 1.35 and 0.675 mW; power
in the workload run at TT is 12.46 mW for the partition and 60.71 mW for the
block (11.02 and 53.85 mW at 800 MHz). The mutant runs catch 29 of 30 (20 of
20 in control) in the partition and 30 of 30 (19 of 20) at the top; the
survivors are partition 19 and top 98, both proved harmless. Coverage is
100% of lines and branches at both levels. The bench ran every run at
1.111 ns, the 9:1 clock ratio, and passed unchanged.

Project checks of the run
-------------------------

All passed, and ``make signoff`` exited 0: the rule reports of both levels
(no violation); the flat report over both levels in both modes at SS, TT
and FF (setup +36.2 ps at SS, hold +7.8 ps at FF, skew 75.2 ps, latest sink
512.3 ps); the targets (outline, aspect, utilization 48.48%, SLVT 5.9% and
2.6%, channels 11.5 to 12.0 um); every placed cell in a class (24,231 and
24,870); the spare tables against the final databases (442 and 425); the
top's pins against release 1.4's; no timing view more than 10 ps optimistic
against its layout; the four-state check; the formal proofs, with every case
that must fail failing; the scan flush through 4,561 bits of the partition's
chains and 25,622 of the top's; and the equivalence of both levels' placed
netlists with the RTL.

::

   PASS pins: 1160 pins of build/views/snoop_filter.lef as in flow/snoop_filter/pins_release_1_4.txt,
   in the same order on every edge
   SCAN FLUSH PASS: 4561 bits through every chain
   SCAN FLUSH PASS: 25622 bits through every chain

The integration notes' measured tables (``doc/integration_tables.rst``) and
the pin tables (``doc/pins.rst``) are written from this run's build folder;
the pin tables change only in their heading, since the pins are release
1.4's.

Equivalence of the routed top
-----------------------------

The project's equivalence run on the routed top had ended without a verdict
in release 1.4, with the tree's clock gate copies and the spare flops among
the registers it could not pair. One attempt gave the checker what it
lacked, on the routed netlist of top run 19 (``make
equiv-routed-snoop_filter``, budget 1,800 s): the copies allowed to stand
for their gate (``cloned_gates: allow``), both designs started from their
resets (``rst_mesh_n`` and ``rst_ring_n`` low for four cycles) with the
registers that no reset sets chosen after it, and ``scan_en`` held at 0 as
before. It ended as before:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
   at 1319 s; no-proof no relation between the registers was found
   diagnosis: 275 registers have no partner

Trials on top run 16 on the way: the same without the reset choice (281
registers without a partner, budget spent), registers paired one to one (713
without a partner), mode settled (no relation found), and ``unread: spare``,
which would let the unread spare flops go but which the checker takes only
when every register has a reset; with that asked, it refused the candidate
(3,977 of 4,207 storage cells without one). The data registers of this
design have no reset by intent, so the run stays a listed miss outside
``make signoff``. The placed netlists, which hold the scan chains, are proved
at both levels in the run above, and sign-off's equiv and rtl checks prove
the routed netlists.

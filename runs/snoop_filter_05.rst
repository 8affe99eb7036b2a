snoop_filter 05: the top signs off
==================================

Run S3 of the top failed on two items only. The drop check passed, at 1.27%
on VDD and 1.25% on VSS against 1.5%, and so failed on its pending row, under
which nothing failed any more. The levels check failed because the
partition's own whole run was still failing on mutants. Once the partition's
run S7 passed on the same GDS and RTL (record core_filter_07), both rows were
removed from the pending list and the top was signed off again on the same
layout, top run 06:

::

   PASS  ir           2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ===========  ===========
Figure                            run S3       run S4
================================  ===========  ===========
verdict                           FAIL         PASS
setup WNS (SS, func)              +24.6 ps     +24.6 ps
hold WNS (FF)                     +10.9 ps     +10.9 ps
static drop                       1.27%        1.27%
================================  ===========  ===========

Run S4 reads 48.1 mW in all, partitions included, 82,292 synthesized cells
over all levels and 26,766 placed cells at the top. The project's own checks
on the same layout: the manufacturability rules pass
at both levels (no trunk, padding or reserved-track violation), the targets
check passes at both levels, the scan flush passes through all 21 chains, and
the four-state check passes. The flat clock report over both levels meets
setup (+27.6 ps), hold and insertion (547 ps against 595 ps) at SS in the
functional mode, but reads 179 ps of clk_mesh skew against 100 ps, because
the partition's tree reaches its sinks 200 to 361 ps after its pin. That
miss stands in signoff/pending. The flat report was run for the functional
mode at SS only; the other modes and corners were not run on this layout.

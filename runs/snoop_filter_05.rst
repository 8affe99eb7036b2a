snoop_filter 05: whole sign-off of the top
===========================================

Three whole sign-off runs of the top were made, each on its own layout, with
the partition's sign-off report of the same partition GDS:

===  ======  ========================================================  ==========================
Run  Layout  Failed                                                    Cause
===  ======  ========================================================  ==========================
S1   03      gatesim, equiv, rtl, structure, crossings, power, ir,     trunk nets named as their
             parasitics, slack, clocks, levels, record                 buffers; macro leaf slew
S2   04      ir (2.38% VDD, 2.71% VSS), levels                         grid, see record 04
S3   06      ir (only the stale pending row), levels open              partition's run FAILs
===  ======  ========================================================  ==========================

In S1 the new trunk buffers and their nets had the same names, so the
netlist that sign-off wrote from the DEF could not be read by its
simulator and equivalence checks, and the four nets lost their parasitics.
The configuration now also lists the five reserved hint bits as unread
inputs and the crossings between clk_mesh and clk_ring: the register
bridge's request and acknowledge and the mesh side's reset state as
synchronizers, the held access and read data as qualified by them, and both
asynchronous resets. Scan ports are inserted and held with scan_en at 0.

Run S3 passes every check that the top owns:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: 98628 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row snoop_filter:ir: remove the row
   OPEN  levels       0 of 1 items passed
           fail core_filter: build/tflow/core_filter_report_0616.json says FAIL [open: ...]

==========================  ============  ============  ============
Figure                      S1            S2            S3
==========================  ============  ============  ============
setup WNS (func, SS)        -38.4 ps      +60.2 ps      +24.6 ps
hold WNS (func, FF)         -20.1 ps      +11.1 ps      +10.9 ps
clock pin slew (TT)         105 ps        22.5 ps       23.8 ps
drop VDD, VSS               not run       2.38, 2.71%   1.27, 1.25%
router and DRC markers      0, 0          0, 0          0, 0
power                       not run       46.3 mW       48.1 mW
==========================  ============  ============  ============

The worst setup path of S3 is core 2's L2 update input, from the port over
core 0's corridor into the partition (+24.6 ps). The project's own checks on
the same layout: the rule script and the track budget pass, and the targets
script passes both levels. Flat timing across the hierarchy meets setup
(+27.6 ps at SS) and hold (+10.9 ps at FF) and the insertion delay (547 ps),
but misses skew (179 ps at SS against 100) on the partition's own spread,
and reports 152 unannotated drivers, which are outputs with no load (unused
payload bits, reserved hint inputs and full-adder carries). A scan flush of
the stitched netlists shifted 23,609 bits through all 21 chains.

Not checked here: the partition's own run (its mutants fail), and the top
with any later layout of the partition. The figures of S3 are in
``runs/signoff.csv`` (``--record``).

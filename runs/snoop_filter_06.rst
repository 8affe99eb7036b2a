snoop_filter 06: one make signoff from a clean checkout
=======================================================

Until this run both levels had been signed off stage by stage, on a build
folder that earlier runs had filled. ``make signoff`` was then run from a
fresh clone, with an empty build folder and the default four threads, four
times.

The first clone, of commit a62dcc3, built both levels to GDS, but the
sign-off command stopped most checks at both levels because the power views
of the macros were missing. Only CI and the top's early run had built them.
``make signoff`` now builds them ahead of the sign-off runs (commit 56afcd4).

The second clone, of commit 56afcd4 with the partition's new bank clock
(record core_filter_08), passed everything but the proof of the top's placed
netlist against its RTL, which gave no answer because the checker found no
file for the partition's slow timing view. The equivalence job runs in its
own folder, and that view was named relative to the repository. The job now names every library by its
real path (commit e1d9774), and the top's proof passes.

The third clone, of commit 1fd2a0a, passed everything. Two changes then
followed that touch what ``make signoff`` runs but not the layout: the
top's hand-off views (abstract, netlist, parasitics and Liberty), which
``make signoff`` now builds, and two bench cases against surviving mutants
(below). The fourth clone, of commit 4865363, is the run that this record
reports. It took 50 minutes, and its layouts, netlists and figures are the
same as the third's, but for the mutant counts. Partition run 08 with sign-off S8, and top run 07 with
sign-off S5, are the runs that it made.

::

   SIGNOFF PASS core_filter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS rules core_filter: no violation in build/flow/core_filter/6_final.def
   PASS rules snoop_filter: no violation in build/flow/snoop_filter/6_final.def
   PASS targets core_filter: 0 of 6 missed
   PASS targets snoop_filter: 0 of 5 missed
   SCAN FLUSH PASS: 4236 bits through every chain
   SCAN FLUSH PASS: 23609 bits through every chain

The lock check reads N/A in a clone, which has no locked limits beside it.
The same sources in the working checkout pass it.

The flat clock report ran over both levels in both modes at every corner,
on the sign-off command's netlists and parasitics of S8 and S5. Its figures
for clk_mesh, with skew read with the derates off:

======  ======  =========  =========  ==============  ============
Mode    Corner  Setup WNS  Hold WNS   Insertion       Skew
======  ======  =========  =========  ==============  ============
func    SS      +29.6 ps   +28.4 ps   454.5 ps        81.3 ps
func    TT      +193.7 ps  +21.9 ps   336.8 ps        67.6 ps
func    FF      +285.8 ps  +8.6 ps    271.5 ps        68.5 ps
shift   SS      +267.2 ps  +28.4 ps   454.5 ps        81.3 ps
shift   TT      +618.4 ps  +21.9 ps   336.8 ps        67.6 ps
shift   FF      +804.9 ps  +8.6 ps    271.5 ps        68.5 ps
======  ======  =========  =========  ==============  ============

================================  ===========  ===========
Figure                            run S4       run S5
================================  ===========  ===========
verdict                           PASS         PASS
setup WNS (SS, func)              +24.6 ps     +24.1 ps
hold WNS (FF)                     +10.9 ps     +11.0 ps
static drop, VDD                  1.27%        1.26%
flat clk_mesh skew (SS)           179.1 ps     81.3 ps
flat clk_mesh insertion (SS)      547.1 ps     454.5 ps
placed cells                      26,766       27,153
power, partitions included        48.1 mW      47.7 mW
================================  ===========  ===========

The top's tree balanced its registers to the partitions' registers as
before: partition pins at 180.7 ps, partition registers at 381.2 ps and the
top's own at 391.8 ps, with five delay buffers, and the latest partition sink
at 449.6 ps.

Mutants
-------

Run S4 left two survivors at the top and four in the partition. Two cases
were added to the bench, and no design file changed.

* The ordering run now stops the mesh stop's draining until it holds all
  eight request credits, then holds four direct misses of each core in the
  grant register and the miss buffer, while a newer miss of the same core
  meets snoops to its own region. All four must leave direct. This catches
  survivor 25 (``entry_arrived`` of port 2, entry 2, stuck at 1), which
  demoted the waiting miss. A copy of the RTL with each of the 16 entries
  stuck in turn fails the case.
* The update_order run holds a fill for one cycle behind two fills held on
  another bank and brings an evict of its index in that cycle. The count
  must end at zero. This catches a mutant that made queue slot 2 compare
  the wrong older entry, which the first case's change to the random stream
  had let survive once. Before, only random traffic had caught it.

::

   25,all,caught,"test=ordering,cluster=5","rtl/snoop_filter/miss_arbiter.sv:139: u_miss_arbiter.entry_arrived[2] stuck at 1 ..."
   16,all,caught,"test=update_order,cluster=6", ... queue_older_same_bank

The top now catches 30 of 30 mutants and 19 of the 20 in control logic, and the partition 27 of 30 and 19 of 20. The remaining survivors could not be
killed by a test that keeps to the interface. The reasons below were worked
out from the RTL and the interface and are not proved.

* Top 91 (the register bridge goes from waiting to idle, not through its
  release state). In idle the bridge stays busy while the synchronized
  acknowledge is high, so no access starts before the handshake completes.
  The mutant only saves the one ring cycle of the release state, and the
  request still stays low for at least one ring cycle, which the mesh
  side's synchronizer sees. The interface gives no register access latency.
* Partition 19 (bit 4 of the snoop-free backlog stuck at 0). The backlog
  counts free pulses that a partition still owes the top, each for a snoop
  whose slot in the top's count of 16 has not come back. It grows only in a
  cycle in which one snoop is withheld while another leaves, and both then
  still hold a slot, so it never passes 15 while the mesh keeps to its 16
  credits.
* Partition 94 (the reset value of ``done_valid`` stuck at 1). At the first
  edge after reset ``done_valid`` takes ``write_valid``, which the same reset
  cleared, and no lookup or update arrives until the credits start 144
  cycles later. The sign-off proof left it undecided.
* Partition 13 and 20 (a new evict in slot 2 loses its priority, and slot 3
  always counts as blocked by an older entry). Both make an update wait only
  behind older updates of its core that snoops held back, which the
  interface allows (section Counts).

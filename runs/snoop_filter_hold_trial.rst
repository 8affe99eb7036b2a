snoop_filter hold trial: cells by class, and clk_ring delay at the launch side
==============================================================================

The top places 27,153 cells against 16,292 from synthesis and about 16,000
in the plan (Region snoop filter: specification, section Budgets). We counted
the cells of both levels' final databases by class, partition run 08 and top
run 07 from one ``make signoff`` of commit 4865363, and then tried one
cheaper way to repair clk_ring's hold at the top.

Cells by class
--------------

``scripts/cell_classes.tcl`` runs in the router on a database and sorts
every cell by master and by the names that the flow and its repairs give.
Registers include the scan flops swapped in after the floorplan. The clock
tree is every cell that the tree builder or ``clock.tcl`` added, found by
name or by the clock net it drives, with the top's clock gate copies. Hold
cells are the cells that hold repair inserted (``hold*``). Scan-only
buffers are buffers whose every endpoint is a scan input, a scan enable or
``scan_out``. The script fails when it cannot read the database, or when
more than 10 cells fall in no class. It failed as it should on a DEF given
as the database, on a missing file, and on a copy of the top with 30 unnamed
``BUFx2`` cells planted in it (``30 cells in no class, over the limit of
10``).

=====================================  ============  ============  ============  ============
Class                                  Partition     Synthesis     Top           Synthesis
=====================================  ============  ============  ============  ============
logic from synthesis                   12,142        12,259        12,301        12,363
tie cells                              0                           96
clock gates from synthesis             64            64            49            49
registers (scan flops)                 4,200         4,200         3,880         3,880
scan-only buffers                      170                         198
clock tree                             597                         783
hold delay cells                       1,974                       6,159
port buffers                           422                         1,146
repeaters and setup repair             1,356                       2,541
placed cells                           20,925        16,523        27,153        16,292
planned cells                          about 22,000                about 16,000
taps and end caps                      1,982                       4,806
fill and decap                         148,923                     534,130
=====================================  ============  ============  ============  ============

Synthesis counts its ties with the logic. At the top 841 cells outside the
hold class are delay cells as well (``HB1xp67``), because repair sizes
small repeaters and port buffers down to them.

The partition stays under its plan. Its hold cells are ``BUFx2`` and
``BUFx4``, and 1,532 of the 1,974 delay a scan input. A chain link is a bare
wire from one flop's QN to the next SI, with about 38 ps of clock to output
at the fast corner, so a link between two leaves whose capture clock comes
some 20 ps or more after the launch clock needs a buffer. We read this from
the final hold report and did not measure it over all links. The four banks'
inputs take 147 for their 50 ps of hold.

The top's excess over the plan is almost all physical. The plan counted
synthesis alone, and the top adds 6,159 hold cells, 1,146 port buffers (the
824 east port buffers fixed in the strip and 322 at the other ports), 2,541
repeaters and 783 clock tree cells. Most of the repeaters come from the
repair inside timing-driven placement, which added 229 um² of buffers on the
top, on the long hub and scan wires across the west strip. The hold cells split as follows, by the clock and pin
of the endpoints that each one delays.

=============================  ========  ========
Endpoint                       clk_mesh  clk_ring
=============================  ========  ========
D                              236       2,142
SI                             695       1,967
output port                              422
payload macro input            207
partition pin                  120
several kinds                  2         352
=============================  ========  ========

clk_ring takes 4,883 of them. Its 300 ps hold uncertainty applies to every
path inside the clock, and in the functional mode with ``scan_en`` left free
(and in the shift mode) the uncertainty is the same, so each ring register
needs about 280 ps at the fast corner on its D pin, its SI pin and, for
``ring_out_data``, its output port. The 207 at the payload macros come from
their 50 ps of input hold, and the 695 clk_mesh SI cells from scan links, as
in the partition. The global routing stage adds 1,270 of the 6,159, on
both clocks.

Launch-side delay for clk_ring
------------------------------

Before any hold repair, on the tree of the flow's clock stage, 454 endpoints
miss hold by more than 100 ps, all of them on clk_ring, by 155 to 285 ps
each. The total shortfall is -119 ns. A ring register usually reaches
two or three such endpoints, and the repair paid for each one separately. On
``ring_out_data[12]``, for example, two ``HB3xp67`` were shared at QN, then
eight more went to the next flop's SI, eight to its own D behind the enable
mux and about eight to the ``ring_out_data[12]`` port.

We looked at three ways to keep the full 300 ps for fewer cells.

* A better delay cell. At the fast corner ``HB3xp67_ASAP7_75t_R`` gives
  about 32 ps for 0.087 um², 365 ps per um², against 257 for ``HB1xp67``,
  315 for ``HB2xp67`` and 407 for the barred ``HB4xp67`` (record
  snoop_filter_03). The LVT and SLVT versions are faster and worse. Repair
  already took ``HB3xp67`` for two thirds of the cells, so at most the
  1,758 ``HB1xp67`` of the hold class could shrink, to about 830
  ``HB3xp67``.
* Useful skew on the ring node's capture flops. A later capture clock makes
  hold worse, and an earlier one makes every path that the flop launches
  worse by the same amount. The ring paths form loops (enable feedback, the
  scan chain), so skew cannot be added up along them, and the 10 ns period
  does not help with that.
* Delay at the launch side. One chain at each ring register's output, in
  front of all the loads that miss hold, serves its D, SI and port endpoints
  together. Every clk_ring path has about 4.4 ns of setup slack at the slow
  corner, so the extra clock to output costs nothing that matters.

We took the third. ``flow/snoop_filter/hold_trial.tcl`` is the flow's clock
stage with one step before the usual hold repair. For every clk_ring
register output, and the buffered ring input ports, it finds the loads that
miss the 10 ps hold margin and puts a chain of ``HB3xp67`` in front of them,
one cell for each 31 ps of the worst load's shortfall. A load whose setup
slack could not take four times the chain's fast-corner delay, about twice
its slow-corner delay, stays off the chain, which keeps the clk_ring to
clk_mesh crossings out. The flow's hold
repair then finishes the rest. The make include
``flow/snoop_filter/hold_trial.mk`` runs the stage, then the flow's own
global routing stage, on copies of the top's databases in a build folder of
its own, and refuses the shared ``build`` folder::

   make -f flow/snoop_filter/hold_trial.mk BUILD=build/FOLDER hold_trial hold_trial_cells

It ran once, with four threads, in 24 seconds::

   hold trial: 252 launch chains of 2122 HB3xp67_ASAP7_75t_R, 9 late loads left to repair for setup
   3_cts: setup WNS 31.4 ps, TNS 0.0 ps, hold WNS 10.1 ps, utilization 71.0%
   4_grt: setup WNS 40.7 ps, TNS 0.0 ps, hold WNS 11.0 ps, utilization 71.0%

The chains took the total hold shortfall from -119.0 ns to -10.3 ns, and the
usual repair then needed 1,296 cells for the rest, against 4,887 in the flow.

==========================================  ==============  ==============
Figure, router's own timing                 top run 07      trial
==========================================  ==============  ==============
hold cells after the clock stage            4,889           3,447
hold cells after global routing             6,159           4,263
of which on clk_ring paths                  4,883           3,020
placed cells after global routing           27,153          25,259
cell area after global routing              3,705.6 um²     3,552.5 um²
utilization                                 71.30%          71.05%
setup WNS (SS)                              +45.2 ps        +40.7 ps
setup WNS of clk_ring (SS)                  +4,421 ps       +4,288 ps
hold WNS (FF)                               +10.8 ps        +11.0 ps
==========================================  ==============  ==============

These are the router's figures on global routing parasitics, not sign-off
figures. Top run 07's column is its own global routing stage, whose counts
the final database keeps unchanged. The clk_mesh setup WNS moved to another
endpoint (``u_mesh_port.snoop_data[32]``), which we take for the changed
placement around the chains, not for the chains themselves.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The trial stopped after global routing. Detailed routing, the ECO round,
extraction, sign-off in both modes and at all corners, the rule script
(padding of the new cells), the scan flush and the equivalence proof of the
new netlist were not run. Router DRC in the rows around the ring node, where
the chains now stand together at the ring registers, is the main open
question, since that is where ``HB4xp67`` failed.

About 790 clk_ring cells remain after the chains, because a chain sized at
31 ps a cell falls a little short and the repair then tops up each endpoint
on its own. A chain sized from the measured delay of its cells should save
most of them. The 816 cells that the trial's global routing stage adds,
half of them on clk_mesh scan links, are untouched by this step.

We think the launch-side step should go into the top's clock stage, after one
run of the whole flow with it through detailed routing and sign-off.

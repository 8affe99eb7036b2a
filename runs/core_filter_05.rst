core_filter 05: clock trunks on M5 and M6
=========================================

The project's rule script found 149 clock trunk wires off the trunk layers on
the routed layout of core_filter 04, and 289 on the committed floorplan. The
tree builder gathers clock gates into leaf clusters of their own, so the nets
that feed only clock gates count as trunks, but the router takes any net that
reaches a clock pin of a register or gate as a leaf and routes it on M2 to M4.
The tools now hold the trunk nets to a layer range once the tree is built
(``ROUTER_SETTINGS``), given the level's ``clock_trunk_nets`` and
``TRUNK_LAYERS``. The partition's flow now supplies both (M5 and M6) and
sources those settings in every stage, whose stamps include them.

::

   router settings: 161 trunk nets on M5-M6
   trunk          71 violations

The 71 that remain lie in the bank row. M6 there belongs to the corridor, so
a trunk that feeds a tree buffer or clock gate placed in the bank row must run
its horizontal part on M4. Keeping those cells below the corridor, or letting
the rule accept M4 under the corridor, is still open.

Sign-off S5 on this layout passed 25 checks. It failed ir at 2.19% (VDD) and
2.16% (VSS) against 0.5%, for the reason in core_filter 04, and mutants with
25 of 30 caught, which is the testbench's. gatesim now passes on the RTL of
that time.

=====================  ============  ============
Figure                 run S4        run S5
=====================  ============  ============
trunk rule             149           71
setup WNS (SS)         +66.2 ps      +66.4 ps
hold WNS (FF)          +12.8 ps      +13.1 ps
utilization            47.7%         47.7%
drop VDD, VSS          2.19, 2.16%   2.19, 2.16%
power                  9.52 mW       9.53 mW
=====================  ============  ============

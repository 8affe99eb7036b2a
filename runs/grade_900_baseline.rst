Release 1.4 timed at 900 MHz
============================

Before any change for the 900 MHz grade, the routed layouts of release 1.4
(the partition, and the top's ECO configuration) were timed at the grade's
limits: ``clk_mesh`` at 1.111 ns, the crossing and reset bounds of the
constraints at one period of 1.111 ns, and everything else as in release
1.4, including the partition's own port budgets (300 ps hub, 750 ps L2). The
layouts are those of the release run of release 1.4 (S22 and S19). Each
level ran the sign-off command's timing groups alone (``--only timing``, with
its own ``--out``), the flat report ran over both levels (``make
check-clocks`` on those sign-off runs), and ``scripts/timing_classes.tcl``
with ``scripts/timing_classes.py`` sorted the setup paths at SS by class, in
OpenSTA on the sign-off runs' netlists and parasitics. Nothing else was run
on these layouts.

Sign-off timing
---------------

::

   core_filter   fail setup/func/SS: -0.037459 ns, u_snoop_path.lookup_data[42]$_DFF_P_/QN to
                 u_count_table.credit_owed[3]$_SDFF_PP0_/D; 97 of 9582 endpoints miss, by 1.212 ns in all
   snoop_filter  fail setup/func/SS: -0.072371 ns, l2_3_update_data[21] to u_core_filter3/l2_update_data[21];
                 119 of 9360 endpoints miss, by 2.946 ns in all
                 fail min_period/func/SS: -0.050016 ns, u_core_filter0/clk_mesh (the view's own
                 minimum period, written from the 1.25 ns partition)

Hold at FF stays +9.8 ps (partition) and +8.9 ps (top). The shift mode
passes with +5,109 ps (partition) and +366.5 ps (top, the crossing bound of
one ``clk_mesh`` period into the register bridge's read data, +505.5 ps at
1.25 ns).

By class
--------

Setup at SS, func mode. WNS and TNS in ps; "near" counts the endpoints whose
worst path is within +50 ps, and a class that has none is shown as over +50.
The partition is timed alone against its own budgets, the top alone with
the partition's timing views, as sign-off times it, and the flat report over
both levels with every port path from the top's port to the partition's
register.

=================================  ===================  ===================  ===================
Class                              Partition alone      Top alone (views)    Flat, both levels
=================================  ===================  ===================  ===================
Partition register to register     -37.5, -946.3, 69                         -37.5, -3784.0, 276
Partition ports (L2 inputs)        -24.9, -292.9, 28
Top's east ports (``l2_*``)                             -74.0, -1934.2, 72   -49.5, -1471.2, 82
Top's west ports (``mesh_*``)                           -37.9, -37.9, 1      +44.6
Top register to register                                -44.4, -1089.3, 47   -44.4, -1118.5, 48
Partition to top                                        +43.3                +48.3
Top to partition                                        over +50             over +50
Macro paths (both levels)          over +50             over +50             over +50
Resets and crossings                                    +23.9                +48.8
Shift mode                         +5,109               +366.5               over +50
=================================  ===================  ===================  ===================

Each cell gives WNS, TNS and failing endpoints. The flat report in the
router's timer reads -53.3 ps and TNS -7,343 ps on the same inputs (OpenSTA
-49.5 ps): the two timers differ by a few ps on the east ports' wires. Flat
hold is +9.7 ps at FF, and the flat ``clk_mesh`` skew 93.7 ps.

Ten worst paths, flat
---------------------

Depth counts the cells between the launching register or port and the
capturing register. The Vt mix is LVT/RVT/SLVT over those cells, the wire
share is the wires' part of the data path's delay, and the skew is the
capture clock's latency less the launch clock's (for an input, less that of
the top's reference register, from which the port's 625 ps count).

=======  ===========================  =====  ======  ====  ======  ====================================================================
Slack    Class                        Depth  L/R/SL  Wire  Skew    Path
=======  ===========================  =====  ======  ====  ======  ====================================================================
-49.5    east ports                   5      1/3/1   22%   -90.5   ``l2_3_update_data[21]`` to ``u_core_filter3/u_count_table.queue_index[5][10]``
-44.4    top register to register     20     10/4/6  4%    -62.3   ``u_miss_arbiter.event_region[25]`` to ``event_region[13]``
-43.9    top register to register     20     10/4/6  4%    -76.8   ``u_miss_arbiter.event_region[25]`` to ``event_region[28]``
-41.1    east ports                   5      0/4/1   19%   -90.8   ``l2_3_update_data[7]`` to ``u_core_filter3/u_count_table.queue_index[2][7]``
-41.0    east ports                   5      1/3/1   24%   -90.5   ``l2_2_update_data[30]`` to ``u_core_filter2/u_count_table.queue_index[5][8]``
-39.6    top register to register     20     10/4/6  4%    -76.3   ``u_miss_arbiter.event_region[25]`` to ``event_region[35]``
-39.4    top register to register     20     10/4/6  4%    -76.3   ``u_miss_arbiter.event_region[25]`` to ``event_region[36]``
-39.1    east ports                   5      1/3/1   23%   -90.8   ``l2_3_update_data[21]`` to ``u_core_filter3/u_count_table.queue_index[3][10]``
-38.9    east ports                   5      1/3/1   22%   -91.2   ``l2_3_update_data[21]`` to ``u_core_filter3/u_count_table.queue_index[0][10]``
-38.5    east ports                   5      0/4/1   19%   -91.0   ``l2_3_update_data[7]`` to ``u_core_filter3/u_count_table.queue_index[4][7]``
=======  ===========================  =====  ======  ====  ======  ====================================================================

The partition's own worst path, ``u_snoop_path.lookup_data[42]`` to
``u_count_table.credit_owed[3]``, is 22 cells deep, all RVT, 2% wire and
-56.8 ps of skew, and its next four end on the region table's tag clock
gates (14 cells, 2/10/2, skew -134.6 to -141.9 ps, the gates' clock pins
being earlier in the tree than the flops).

What limits each class
----------------------

* East ports: the top's share of an ``l2_*`` input is its port buffer (about
  35 ps), the wire to the partition pin (47 to 67 ps) and the clock offset:
  the partition's registers behind the update and miss pins are clocked
  about 90 ps before the top's reference register. The partition's part is
  the region hash and the queue's index mux, five cells. In the top's own
  sign-off the partition's view adds its pessimism (-74.0 against -49.5 ps
  flat).
* Top register to register: ``event_region`` feeds the miss queue's and the
  broadcast table's compares; 313 ps go to its fan-out buffering before the
  compare logic, and the capture flops are clocked 62 to 77 ps early.
* Partition register to register: RVT paths that the flow left as they were
  because they met 1.25 ns with 70 ps in hand.
* The shift mode, macro paths and the paths between the levels keep their
  margins.

Closing the 900 MHz grade
=========================

Partition runs 15 to 17 and top runs 14 to 18 take both levels from release
1.4's sources and settings to 1.111 ns, in the working checkout between
commits a3cea83 and 7f4118c. Each level ran the sign-off command's timing
groups alone on each layout (``--only timing``, its own ``--out``), the flat
report ran over both levels on those sign-off runs (``make check-clocks``),
and ``scripts/timing_classes.tcl`` with ``scripts/port_budgets.py`` read the
classes and the port shares in OpenSTA on the same netlists and
parasitics. The full sign-off of the last pair is in the release record.

First layout at 1.111 ns
------------------------

Partition run 15 and top run 14 are release 1.4's flow with only the clock
changed. The partition's repair now swaps the RVT paths that met 1.25 ns
with 70 ps in hand: the register paths of the baseline (−37.5 ps) pass, and
the worst path is an east input into the update queue's index.

::

   core_filter   setup/func/SS  +0.029164 ns, l2_update_data[31] to u_count_table.queue_index[4][9]$_DFF_P_/D
   snoop_filter  setup/func/SS  -0.00371 ns, l2_2_update_data[31] to u_core_filter2/l2_update_data[31];
                 3 of 9302 endpoints miss, by 0.006641 ns in all

So the partition met 750 ps on its L2 inputs with 29 ps to spare while the
top missed at the same pins. The top's share of those inputs is larger than
the 125 ps that the allowance left it. In the top's sign-off the port is
read at 1,147 ps (its reference register at 522 ps plus 625 ps), the pin at
1,230 ps after the port buffer (31 ps) and 47 ps of wire, and the partition's
registers behind the pin are clocked at about 433 ps (the pin at 219.7 ps
and the view's 213.7 ps). The top's registers stood about 90 ps after the
partitions'. The flow had balanced them to a placement estimate of the
partition pins 25 ps earlier than sign-off reads them, plus an allowance of
55 ps from release 1.0.

Port shares
-----------

For every partition port ``scripts/port_budgets.py`` takes the partition's
slack against its budget and the top's slack at the same pin of each
instance, and gives the budget at which the two would agree. On partition
run 15 and top run 14:

===============  =====  ======  ========  ==========================================
Class            Dir    Budget  Share     Worst pin (partition, top slack)
===============  =====  ======  ========  ==========================================
``hub_*``        in     300     652.3     ``u_core_filter0/hub_inval_region[32]`` (553.6, 201.3)
``hub_*``        out    300     608.0     ``u_core_filter1/hub_region_present`` (508.8, 200.8)
``l2_miss_*``    in     750     821.1     ``u_core_filter3/l2_miss_data[5]`` (78.3, 7.2)
``l2_update_*``  in     750     807.2     ``u_core_filter3/l2_update_data[0]`` (77.2, 20.0)
``l2_snoop_*``   in     750     766.3     ``u_core_filter3/l2_snoop_credit`` (111.8, 95.5)
``l2_snoop_*``   out    750     700.9     ``u_core_filter2/l2_snoop_data[31]`` (136.9, 186.0)
``rst_n``        in     400     360.3     ``u_core_filter0/rst_n`` (184.7, 224.4)
``scan_*``       in     650     747.1     ``u_core_filter1/scan_in[0]`` (196.0, 98.9)
``scan_*``       out    650     707.9     ``u_core_filter1/scan_out[0]`` (216.7, 158.8)
===============  =====  ======  ========  ==========================================

The L2 outputs of the miss and update buses had shares near 630 ps. Setup at
SS plus hold at FF at the ``l2_*`` pins of top run 14 was at least 75.8 ps.

Fixes
-----

* The top's balance (``flow/snoop_filter/clock.tcl``) carries the 25 ps by
  which sign-off reads the partition pins later than the placement
  estimate, in place of the 55 ps allowance, and ends with a smaller cell
  (``BUFx2``) when a whole ``BUFx4`` (about 31 ps) would overshoot. Top run
  15 took six delay buffers instead of eight, and its registers moved
  31 ps earlier.
* The partition's budgets became the shares moved by those 31 ps, with
  about 10 ps in hand (partition run 16).
* The routed ECO rounds of both levels repair setup to 15 ps in hand: on
  partition run 15 the round's hold repair had taken 27 ps of setup (55.5 to
  28.2 ps in the flow).
* Top run 15 read −3.9 ps of flat hold at FF on the west outputs (TNS
  −54.3 ps): flat timing counts their hold from the mean arrival over both
  levels, which lies among the partitions' registers, now later than the
  top's. The flow holds the west outputs 55 ps later instead of 35 (top run
  16).
* The shares measured again on partition run 16 and top run 16 gave the
  final budgets (partition run 17): hub 690 ps in and 740 ps out, each L2
  bus and direction its own, scan 730 and 760 ps. The hub outputs' share had
  grown to 731 ps, because the top's repair leaves the ``updates_dropped``
  counter behind them as it is while it has over 70 ps.
* With the top's registers 8 ps before the partitions' mean, the flat skew
  read 97.2 ps (top run 17): the earliest sink was a top register
  (``u_broadcast_table.g_tag[21].core[1]``, 386.1 ps) 36 ps before the
  top's mean, and the latest a partition register
  (``u_core_filter1/u_region_table.gen_entry[18].tag[11]``, 483.2 ps) 53 ps
  after theirs. The top now aims 15 ps after the partitions' mean, which
  centres that spread, and the finer last step reached it within 0.2 ps
  (top run 18: six ``BUFx4`` and one ``BUFx2``, 445.0 against 444.8 ps).

Runs
----

Sign-off figures are the timing groups' (setup at SS, hold at FF), flat ones
the project's report over both levels.

=========================  ==========  ==========  ==========  ==========  ==========
Run                        Flow setup  Sign-off    Sign-off    Flat setup  Flat skew
                           (hold)      setup       hold        (hold)
=========================  ==========  ==========  ==========  ==========  ==========
partition 15, S23          +28.2       +29.2       +9.7
                           (+10.3)
partition 16, S24          +18.9       +23.1       +9.9
                           (+10.4)
partition 17, S25          +23.4       +30.3       +9.9
                           (+10.2)
top 14, S20                −4.0        −3.7        +7.5
                           (+10.2)
top 15, S21 (on S24)       +58.6       +63.9       +9.0        +34.2       90.5
                           (+9.4)                              (−3.9)
top 16, S22 (on S24)       +58.8       +66.0       +4.8        +38.1       95.4
                           (+10.0)                             (+8.8)
top 17, S23 (on S25)       +45.2       +67.9       +6.4        +43.7       97.2
                           (+10.2)                             (+7.6)
top 18, S24 (on S25)       +67.3       +56.7       +7.1        +50.6       73.6
                           (+10.3)                             (+9.4)
=========================  ==========  ==========  ==========  ==========  ==========

On partition run 17 and top run 18 the worst paths of each level are east
inputs: ``l2_update_data[6]`` into the update queue's index in the
partition, and ``l2_3_update_data[16]`` into ``u_core_filter3`` at the top.
No register path of either level lies within +50 ps. The SLVT share is 7.1%
in the partition and 3.4% at the top, and the hold delay cells are 804 a
partition and 3,280 at the top, 6,496 in the block against 7,666 (release
1.4: 678 and 3,036).

Final shares
------------

On partition run 17 and top run 18 the shares lie within their budgets
except two classes with slack to spare at both levels:

===============  =====  ======  =====  ==========================================
Class            Dir    Budget  Share  Worst pin (partition, top slack)
===============  =====  ======  =====  ==========================================
``hub_*``        in     690     689.6  ``u_core_filter0/hub_alloc_region[7]`` (177.9, 178.3)
``hub_*``        out    740     726.9  ``u_core_filter3/hub_update_dropped`` (126.8, 139.9)
``l2_miss_*``    in     800     785.6  ``u_core_filter3/l2_miss_data[6]`` (69.6, 84.0)
``l2_miss_*``    out    765     693.8  ``u_core_filter2/l2_miss_credit`` (134.9, 206.1)
``l2_update_*``  in     790     771.6  ``u_core_filter3/l2_update_data[16]`` (36.1, 54.5)
``l2_update_*``  out    750     701.9  ``u_core_filter2/l2_update_credit`` (99.6, 147.7)
``l2_snoop_*``   in     760     745.5  ``u_core_filter2/l2_snoop_credit`` (117.5, 132.0)
``l2_snoop_*``   out    775     742.9  ``u_core_filter2/l2_snoop_data[43]`` (118.7, 150.8)
``rst_n``        in     400     406.5  ``u_core_filter0/rst_n`` (223.5, 217.0)
``scan_*``       in     730     800.8  ``u_core_filter1/scan_in[1]`` (142.3, 71.5)
``scan_*``       out    760     729.9  ``u_core_filter1/scan_out[3]`` (142.5, 172.6)
===============  =====  ======  =====  ==========================================

The scan inputs' share rose from 691 ps (top run 16) to 801 ps, along
top paths that the repair leaves with over 70 ps. It stays listed.

Not run
-------

No RTL change was needed, so none was tried: the register copies of
``event_region`` that the plan held in reserve were not written, because the
top's repair at the new clock closed those paths in top run 14 (no top
register path within +50 ps). No partition pin moved.

Closing the 900 MHz grade
=========================

Partition runs 15 to 18 and top runs 14 to 19 take both levels from release
1.4's sources and settings to 1.111 ns, in the working checkout between
commits a3cea83 and b3b442e. Each level ran the sign-off command's timing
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
partition 18, S26          +6.8        +14.3       +9.7
                           (+10.1)
top 19, S25 (on S26)       +63.6       +49.5       +8.0        +36.2       75.2
                           (+10.3)                             (+7.8)
=========================  ==========  ==========  ==========  ==========  ==========

On partition run 17 and top run 18 the worst paths of each level are east
inputs: ``l2_update_data[6]`` into the update queue's index in the
partition, and ``l2_3_update_data[16]`` into ``u_core_filter3`` at the top
(partition run 18 and top run 19 below keep them).
No register path of either level lies within +50 ps. The SLVT share is 7.1%
in the partition and 3.4% at the top, and the hold delay cells are 804 a
partition and 3,280 at the top, 6,496 in the block against 7,666 (release
1.4: 678 and 3,036).

Release 1.4's pins
------------------

``make check-top-pins`` failed on top run 18: 389 of its pins' shapes
differed from release 1.4's abstract. The pin placer follows the netlist,
and synthesis at 1.111 ns had given the partition another netlist, so 254 of
the partition's pins moved, and with them the top's east ports, which stand
in line with them, and the ports that the placer puts. Both floorplans now
place every signal pin where release 1.4's abstract has it, from lists
written from that release's abstracts by ``scripts/pin_compare.py``
(``flow/*/pins_release_1_4.txt``). The pins are made in odb, since
``place_pin`` centres a pin on the database grid and made the 0.069 um M6
pins 0.070 um long. Partition run 18 and top run 19 then match release 1.4's
pins, every shape and the order along each edge.

::

   PASS pins: 454 pins of build/views/core_filter.lef as in flow/core_filter/pins_release_1_4.txt
   PASS pins: 1160 pins of build/views/snoop_filter.lef as in flow/snoop_filter/pins_release_1_4.txt

With release 1.4's partition pins the partition's ``l2_update`` paths lost
16 ps (sign-off +14.3 ps, S26, against +30.3 ps); the top signs off its
timing at +49.5 ps and +8.0 ps of hold (S25), flat timing over both levels
at +36.2 ps and +7.8 ps, with 75.2 ps of flat skew. The hold delay cells are
727 a partition and 3,359 at the top, 6,267 in the block.

Final shares
------------

On partition run 18 and top run 19, the release's layouts, every share lies
within its budget but the scan outputs', by 1.6 ps, where both levels keep
about 160 ps:

===============  =====  ======  =====  ==========================================
Class            Dir    Budget  Share  Worst pin (partition, top slack)
===============  =====  ======  =====  ==========================================
``hub_*``        in     690     631.5  ``u_core_filter1/hub_snoop_data[16]`` (178.8, 237.3)
``hub_*``        out    740     727.0  ``u_core_filter3/hub_update_dropped`` (93.9, 106.9)
``l2_miss_*``    in     800     776.7  ``u_core_filter3/l2_miss_data[67]`` (39.8, 63.1)
``l2_miss_*``    out    765     697.1  ``u_core_filter2/l2_miss_credit`` (120.1, 188.0)
``l2_update_*``  in     790     763.3  ``u_core_filter3/l2_update_data[1]`` (46.0, 72.7)
``l2_update_*``  out    750     709.4  ``u_core_filter2/l2_update_credit`` (98.9, 139.5)
``l2_snoop_*``   in     760     735.3  ``u_core_filter1/l2_snoop_credit`` (107.1, 131.8)
``l2_snoop_*``   out    775     752.7  ``u_core_filter2/l2_snoop_data[23]`` (141.6, 163.9)
``rst_n``        in     400     253.3  ``u_core_filter0/rst_n`` (200.0, 346.7)
``scan_*``       in     730     720.4  ``u_core_filter1/scan_in[2]`` (139.3, 148.9)
``scan_*``       out    760     761.6  ``u_core_filter1/scan_out[0]`` (161.5, 159.9)
===============  =====  ======  =====  ==========================================

The shares of pins with slack to spare follow the top's repair, which
leaves such paths as they are: on top run 18 the scan inputs' share was
801 ps and that of ``rst_n`` 407 ps.

Not run
-------

No RTL change was needed, so none was tried: the register copies of
``event_region`` that the plan held in reserve were not written, because the
top's repair at the new clock closed those paths in top run 14 (no top
register path within +50 ps). No partition pin moved.

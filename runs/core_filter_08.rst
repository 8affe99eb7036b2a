core_filter 08: banks clocked with the flops
============================================

The flat clock report over both levels read 179 ps of ``clk_mesh`` skew on
top run S4, against 100 ps. Each level alone read under 35 ps, because the
sign-off command counts only registers. The flat report counts every clock
sink, and its latest were the banks:

::

   191.0         network latency u_snoop_path.l2_snoop_data[9]$_DFF_P_/CLK
           362.6 network latency u_count_table.gen_bank[1].u_bank.u_macro/rclk
   ---------------
   191.0   362.6 latency
           171.6 skew

That is the partition alone at SS with the derates off (run S7). The flops
took 191 to 249 ps from the pin and the four banks 350 to 363 ps. Each bank's
``BUFx4`` hung on the nearest tree leaf, south of the bank row, and drove
54 fF (two clock pins and 32 um of wire up to the pins at the banks' north
end) with a slew of 175 ps. The leaf, the buffer and the wire came to about
130 ps after the flops.

The clock script now feeds each bank's buffer from the net that feeds that
leaf, one level up the tree, and makes it a ``BUFx12f``. The buffer stays
beside the leaf, so the net that feeds it is a trunk net like the leaf's and
stays on M5 and M6. Nothing else in the flow changed. Moving the banks'
clock 100 ps earlier takes setup margin from the paths into the banks (read
address and read enable had 84 to 141 ps) and gives it to the read data paths
(77 to 110 ps). The flow's repair met both, and the bank inputs need less hold
padding: the routed netlist has 1,974 hold buffers, against 2,270 in run S7.

Run 08 is the flow of commit 9b414e5, and S8 its sign-off. Both were made
again, with the same result, by ``make signoff`` from a clean checkout (record
snoop_filter_06).

================================  ===========  ===========
Figure                            run S7       run S8
================================  ===========  ===========
latest sink after the pin (SS)    360.8 ps     256.3 ps
mean register arrival (SS)        200.5 ps     200.5 ps
setup WNS (SS)                    +50.4 ps     +52.9 ps
hold WNS (FF)                     +10.7 ps     +9.7 ps
cell area, routed                 3,281.8 um²  3,223.2 um²
utilization                       47.9%        47.2%
verdict                           PASS         PASS
================================  ===========  ===========

The latest sink and the mean arrival are those that the partition's slow
timing view records for the top. The hold slack is 0.3 ps under the flow's
10 ps margin, which the flow keeps because flat timing reads hold inside the
partition a few ps worse than the partition alone. Flat hold over both levels
reads +8.6 ps at FF on this layout (record snoop_filter_06). The sign-off
command's own clock skew of the partition, over its registers, is 30 ps.

::

   PASS  slack        36 of 36 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 754 s
   SIGNOFF PASS core_filter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The survivors are those of run S7 (record core_filter_07), three of 30 mutants
and one of the 20 in control logic. Record snoop_filter_06 gives the reasons
why no test that keeps to the interface catches them.

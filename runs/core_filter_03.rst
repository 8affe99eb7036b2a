core_filter 03: bank clock on a gated leaf
==========================================

Sign-off S2 found the clock pins of bank 3 different from the synthesized
netlist, in equiv and in rtl:

::

   fail macros: 2 of 584 macro inputs differ from the synthesised netlist:
   u_count_table.gen_bank[3].u_bank.u_macro/rclk, u_count_table.gen_bank[3].u_bank.u_macro/wclk

The clock script takes the banks off ``clk_mesh`` before the tree is built
and afterwards hangs each bank's buffer on the nearest tree leaf that drives
scan flops. Nothing kept that leaf on the ungated tree, and bank 3's nearest
leaf was ``clknet_leaf_2__04460_``, behind a clock gate. The bank then stopped
whenever that gate's flops were idle, and the workload failed on the final
netlist (``region present 1, but no other core counts the index``). The
script now traces each candidate leaf back through the tree's buffers and
takes only those that reach the banks' own clock net. It stops with an error
if no such leaf exists.

S2 also read a hold slack of only 4.2 ps at the fast corner. The flow repairs
hold with 10 ps in hand, because flat timing at the top reads hold inside the
partition a few ps worse, but the ECO round on the routed database repaired
only negative slack. It now repairs whenever less than that margin is left.
The final stage also applies the placement padding before the ECO's
legalization, which it had not done.

=====================  ============  ============
Figure                 run S2        run S3
=====================  ============  ============
equiv, rtl             fail          pass
power                  not run       9.52 mW
hold WNS (FF)          +4.2 ps       +8.7 ps
setup WNS (SS)         +50.6 ps      +66.2 ps
electrical             pass          3 slews
=====================  ============  ============

S3 measured the power of the workload at 9.52 mW, with the four banks at
4.80 mW as the limits add them, so the banks' own Liberty energy is out. It
failed electrical on the new hold buffers and ir on the bank row, which
core_filter 04 covers. gatesim failed from a random start state in the top's
``miss_arbiter`` assertion, and mutants caught 25 of 30; both belong to the
RTL and testbench work.

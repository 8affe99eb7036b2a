core_filter 02: first full sign-off
===================================

The first whole sign-off ran on the routed layout of core_filter 01. The
layout checks (placement, macros, grid, routing, drc, lvs) passed, and so did
the timing and logic groups but for three faults of the configuration and
the flow.

The partition is tested where it stands, by the top's testbench, which also
holds the top's payload macros. The configuration named only the banks, so
the testbench did not build, and bench, coverage, mutants, gatesim, power and
ir could not run:

::

   error run: the bench does not build: %Error-MODMISSING:
   rtl/common/ram_32x46.sv:15:3: Cannot find file containing module: 'fakeregfile_32x46'

The configuration now lists ``fakeregfile_32x46`` with its model. structure
found ``l2_miss_data[79:68]`` unread. Those bits are reserved in the miss
flit, and they are listed under ``[[allow]]`` with that reason. electrical
found 42 ports that meet logic with no buffer, so the placement stage now puts
an RVT ``BUFx2`` on every input and output (``buffer_ports``) before the
timing-driven placement. The first try took the placer's default, an SLVT
``BUFx3``, which we replaced to keep leakage down.

The same configuration also gained the ``[[inserted]]`` entry for the scan
ports with ``scan_en`` held at 0, and the banks' power view (the kit's
Liberty without internal power or leakage, written under ``build/``), so
that power counts each bank at the specified 1.2 mW.

=====================  ============  ==============
Check                  run S1        after the fixes
=====================  ============  ==============
structure              12 unread     pass
electrical             42 ports      pass
bench and power        not built     built
setup WNS (SS)         +81.4 ps      +50.6 ps
hold WNS (FF)          +8.0 ps       +4.2 ps
=====================  ============  ==============

The second sign-off (S2) ran on a layout from new partition RTL (the count
table was reworked at the same time, 16,502 cells against 16,745), so its
timing is not the buffers' alone. It failed equiv and rtl on the clocks of
bank 3, which core_filter 03 explains. bench, coverage and mutants failed on
RTL and testbench work then in progress elsewhere, and record fails until
``runs/signoff.csv`` is written with ``--record``.

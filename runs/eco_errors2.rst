ERRORS[2] by a metal-only ECO on release 1.3
=============================================

Release 1.4 adds ``ERRORS[2]``, set by a hint that matched no live entry
(Region snoop filter: interface, section Hints and the region table). The
partition does not change. At the top the bit is made in metal on the routed
layout of release 1.3, following Region snoop filter: specification, section
Metal-only ECO. This record covers top run 13 (the ECO variant) and the
working sign-off runs S18 (top) and S21 (partition), made by one ``make
signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 15ddbff.

Base
----

``make eco-base`` assembled release 1.3's 92 build files from the checkout
and ``eco/base`` (13 kept copies) and rebuilt both levels in ``build/base``
on four threads. Both routed levels matched the digests recorded from the
release run of 1.3, category by category, and so did the partition that this
checkout builds:

::

   PASS base sources: 92 files in build/base/src, 13 of them from eco/base/files
   SAME as the digest: every category matches     (core_filter, 284,392 items)
   SAME as the digest: every category matches     (snoop_filter, 971,372 items)

A digest check was also run against the base's own ``5_route.odb``, which
differs in cells, fill, nets and wires, and it failed as it must.

Patch
-----

The cones were written from the new RTL onto spares by hand, reusing nets of
the base that already carry the terms (the clear select of ``ERRORS``, the
address decodes, the inverted flop outputs). The RTL needs no new register
in the hint path, because the release stage's dropped flag without its
release flag is exactly a hint that matched nothing. The patch
(``eco/errors2_patch.txt``) takes 11 spares:

=========  ===========================================  =====================================================
Group      Spares                                       Function
=========  ===========================================  =====================================================
g20        ``inv_0``, ``nand2_0``                       ``~(hint_dropped & ~release_valid)``, beside the
(table)                                                 release stage's flops
g23        ``flop0``                                    ``u_control_registers.errors[2]``
(registers)
g23        ``inv_0``, ``inv_1``, ``oai22``, ``aoi22``   its next state: set, keep unless cleared, mesh reset
g23        ``nor2_0``, ``nand2_0``, ``nor2_1``, ``ao22``  read data bit 2 of ``ERRORS``, ORed into the bridge's
                                                        ``held_read_data[2]`` ahead of its D pin
=========  ===========================================  =====================================================

So one flop and ten gates (2 INV, 1 NAND2 in g20 and 1 NAND2 in g23, 2 NOR2,
1 AOI22, 1 OAI22, 1 AO22, 2 INV). The spare flop keeps its clock and its
scan links: its QN was the link to the next flop of chain 16 and stays so.
The spare tables now leave these 11 out (414 spares left at the top), and
the cell classes count them as logic and registers.

Route
-----

The ECO stage read the base's ``6_final.odb``, connected 35 pins (10 new
nets), destroyed the wiring of the 23 nets whose pins changed and routed
them again: no DRC marker after the detailed router's second pass, and the
router's own slack unchanged (setup +66.3 ps, hold +10.2 ps). The router
also moved one neighbour (``_09345_``), so 24 nets differ. Cells, fill,
rows, ports and every special wire are the same as the base's, item by item
(``compare_layouts.tcl``, base against ECO).

====================  ===========  ==========
Nets                  Base um      ECO um
====================  ===========  ==========
8 existing inputs     101.0        225.6
10 new nets           0            90.9
``net4667`` (reset)   51.6         53.2
``net10476`` (old D)  1.6          8.1
chain link, ties      18.4         20.3
neighbour             4.9          4.9
all 24                177.5        403.1
====================  ===========  ==========

The longest new net is the unmatched term from group 20 to group 23 (59.5
um). Most new wiring went up to M5 and M6.

Sign-off
--------

``signoff run signoff/snoop_filter_eco.toml --record``: SIGNOFF PASS, 30
checks passed. The frozen check passed with no cell added, removed, resized
or moved, the clock tree, pins, pin order, outline, ports and base layers
unchanged, and M1 and V7 to M9 unchanged but for the V1 enclosures of the 21
rewired nets, which the table excepts (specification, Metal-only ECO).

::

   PASS  frozen       13 of 13 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (30 of 30, 19 of 20 in control; top 92 caught)

The partition's sign-off (S21, ``--record``) gave every figure of release
1.3's S20 again: setup +101.5 ps, hold +9.8 ps, 11.02 mW, SIGNOFF PASS.

The mask comparison (``make check-masks``, 176 s) lists V1 to V6 and M2 to
M7 as changed and every other layer, the cells' own included, as the same:

::

   V1  21/0   6299836   6299846   0.022032  differs  yes
   M1  19/0   4257307   4257317   0.000000  same     no
   PASS masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 changed

M1 gains ten shapes, the V1 enclosures, and its XOR is empty.

Before and after
----------------

Release 1.3 is the release run S17; the ECO is S18. Slack in ps, sign-off's.

=======================  ================  ================
Figure                   Release 1.3       ECO (1.4)
=======================  ================  ================
setup func SS / TT / FF  +67.1 / +217.8    +66.6 / +217.8
                         / +300.6          / +300.6
hold func SS / TT / FF   +26.4 / +19.9     +25.9 / +19.9
                         / +8.9            / +8.9
setup shift SS           +559.7            +505.5
hold shift FF            +8.9              +8.9
power at TT (workload)   53.85 mW          53.85 mW
static drop VDD / VSS    1.211 / 1.211%    1.211 / 1.211%
flat setup SS, hold FF   +85.7, +9.7       +85.7, +9.7
flat skew, insertion     93.7, 545.2 ps    93.7, 545.2 ps
(clk_mesh, SS)
=======================  ================  ================

Setup moved 0.5 ps in the functional mode. The shift mode's worst setup path
is now ``held_address[0]`` to ``held_read_data[2]``, through the new AO22,
54 ps less than before and still 505 ps in hand.

The new paths, flat over both levels (``make check-clocks``, named paths in
``eco/new_paths.txt``), in the functional mode:

================================================  ==============  ==============
Path                                              Setup SS, ps    Hold FF, ps
================================================  ==============  ==============
echo check into ``release_valid`` (any start)     +361.4          +100.3
echo check into ``hint_dropped`` (any start)      +100.7          +68.0
``hint_dropped`` to ``errors[2]``                 +873.7          +79.4
``release_valid`` to ``errors[2]``                +913.1          +61.8
``errors[2]`` to itself                           +992.4          +55.5
``errors[2]`` to ``held_read_data[2]``            +998.2          +49.8
any start to ``held_read_data[2]``                +494.4          +40.8
================================================  ==============  ==============

No spare buffer or inverter pair was needed for hold: the smallest hold
slack of the new paths is +40.8 ps at FF.

Checks
------

Every project check of ``make signoff`` passed but one: the manufacturability
rules (no violation at either level), flat timing and clocks in both modes at
SS, TT and FF, the targets, the cell classes with the used spares, the spare
tables, ``check-used-spares``, the timing views against the layouts, the
four-state check, the proofs, the scan flush through all 21 chains (25,623
bits at the top, the used spare flop among them), the partition's layout
equivalence and the mask comparison.

The equivalence checker did not decide the ECO top's routed netlist against
the new RTL: ``INCONCLUSIVE (exit 2): no relation between the registers was
found``, with the tree's clock-gate copies and the 99 tied spare flops among
the 333 registers it could not pair. Before this release it was only asked
about each level's placed netlist, ahead of the clock tree. It gives the
same answer on release 1.3's own routed top against release 1.3's RTL (run
in the base's build). With the mesh and ring resets named it used up its
search budget without a verdict, both when the netlist may power up freely
(2,428 s) and when both designs start from the reset (2,421 s), so the miss
lies in the checker's reach on a routed top, not in the patch. The run stays in ``make signoff`` as
a listed miss. Sign-off's own equiv and rtl checks prove the same netlist
equal to the resynthesised RTL and to the RTL.

A copy of the patch with two connections exchanged (the address decode on
the read select's NAND2 and the write flag on the decode's NOR2,
``tests/cases/errors2_patch_swapped.txt``) was routed by the same stage and
fails sign-off's equivalence, as it must:

::

   FAIL  equiv   fail registers: 1 of 3917 registers' next states differ from the synthesised netlist: u_register_bridge.held_read_data[2]
   FAIL  rtl     fail registers: 1 of 3917 registers' next states differ from the RTL: u_register_bridge.held_read_data[2]

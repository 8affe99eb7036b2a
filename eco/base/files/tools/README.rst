Tools
=====

The snoop filter is synthesized with gatesyn, placed and routed with laypnr,
simulated with Poppy and checked for equivalence with eqcheck. Everything
that names these four tools, or holds their commands and options, lives in
this folder. The rest of the repository speaks of synthesis, the router and
the simulator, and reaches them through the variables and targets of
``tools.mk``, which the top Makefile includes.

Versions
--------

=========  =====================================================
Tool       Version
=========  =====================================================
gatesyn    0.19.0, source 058d8684d804
laypnr     0.25.0, source a6fef608b6be
Poppy      2026-12-14, 3b6340a265dc
eqcheck    0.14.0, source 38f893b5e77d, checker 44eafcd0906e
signoff    1.6d
Verilator  5.046
=========  =====================================================

Which tool runs each step
-------------------------

============================  =========  ====================================  ==============================
Step                          Tool       Make target                           Script
============================  =========  ====================================  ==============================
Synthesis                     gatesyn    ``synth-LEVEL``, ``synth``            ``tools/synth.tcl``
Layout stages                 laypnr     ``STAGE-LEVEL`` (top Makefile)        ``flow/common/*.tcl``
Scan flop swap and stitching  laypnr     floorplan and place stages            ``flow/scan/*.tcl``
Hand-off views                laypnr     ``views-LEVEL``, ``views``            ``flow/common/views.tcl``
Equivalence, synthesis        eqcheck    ``eqcheck-LEVEL``, ``eqcheck``        ``tools/eqcheck.sh``
Equivalence, layout netlist   eqcheck    ``eqcheck-layout-LEVEL``              ``tools/eqcheck.sh``
Scan flush simulation         Poppy      ``scan-flush-LEVEL``                  ``tests/scan/scan_flush.tcl``
Four-state check              Poppy      ``xcheck``                            ``tests/xcheck/xcheck_tb.sv``
Sign-off                      signoff    top Makefile                          ``signoff/*.toml``
============================  =========  ====================================  ==============================

LEVEL is ``core_filter`` or ``snoop_filter``. The top Makefile calls the
proofs by the neutral names ``equiv-LEVEL`` and ``equiv-layout-LEVEL``.
``router_settings.tcl`` holds the settings that only laypnr takes: no
crosstalk repair, since no limit asks for it; clock trunks held to the
level's trunk layers; and ``-hold_missed_only`` for every hold repair, which
the flow's ``repair_hold`` adds through ``::hold_repair_options``. Without
it laypnr's hold repair also pads ends that meet the margin narrowly, and a
routed ECO round of the top inserted 700 cells where 33 ends missed the
margin (record hold_cells). The layout scripts source the file through
``ROUTER_SETTINGS``. Results go under
``build/synth/LEVEL``, ``build/eqcheck/LEVEL`` and ``build/scan/LEVEL``.
The router is the value of ``OPENROAD_EXE``, since the flow keeps to
OpenROAD's commands and odb. Note that OpenROAD cannot read laypnr's
``.odb``, so layouts pass between the two as DEF.

Synthesis
---------

Each level is synthesized at the slow corner (SS, 0.63 V, 100 C) from the
LVT, RVT and SLVT libraries together, with the macros' typical-only Liberty
last because the first library sets the units. Sources come from
``rtl/LEVEL.f`` and constraints from ``constraints/LEVEL_func.sdc``. The top
is built with ``core_filter`` as a black box (``read_rtl -blackbox``), so
its RTL is read but not built. Once the partition has a timing view, it goes
into ``SYNTH_EXTRA_LIBS_snoop_filter`` and the top is timed through it.

gatesyn weighs leakage when it picks a threshold voltage, so it stays on RVT
and takes LVT or SLVT only where a path needs it. No further bias was
needed to keep SLVT well under the 25% limit. ``cell_counts.txt`` beside
each netlist gives the total, the flops, the clock gates and the share of
each threshold voltage.

Flops are limited to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 have the
same D, CLK and QN pins, so the swap after the floorplan leaves the function
as it is. DFFHQx4 has no scan twin and is barred, as are falling-edge,
asynchronous-reset and latch cells, the scan flops themselves and the
platform's ``xp`` and ``x1p`` cells. The scan twin needs about 20 ps more
setup on D at SS, so every register's data pin is built with a path margin
of 20 ps, which cost about 5% more cells and 1% more area on the partition.
Clock gates come only from the ``clock_gate`` wrapper, and synthesis infers
none.

The script keeps every register under its RTL name and polarity
(``set_register_policy keep``, ``set_keep_registers``, ``-same_polarity``).
This costs a few percent of cells, and lets the equivalence and RTL checks
of sign-off pair the registers. Each constant output gets its own tie cell,
so that scan stitching can remove the tied scan outputs cleanly.

Equivalence
-----------

``eqcheck.sh`` writes the reference with ``gatesyn ref`` from the same
sources, copies the netlist and the synthesis stages (as hints) into
``in/`` and writes the job file beside it, then runs eqcheck in the real
folder, because eqcheck refuses a path through a symbolic link and inputs in
its working folder. For the same reason the job names every Liberty file by
its real path. The job compares in ``replace`` mode with ``scan_en``
held at 0, lists every clock, and turns the control rule off where there are
two clocks (the crossings check of sign-off covers them). Where the
reference findings report an x or an undriven net, ``golden_x`` is set to
``dont_care``. For a layout netlist the scan outputs are removed from the
reference and from the netlist copy, and taps, fill and decap cells are
ignored. Only exit 0 passes. Exit 1 is a difference, and 2 or more means no
answer, which also fails.

Simulation
----------

Netlists run with the kit's RVT cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``) and ``-nospecify``. The kit
ships no LVT or SLVT models, so ``tools.mk`` makes run-time copies under
``build/cell_models`` with the cell names renamed. The macros use
``models/fakeregfile_*.v``. The kit's clock gate model is built on a UDP,
which Verilator does not read, so RTL simulations take
``models/ICGx1_ASAP7_75t_R.sv`` instead.

The scan flush test drives each chain with random bits at the 100 MHz shift
rate and checks that every bit leaves ``scan_out`` after exactly as many
edges as the chain has flops. The chain inverts at each stage, so a chain of
odd length returns the complement.

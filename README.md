# Region snoop filter

The region snoop filter of one four-core cluster of a server processor. It sits
between the cluster's mesh stop (west) and the four private L2 controllers
(east). For each core it counts the lines cached per 16 KB region in 2,048
16-bit counts, so that a snoop to a region that a core does not cache is
answered within a fixed six-cycle response slot and never reaches that L2. It
also keeps, per core, 48 regions that no other core caches, so that a miss to
one of them goes to memory without a broadcast. A `core_filter` partition is
hardened once and placed four times under the `snoop_filter` top, on ASAP7 at
800 MHz (SS, 0.63 V, 100 C), with 18 register-file macros.

![Routed top level](runs/snoop_filter_layout.png)

The routed top of release 1.4 (top run 13, the ECO on release 1.3's layout):
the four partitions in a 2 x 2 grid with their M6 corridors (pink),
the top logic and the two payload macros (green) in the west strip, the
clock trunk along the central channel, the east port strip, and the spare
cells highlighted in light green.

## Release 1.4

Release 1.4 adds `ERRORS[2]`, set by a hint that matched no live entry (its
entry not live, or a transaction ID, core or epoch echo that differs), so
that the chip's error handling can tell a protocol error of the mesh from a
hint dropped for a mark (Region snoop filter: interface, section Hints and
the region table). The RTL in `rtl/` has the new bit; the partition does not
change. At the top the bit is made in metal only, on release 1.3's routed
layout (record [runs/eco_errors2.rst](runs/eco_errors2.rst)):

* `make eco-base` rebuilds release 1.3 from its own build files in
  `build/base`. The files come from `eco/base`, a manifest of commit 78ff959
  with copies of the files changed since, so a shallow clone reaches them,
  and each rebuilt level must match the digest of release 1.3's layout.
* `eco/errors2_patch.txt` rewires 11 spares of groups 20 and 23 (one scan
  flop, ten gates) and the read data flop's D pin; `make eco-snoop_filter`
  applies it to the routed top and routes the 23 touched nets again. No cell
  is added, moved, resized or removed.
* The top's sign-off configuration `signoff/snoop_filter_eco.toml` holds the
  `[frozen]` table: cells_added, cells_removed, cells_resized and
  cells_moved are 0, 24 nets are rerouted. `make check-masks` compares the
  GDS layer by layer: V1 to V6 and M2 to M7 change, every other mask is the
  same.

The bench checks the new bit in `test=hints` and times the ring node's
register accesses, which the interface now states; it failed on release
1.3's RTL before the RTL changed (record
[runs/bench_errors2.rst](runs/bench_errors2.rst)) and now catches top mutant
92. A review of the change gave findings W1 to W11 (Region snoop filter:
design review).

Release 1.4 is commit 8f8801d. Its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout on four threads in 59
minutes, rebuilt release 1.3 from `eco/base`, matched both levels to its
digests, applied the ECO and gave the figures below (record
[runs/release_1_4.rst](runs/release_1_4.rst)); they equal those of the
working runs S21 and S18, and its ECO database is the working checkout's,
item for item.

| Target | Limit | Partition (release run S22) | Top (ECO, release run S19) |
|---|---|---|---|
| `clk_mesh` | 800 MHz; setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +101.5 ps, hold +9.8 ps | setup +66.6 ps, hold +8.9 ps |
| `clk_ring` | 100 MHz, asynchronous, 300 ps uncertainty | | met |
| Modes | `func`, and `shift` at 100 MHz with `scan_en` switching | both met at SS, TT, FF | both met at SS, TT, FF |
| Flat timing over both levels | setup at SS, hold at FF | | setup +85.7 ps at SS, hold +9.7 ps at FF |
| New paths of the ECO | setup at SS, hold at FF | | worst +494.4 ps and +40.8 ps (into the read data flop) |
| Snoop throughput | 1,000 per 1,000 cycles | | 1,000 (bench `workload`) |
| Miss throughput | 1,000 per 1,000 cycles, every mix | | 1,000, lowest of 57 phases (bench `workload`) |
| Update throughput | 1,000 per 1,000 cycles, each core, deferred only by a bank conflict with a snoop | | 1,000 (bench `workload`); extra wait of held updates 0 cycles (bench `update_order`) |
| Snoop latency | at most 7 cycles | | 6 |
| Miss latency | at most 6 cycles | | 5 |
| Clock skew | 100 ps | 34 ps | 37 ps (own registers); 94 ps flat over both levels |
| Insertion delay | at most 595 ps | 230 ps mean | 485 ps mean (own registers); 545 ps latest sink, flat |
| Utilization | 48% | 48.2% | 71.5% (west strip and channels) |
| Outline | partition 1.5:1, top 2:1; die area at most 10,560 and 64,800 um² | 125.712 x 84.000 um, 1.50:1, 10,560 um² | 360.000 x 180.000 um, 2:1, 64,800 um² |
| Channels between partitions | at most 12 um | | 12.0 and 11.5 um |
| SLVT share | at most 25% of cells | 0.2% | 2.2% |
| Static IR drop | 0.5% partition, 1.5% top | 0.35% | 1.21%, each partition loaded with its 11.02 mW |
| Power (TT, workload run) | | 11.02 mW | 53.85 mW, the partitions included |
| Manufacturability rules | no violation | none | none |
| Cells | about 22,000 and 16,000 | 19,685 synthesized, 23,817 placed | 16,433 synthesized (the new RTL), 24,940 placed |
| Spare cells | about 2% of cell area, within about 30 um of every register | 442 in 26 groups | 425 placed in 25 groups, 11 used by the ECO, 414 left |
| Hold delay cells | at most 7,666 in the block, the partition's four times | 678 (3 on spare links) | 3,036 (5 on spare links); 5,748 in the block |
| Macros | 4 and 2, 18 in all | 4 | 2, and the four partitions |
| Router DRC, DRC, LVS | clean | clean | clean |
| Frozen layout (ECO) | no cell added, removed, resized or moved | | 0, 0, 0, 0; 24 nets rerouted |
| Masks changed (ECO) | signal metals and vias only | | V1 to V6, M2 to M7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% |

Skew and insertion of each level are the sign-off command's, over the level's
own registers; the top's clock tree is release 1.3's. The flat figures are
the project's clock report over every sink of both levels, at SS and FF.

Release 1.3 (commit 78ff959, record [runs/release_1_3.rst](runs/release_1_3.rst))
added the spare cells: each partition carries 26 groups and the top 25, each
of four scan flops, twelve gates and a tie cell, about 2% of each level's
cell area (record [runs/spare_cells.rst](runs/spare_cells.rst)).

## Status

Closed: the block is signed off at release 1.4. Its release run passes
every check of the sign-off command at both levels under the release bars,
the top with its `[frozen]` check (no cell added, removed, resized or
moved), and every project check but the equivalence run listed below: the
manufacturability rules, flat timing and clocks over both levels in both
modes at SS, TT and FF with the ECO's new paths, the targets, cells by class
with the used spares, the spare tables, the timing views, the four-state
check, the formal proofs, the scan flush through all 21 chains and the mask
comparison. Releases 1.3 (commit 78ff959), 1.2 (commit 673367e), 1.1.1
(commit 2603745), 1.0.1 (commit 1f47c1b) and 1.1 (commit 69bf153) stay
reproducible from their commits, and release 1.3's layout is rebuilt exactly
by every run of release 1.4. `signoff/pending` is empty.

Open:

* The equivalence checker does not decide the ECO top's routed netlist
  against the new RTL (`make equiv-layout-snoop_filter`: inconclusive, no
  relation between the registers found, with the tree's clock-gate copies
  and the tied spare flops among the registers it cannot pair). It gives
  the same answer on release 1.3's own routed top, and was only ever asked
  about placed netlists before. Sign-off's equiv and rtl checks
  prove the same netlist equal to the resynthesised RTL and to the RTL, and
  fail on a copy of the patch with two connections exchanged.
* The top has 3,031 hold delay cells without the spares' own links, 17 over
  its 3,014 of release 1.2 (record spare_cells); the partition has 675, under
  its 685.
* `clk_ring` paths keep 2,677 hold cells at the top, the block's largest
  class: every ring register reaches its own input and the next scan flop,
  and each launch needs about 310 ps of delay for the clock's 300 ps of hold
  uncertainty. Three attempts are in record hold_cells; a launch on the
  other clock edge would change the RTL's cycle timing and leave the scan
  links of chain 20, and was not taken.

Figures that rest on the register files' typical-only Liberty (their timing
and power) are estimates. With its four partitions the block places 120,208
cells and 18 macros.

Known weaknesses:

* `ERRORS[2]` is also set by hints owed from before a mesh reset, which come
  back with the old epoch or find their entries gone (design review, W1);
  software clears it once tracking has started again, 1,170 or 1,171 cycles
  after the reset.
* The sign-off command's mutant draw did not fall on the new lines of
  `control_registers` and `broadcast_table`; five hand-made faults of the new
  bit are caught by the bench (record bench_errors2). Partition 19 and top
  98 survive and are proved harmless.
* Hold is thin: partition hold is +9.8 ps at FF, top hold +8.9 ps, and flat
  hold over both levels +9.7 ps, with the 10 ps hold uncertainty of the
  constraints.
* The port budgets count from one register at the mean clock arrival, and
  the flow, with both corners loaded, picks one that clocks 5 to 7 ps later
  at FF than the one that sign-off picks. The partition's inputs are
  therefore repaired 8 ps ahead, which costs about 200 hold cells a
  partition, and the top's west ports carry allowances of 8 and 35 ps for
  the flat report's reference over both levels. The 80 west outputs sit at
  the edge of the hold margin and take from 0 to 68 hold cells from one top
  run to the next.
* Setup moves by up to 40 ps from one placement detail to the next at both
  levels (partition runs 12a to 12 read +47 to +118 ps in sign-off; top runs
  11 and 12a +77.2 and +56.6 ps); both levels now repair setup to 70 ps on
  global routes.
* The flat clock skew of `clk_mesh` is 93.7 ps at SS against the limit of 100
  ps (90.0 ps in release 1.2). The top's clock balance moves in steps of
  about 36 ps, one buffer ahead of its register tree, and ended 18.4 ps late
  in release 1.3; the partitions' `hub_miss_data` paths into the top then
  take 16 hold cells. A finer last step was not tried.
* The ECO's spares are simulated only as part of the final netlist in the
  scan flush and sign-off's gate-level runs; the 414 spares left still load
  0 and have open outputs.
* The frozen check excepts the 21 rewired nets on M1, whose new V1 vias land
  inside the cells' M1 pins; the mask comparison shows M1 unchanged.
* Under a long snoop stream to one bank, or with more than two updates held,
  the L2 can wait at the update port for credits; with snoops and updates to
  random banks the bench measures 999 updates per 1,000 cycles on the lowest
  core (Region snoop filter: specification, section Update).
* Four updates of a core never read in one cycle with six credits, so the
  fourth bank's issue in the same cycle is untested (a formal proof shows at
  most three).
* The chip's bump map for the drop runs is assumed, and the register files'
  timing and power are typical-only estimates (integration notes).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, pipelines, memories, clocks, floorplan, track budget, power, budgets, verification |
| [doc/interface.rst](doc/interface.rst) | ports, flits, credits, response slot, ordering, registers and resets, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | what the block needs from the chip, and the views it delivers |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs, with a record of each that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/core_filter.f` and `rtl/snoop_filter.f` give the compile order |
| `models/` | the project's own models of the two register files and of the clock gate cell |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | the four-state check, the scan flush and the generated inputs of the project's checks |
| `formal/` | proofs on the RTL of what two surviving mutants change |
| `model/` | the two protocol models, run by `make model` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts: shared stages in `flow/common`, setup, floorplan, power grid, clock and ECO per level |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | each level's sources, clocks, resets and bench runs for sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs a level off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, Verilator runs the bench for sign-off, Rumur (Debian
package `rumur`) runs the protocol models, and SymbiYosys with Yosys and Z3
runs the proofs.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, tests the project's own checks on faulty inputs, assembles the ECO
base's sources from the checkout, runs the four-state check and the formal
proofs, takes the partition through global placement and holds it to its
floorplan and scan targets, proves that netlist equal to the RTL, and runs
`signoff run --early` on both levels. The top of release 1.4 is the ECO
variant (`TOP_VARIANT=snoop_filter_eco`, the default); `TOP_VARIANT=snoop_filter`
selects the top built from the RTL.

Other targets:

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `core_filter` or `snoop_filter` |
| `make STAGE-LEVEL` | layout up to `floorplan`, `place`, `cts`, `grt`, `route` or `final`; a stage is redone when the content of its inputs changes |
| `make gds-LEVEL` | the level's GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS and views, the ECO base and the ECO included, the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make eco-base` | release 1.3 rebuilt from `eco/base` in `build/base`, each level held to its recorded digest |
| `make eco-snoop_filter` | the metal-only ECO of the top (`eco/errors2_patch.txt`) on the base's routed top, in `build/flow/snoop_filter_eco` |
| `make check-masks` | the base and ECO GDS compared layer by layer; fails on a change outside V1 to V6 and M2 to M7 |
| `make check-partition-base` | this checkout's routed partition against release 1.3's digest |
| `make check-used-spares` | `eco/used_spares.txt` against the ECO stage's list |
| `make checks` | the project's own checks on the last layouts: rules, flat clocks and timing, targets, cells by class with the spares, and the spare tables against the layouts |
| `make spare-tables` | writes `doc/spares_core_filter.csv` and `doc/spares_snoop_filter.csv` from the final databases |
| `make compare-layouts-LEVEL` | compares the level's routed database in two build folders (`COMPARE_DIR_A`, `COMPARE_DIR_B`) |
| `make integration-tables` | writes the integration notes' measured tables from a release run's build folder |
| `make check-views` | the timing views of both levels against their layouts, port group by port group |
| `make proofs` | the formal proofs on the RTL |
| `make picture-LEVEL` | the level's layout picture in `runs/` |
| `make model` | the protocol models (outside CI) |

`build/` is made by the flow and never committed.

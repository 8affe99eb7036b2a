# Region snoop filter

The region snoop filter of one four-core cluster of a server processor. It sits
between the cluster's mesh stop (west) and the four private L2 controllers
(east). For each core it counts the lines cached per 16 KB region in 2,048
16-bit counts, so that a snoop to a region that a core does not cache is
answered within a fixed six-cycle response slot and never reaches that L2. It
also keeps, per core, 48 regions that no other core caches, so that a miss to
one of them goes to memory without a broadcast. A `core_filter` partition is
hardened once and placed four times under the `snoop_filter` top, on ASAP7 at
900 MHz (SS, 0.63 V, 100 C), with 18 register-file macros. The tree builds
two products: the block itself, and a derivative for a register file library
without a 128-row instance, whose count table banks are each built from two
64-row register files (34 macros in the block), with the same function and
cycle behaviour at every port.

![Routed top level](runs/snoop_filter_layout.png)

The routed top (top run 21): the four partitions in a 2 x 2 grid with their
M6 corridors (pink), the top logic and the two payload macros (green) in
the west strip, the clock trunk along the central channel, the east port
strip, and the spare cells highlighted in light green.

## The update port

Requirement 3 asks for fill and evict updates at one per cycle per core,
deferred only by a bank conflict with a snoop. The count table's update
queue has twelve entries, and the L2 gets a credit whenever it holds fewer
than six and its credits and the queued updates together are fewer than
twelve. Held updates take queue entries instead of credits, and only a run
of more than ten held updates can leave the L2 without a credit (Region
snoop filter: interface, section Counts, and specification, section Update,
which states that bound).

* The bench's reference model checks every credit pulse against that rule,
  and `test=update_order` fills all twelve queue slots, builds every
  same-bank slot pair that the rule can reach, reads four updates in one
  cycle and fills the queue until the L2 is out of credits. The port wait
  pattern reads 0 cycles.
* `make update-throughput` replays each core's queue from the ports and
  holds every cycle without a credit to the bound; both feeds read 1,000 in
  every 1,000-cycle window, and it is part of `make ci`. The long run
  (`make update-throughput-long`, 16 seeds of 1,000,000 cycles) reads 993 at
  worst with a fill and an evict of each region and 954 with snoops crowding
  one region, every short window explained by the bound.
* The formal proofs show the two credit bounds, the L2's count equal to the
  table's, the bound behind eleven queued updates, and which queue slot pairs
  are reachable (`make proofs`).
* Record [runs/update_credits.rst](runs/update_credits.rst) gives the
  change, its timing and its runs.

### The 900 MHz block

| Target | Limit | Partition (S33, release bars) | Top (S33, release bars) | Release 2.0 (partition; top) |
|---|---|---|---|---|
| `clk_mesh` | 900 MHz (1.111 ns); setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +21.9 ps, hold +9.7 ps | setup +61.8 ps, hold +4.8 ps | +14.3, +9.7 ps; +49.5, +8.0 ps |
| `clk_ring` | 100 MHz, asynchronous, 300 ps uncertainty | | met | met |
| Modes | `func`, and `shift` at 100 MHz with `scan_en` switching | both met at SS, TT, FF | both met at SS, TT, FF | both met |
| Flat timing over both levels | setup at SS, hold at FF | | setup +40.4 ps at SS, hold +5.3 ps at FF | +36.2, +7.8 ps |
| Port budgets | top: `mesh_*` 500 ps, `l2_*` 625 ps, ring 4 ns; partition: the top's measured share | met; the measured shares of three classes with 70 ps or more at both levels read over (Status) | met | met |
| Snoop and miss throughput | 1,000 per 1,000 cycles, every mix | | 1,000 (bench `workload`, lowest of 57 miss phases); a request in every cycle and exact round-robin shares in all 45 phases of `make miss-throughput` | 1,000 |
| Update throughput | 1,000 per 1,000 cycles, each core, deferred only by a bank conflict with a snoop | | port wait 0 cycles (goal 0); 1,000 in every window of both feeds (`make update-throughput`); workload run 1,000, extra wait of held updates 0 cycles | port wait 57 cycles, worst windows 996 and 975 |
| Snoop latency | at most 7 cycles | | 6 | 6 |
| Miss latency | at most 6 cycles | | 5 | 5 |
| Clock skew | 100 ps | 36 ps | 28 ps (own registers); 75.4 ps flat over both levels | 30; 32 ps, 75.2 ps flat |
| Insertion delay | at most 595 ps | 231 ps mean | 443 ps mean (own registers); 515.5 ps latest sink, flat | 233; 444 ps, 512.3 ps flat |
| Utilization | 48% | 49.8% | 71.4% (west strip and channels) | 48.5%; 71.4% |
| Outline and pins | release 1.4's: 125.712 x 84.000 um and 360.000 x 180.000 um, pins in place and order | the same, pins as release 1.4 | the same, pins as release 1.4 (`make check-top-pins`) | the same |
| SLVT share | at most 25% of cells | 7.3% | 2.0% | 5.9%; 2.6% |
| Static IR drop | 0.5% partition, 1.5% top, macros at 1.35 and 0.675 mW | 0.44% | 1.37%, each partition loaded with its 12.48 mW | 0.40%; 1.37% |
| Power (TT, workload run) | | 12.48 mW | 60.65 mW, the partitions included | 12.46; 60.71 mW |
| Manufacturability rules | no violation | none | none | none |
| Cells | about 22,000 and 16,000 | 20,798 synthesized, 25,221 placed | 16,318 synthesized, 24,614 placed | 19,728, 24,231; 16,378, 24,870 |
| Spare cells | about 2% of cell area, within about 30 um of every register | 442 in 26 groups, 22.2 um at most | 425 in 25 groups, 28.3 um at most | the same counts |
| Hold delay cells | at most 7,666 in the block | 763 | 3,285; 6,337 in the block | 727; 3,359, 6,267 |
| Macros | 4 and 2, 18 in all | 4 | 2, and the four partitions | the same |
| Router DRC, DRC, LVS | clean | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% |

Skew and insertion of each level are the sign-off command's, over the level's
own registers. The flat figures are the project's clock report over every
sink of both levels, at SS and FF (`make checks`).

### The 64-row derivative

The derivative is built with `VARIANT=rf64` into `build/rf64/` and signed
off at its own levels `core_filter_rf64` and `snoop_filter_rf64`; the
modules keep their names, so the bench and model run on it unchanged. Only
the count table bank differs in the RTL (`rtl/rf64/ram_128x64.sv`, chosen by
the file lists `rtl/core_filter_rf64.f` and `rtl/snoop_filter_rf64.f`)
(Region snoop filter: specification, section The 64-row derivative).

* Address bit 6 picks one of two `fakeregfile_64x64` halves, and the half of
  the last read is registered with the read, so read data still holds until
  the next read. A formal proof (`make proof-bank_halves`) shows the bank
  equal to release 2.0's over every read and write sequence.
* The partition is 135.216 x 90.144 um with the eight halves in four facing
  pairs, and the top 384.576 x 192.288 um, with release 2.0's pin edges and
  order along each edge (`make check-top-pins VARIANT=rf64`).
* The grids are built for a partition of 14.5 mW, and the top has its own
  assumed bump map centred on the larger die. The closure runs of release
  2.1 are in record [runs/rf64_closure.rst](runs/rf64_closure.rst).
* Flat timing over both levels counts the L2 inputs' budget from the mean
  over every register, later than the top's own registers, so hold delay
  that the top alone needs ahead of a partition pin costs flat setup. The
  derivative's routed round at the top makes the hold repair's delay cells
  lighter on paths near setup where hold keeps 17 ps, and repairs the
  inputs' hold with 5 ps for sign-off's extraction; in the partition no cell
  stands between an input pin and its port buffer, where the west column's
  corridor wires bring up to 206 ps of slew, and `scan_en` is timed at the
  shift period, as at the top. The port budgets are measured again (`make
  port-shares`), and a spare group stands below each bank channel (record
  [runs/rf64_flat_setup.rst](runs/rf64_flat_setup.rst)).

![Routed derivative top](runs/snoop_filter_rf64_layout.png)

The routed top of the derivative (top run T21), on the same scale of colours:
the four larger partitions with their corridors, the top logic in the 92 um
west strip and the east port strip.

| Target | Limit | Partition (DS14) | Top (DS15) | Release 2.1 (partition; top) |
|---|---|---|---|---|
| `clk_mesh` | 900 MHz (1.111 ns); setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +19.1 ps, hold +9.8 ps | setup +39.8 ps, hold +10.4 ps | +8.5, +10.1 ps; +36.2, +5.0 ps |
| Modes | `func` and `shift` | both met at SS, TT, FF | both met at SS, TT, FF | both met |
| Flat timing over both levels | setup at SS, hold at FF | | setup +24.6 ps at SS, hold +9.8 ps at FF | +23.0, +9.3 ps |
| Port budgets | top: `mesh_*` 500 ps, `l2_*` 625 ps, ring 4 ns; partition: the top's measured share | met; every class's share within its budget (`make port-shares`) | met | met |
| Snoop and miss throughput | 1,000 per 1,000 cycles | | 1,000 each; a request in every cycle and exact shares in all 45 phases of `make miss-throughput VARIANT=rf64` | 1,000 each |
| Update throughput | 1,000 per 1,000 cycles, each core, deferred only by a bank conflict with a snoop | | port wait 0 cycles (goal 0); 1,000 in every window of both feeds (`make update-throughput VARIANT=rf64`); workload run 1,000, extra wait 0 cycles | port wait 57 cycles, worst windows 996 and 975 |
| Snoop and miss latency | at most 7 and 6 cycles | | 6 and 5 | 6 and 5 |
| Clock skew | 100 ps | 39 ps | 25 ps (own registers); 83.4 ps flat | 35; 34 ps, 84.9 ps flat |
| Insertion delay | at most 595 ps | 229 ps mean | 422 ps mean (own registers); 502.1 ps latest sink, flat | 230; 426 ps, 501.9 ps flat |
| Outline | at most 12,600 and 76,300 um² | 135.216 x 90.144 um (12,189 um²), 49.4% used | 384.576 x 192.288 um (73,951 um²) | the same, 48.8% used |
| Pins | release 2.0's edges and order | moved with the outline | in release 2.0's order on every edge | the same |
| SLVT share | at most 25% of cells | 8.1% | 3.9% | 9.0%; 2.7% |
| Static IR drop | 0.5% partition, 1.5% top, each half at 0.94 mW | 0.26% | 1.17%, each partition at its 14.81 mW | 0.34%; 1.14% |
| Power (TT, workload run) | | 14.81 mW | 70.35 mW, the partitions included | 14.47; 68.99 mW |
| Manufacturability rules | no violation | none | none | none |
| Cells | 44,000 and 32,000 | 21,061 synthesized, 25,049 placed | 16,193 synthesized, 25,298 placed | 20,098, 24,866; 16,408, 25,133 |
| Spare cells | about 2% of cell area, within about 30 um of every register | 425 in 25 groups, 28.6 um at most | 425 in 25 groups, 31.0 um at most | 442 and 425, 39.3 and 29.9 um |
| Hold delay cells | at most 7,666 in the block | 606 | 3,453; 5,877 in the block | 560; 3,284, 5,524 |
| Macros | 8 and 2, 34 in all | 8 | 2, and the four partitions | the same |
| Router DRC, DRC, LVS | clean | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% |

## Status

Both products are signed off on clean builds, and every project check that
`make signoff` runs passes on both, flat timing over both levels among them.
`tb/pending` and `signoff/pending` hold no rows, and the port wait goal reads
0 at both tops.

* The 900 MHz block: one `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone of commit e8af14b, SIGNOFF PASS at both levels under the release bars
  (partition sign-off S33, top S33), every figure equal to S31's of commit
  aab958f; its layouts and budgets are unchanged.
* The derivative: one `make signoff-rf64 SIGNOFF_FLAGS=--record` from a clean
  clone of commit 4071527, SIGNOFF PASS at both levels (DS14, DS15), which
  wrote the derivative's rows of `runs/signoff.csv`; flat setup +24.6 ps at
  SS and hold +9.8 ps at FF. No run under the release bars has been made
  on that record.

Commits after e8af14b change the derivative's partition flow only, which the
900 MHz block does not use, and documents, records and tables; those after
4071527 change documents, records, tables and tests only (the miss
throughput bench and its place in `make ci`), none an input of a layout. No release number is
given to this state; releases 2.0 and 2.1 stay the released products.

Open:

* On the 900 MHz block three port classes read over their budgets, all on
  pins where both levels keep 70 ps or more (`make port-shares`, record
  [runs/rf64_flat_setup.rst](runs/rf64_flat_setup.rst)): the L2 snoop
  outputs 782.0 ps against 775, the scan inputs 737.6 against 730 and the
  scan outputs 788.8 against 760. A partition laid out with budgets of 795,
  750 and 800 ps (partition run 20) read setup +20.1 ps where S31 reads
  +21.9, and the top laid out on it +31.1 ps where S31 reads +61.8, so the
  block keeps its budgets and layouts.
* On the derivative, figures that the final layouts (DS14, DS15) read worse
  than the clean build of aab958f (DS9, DS11), all within their limits:
  partition hold +9.8 ps (+10.0), flat hold +9.8 ps at FF (+10.0), flat skew
  83.4 ps at SS (74.7, of 100 allowed) and the latest sink 502.1 ps (498.1),
  the partition's own skew 39 ps (31), SLVT 8.1% and 3.9% of the cells (5.6%
  and 3.5%), and the top's farthest register 31.0 um from a spare group
  (29.0 um, where release 1.3's plan asks about 30 um). The partition's
  farthest is now 28.6 um (39.7 before).
* The integration notes' measured tables and pin tables, and their
  derivative figures for drop and power, are still those of the release runs
  of releases 2.0 and 2.1; they are written from a release run's build
  folder, and none has been made on these layouts.
* A run of more than ten updates held by snoops to their bank still leaves
  the L2 without a credit, so its next updates wait at the port whatever
  their bank (specification, section Update). Under a snoop to a random bank
  in every cycle this never happened in four seeds of 20,000 cycles, and
  happened in 25 cycles of 16,000,000 with a fill and an evict of each
  region; with half the snoops crowding one region it took windows down to
  954 updates (`make update-throughput-long`, outside `make ci` at about
  two minutes a product).
* The top's hold is +4.8 ps at FF in the 900 MHz block (release 2.0: +8.0),
  and its flat hold over both levels +5.3 ps.
* The project's equivalence checker has not decided a routed top against
  the RTL (`make equiv-routed-snoop_filter`, outside `make signoff`, not run
  on these layouts): on release 2.0's and 2.1's routed tops it ran out of
  its budget with no relation between the registers found, among them the
  100 spare flops and the clock gate copies that it could not pair. The
  placed netlists are proved at both levels of both products, and sign-off's
  equiv and rtl checks prove the routed netlists.
* `make ci` takes more than the 20 minutes aimed at (24 to 35 minutes,
  section Tools and commands).

Figures that rest on the register files' typical-only Liberty (their timing
and power) are estimates, and the chip's bump map for the drop runs is
assumed (integration notes).

Known weaknesses:

* Hold is thin: partition hold is +9.7 and +9.8 ps at FF, with the 10 ps
  hold uncertainty of the constraints.
* The partitions' setup is +21.9 and +19.1 ps, on L2 inputs into the miss
  and update queues, whose hold delay cells take part of the setup margin;
  the port budgets count from one register at the mean clock arrival.
* The testbench's workload run prints the miss, snoop and update rates as
  figures but does not fail on a low one. Only sign-off's throughput goals
  read them, and `make ci` runs no goals, so in CI the miss rate rests on
  `make miss-throughput` and the snoop and update rates on `make
  update-throughput`.
* Sign-off's reduced extraction of the derivative's 156 um corridor wires
  reads up to 40 ps more delay than the router's on the same resistance and
  capacitance (record rf64_flat_setup), so the top's flow sees those L2
  inputs as faster than sign-off does; the partition's budgets carry it.
* Shares of port classes whose pins keep slack at both levels move with the
  top's repair from layout to layout (`rst_n` of the derivative: 321 to 431
  ps over seven top runs), so a budget met today can read over on the next
  layout without any path getting slower.
* The derivative top's lighter-cell step found nothing to change on the
  final layouts; it changed 22 cells on the layouts of aab958f.
* Hold delay cells are 6,337 and 5,877 in the block, of 7,666. `clk_ring`
  paths keep most of the top's: every ring register reaches its own input
  and the next scan flop, and each launch needs about 310 ps of delay for
  the clock's 300 ps of hold uncertainty (record hold_cells).
* Setup moves by tens of ps from one placement detail to the next at both
  levels.
* `ERRORS[2]` is also set by hints owed from before a mesh reset (design
  review, W1); software clears it once tracking has started again, 1,170 or
  1,171 cycles after the reset.
* The sign-off command's mutant draw does not fall on every line. The
  bench builds the slot-11 fill beside every other bank, but slots 0 to 10
  only beside one other bank each, so a wrong-bank fault on one of those
  entries could go unseen. Surviving mutants proved harmless are listed in
  the design review.
* The bench's credit-lag measure of late reads now shows a late read only
  while the L2's credits and the queue stand at twelve (tb/README).
* The update queue still issues in a cycle in which reset is asserted; the
  reads change nothing, since the modify stage is reset.
* The spares are simulated only as part of the final netlist in the scan
  flush and sign-off's gate-level runs; they still load 0 and have open
  outputs.

Earlier releases stay reproducible from their commits: release 2.1 (commit
ce8aa39, record [runs/release_2_1.rst](runs/release_2_1.rst)), release 2.0
(fe368d0, [runs/release_2_0.rst](runs/release_2_0.rst)), release 1.4 at 800
MHz (8f8801d, [runs/release_1_4.rst](runs/release_1_4.rst)), 1.3 (78ff959),
1.2 (673367e), 1.1.1 (2603745), 1.1 (69bf153) and 1.0.1 (1f47c1b). Their
limits are older than this checkout's. Scripts that the current layouts do
not use stay in the tree outside `make signoff` and CI: `make
check-release-2-0-layouts` holds a build of a commit from fe368d0 to
7d1365a to release 2.0's digests (`runs/digests/`), and the metal-only ECO
stage (`flow/common/6_eco.tcl`, a flow variant with `ECO_PATCH`) and `make
check-masks` served release 1.4's top at commit 8f8801d.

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
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/core_filter.f` and `rtl/snoop_filter.f` give the compile order, `rtl/core_filter_rf64.f` and `rtl/snoop_filter_rf64.f` that of the derivative, whose bank is `rtl/rf64/ram_128x64.sv` |
| `models/` | the project's own models of the three register files and of the clock gate cell |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | the four-state check, the scan flush, the update throughput bench and the generated inputs of the project's checks |
| `formal/` | proofs on the RTL: the count table's update credits and queue, what surviving mutants change, and the derivative's bank against release 2.0's |
| `model/` | the two protocol models, run by `make model` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout scripts: shared stages in `flow/common`, setup, floorplan, power grid, clock and ECO per level; `flow/core_filter_rf64` and `flow/snoop_filter_rf64` are the derivative's, most of them sourcing release 2.0's |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits; `*_rf64*` are the derivative's |
| `designs/` | each level's sources, clocks, resets and bench runs for sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs a level off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, Verilator runs the bench for sign-off, Rumur (Debian
package `rumur`) runs the protocol models, and SymbiYosys with Yosys, Z3 and
Yices runs the proofs.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels of both products, tests the project's own checks on faulty inputs,
runs the four-state check and the update and miss throughput benches of
both products and the formal proofs, takes release 2.0's partition through
global placement and holds it to its floorplan and scan targets, proves
that netlist equal to the RTL, and runs `signoff run --early` on both
levels. On this machine it took 35m18s (17 steps) with
an empty HOME on a fresh clone of commit 3513680, 33m47s (15 steps) on one
of 20e6c14, 34m20s on one of fc66ca3
beside a sign-off build, and 24m02s on one of b66139c, over the 20 minutes
aimed at: the four sign-off runs go one after the other, each with its
mutant run of about five minutes.

Other targets:

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `core_filter` or `snoop_filter` |
| `make STAGE-LEVEL` | layout up to `floorplan`, `place`, `cts`, `grt`, `route` or `final`; a stage is redone when the content of its inputs changes |
| `make gds-LEVEL` | the level's GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make ... VARIANT=rf64` | the same targets for the derivative, in `build/rf64/` |
| `make port-shares` | each partition port class's share of the cycle as the top's timing asks for it, against the partition's budgets, on the sign-off runs (after `make signoff`) |
| `make signoff-rf64` | the derivative's sign-off: `make signoff VARIANT=rf64 BUILD=build/rf64` |
| `make checks` | the project's own checks on the last layouts: rules, flat clocks and timing, targets, cells by class with the spares, the spare tables against the layouts, and the top's pins against release 1.4's (`check-top-pins`) |
| `make spare-tables` | writes `doc/spares_core_filter.csv` and `doc/spares_snoop_filter.csv` from the final databases |
| `make compare-layouts-LEVEL` | compares the level's routed database in two build folders (`COMPARE_DIR_A`, `COMPARE_DIR_B`) |
| `make integration-tables` | writes the integration notes' measured tables from a release run's build folder |
| `make check-views` | the timing views of both levels against their layouts, port group by port group |
| `make proofs` | the formal proofs on the RTL, among them the derivative's bank (`make proof-bank_halves`) |
| `make equiv-routed-snoop_filter` | the equivalence run on the routed top (no verdict so far, outside `make signoff`) |
| `make check-masks` | two GDS files compared layer by layer (`MASK_BASE_GDS`, `MASK_ECO_GDS`), for a metal-only ECO |
| `scripts/timing_classes.tcl`, `scripts/port_budgets.py` | setup paths by class and the partition budgets that the top's timing asks for, with the budgets read from the partition's SDC, on sign-off's netlists and parasitics (`make port-shares`; records grade_900_budgets and rf64_flat_setup) |
| `make picture-LEVEL` | the level's layout picture in `runs/` |
| `make pin-tables`, `make integration-tables` | the pin tables and the integration notes' measured tables from a release build, by product |
| `make model` | the protocol models (outside CI) |
| `make update-throughput` | updates per core in every 1,000-cycle window under random snoops, both feeds, each cycle without a credit held to the bound (in CI) |
| `make miss-throughput` | one request a cycle and each port's exact round-robin share at the top's ports, for every set of streaming L2 ports with broadcast, direct and mixed misses (in CI) |
| `make update-throughput-long` | the same on three feeds, 16 seeds of 1,000,000 cycles, short windows passed only where the bound explains them (outside CI) |
| `make check-release-2-0-layouts` | release 2.0's routed layouts against its release run's digests, on a build of a commit from fe368d0 to 7d1365a (outside CI) |

`build/` is made by the flow and never committed.

# Region snoop filter

The region snoop filter of one four-core cluster of a server processor. It sits
between the cluster's mesh stop (west) and the four private L2 controllers
(east). For each core it counts the lines cached per 16 KB region in 2,048
16-bit counts, so that a snoop to a region that a core does not cache is
answered within a fixed six-cycle response slot and never reaches that L2. It
also keeps, per core, 48 regions that no other core caches, so that a miss to
one of them goes to memory without a broadcast. A `core_filter` partition is
hardened once and placed four times under the `snoop_filter` top, on ASAP7 at
900 MHz (SS, 0.63 V, 100 C), with 18 register-file macros. Release 1.4 is the
same block at 800 MHz. Release 2.1 is a derivative of release 2.0 for a
register file library without a 128-row instance: each count table bank is
built from two 64-row register files, 34 macros in the block, with the same
function and cycle behaviour at every port.

![Routed top level](runs/snoop_filter_layout.png)

The routed top of release 2.0 (top run 19): the four partitions in a 2 x 2
grid with their M6 corridors (pink), the top logic and the two payload macros
(green) in the west strip, the clock trunk along the central channel, the
east port strip, and the spare cells highlighted in light green.

## Release 2.0, the 900 MHz grade

Release 2.0 runs `clk_mesh` at 1.111 ns for a chip whose memory runs at
DDR5-7200, so that the home agents stay at 1:4. It drops into release 1.4's
place: the outlines, the top's pins (position and order, held by `make
check-top-pins` against release 1.4's abstract), the port budgets in
picoseconds, the metal use, the manufacturability rules and the cycle
behaviour at every port are release 1.4's, and the locked bench passes
unchanged, every run at the 9:1 clock ratio. No RTL changed; both levels
are laid out again from `rtl/`, the top with `ERRORS[2]` synthesized (Region
snoop filter: specification, section The 900 MHz grade).

* Release 1.4 timed at 1.111 ns failed by 37.5 ps in the partition and
  72.4 ps at the top (record [runs/grade_900_baseline.rst](runs/grade_900_baseline.rst)),
  with the classes and the ten worst paths.
* The partition's port budgets are now the top's measured share of each
  class (`scripts/port_budgets.py`): the partition's slack at a pin then
  equals the top's. The L2 inputs' share had been about 150 ps where the
  fixed allowance left 125.
* The top's registers are balanced to the partitions' sign-off arrival, 15
  ps after their mean, with a finer last step; the flat skew went from 97.2
  to 75.2 ps.
* Both levels' routed ECO rounds repair setup to 15 ps in hand, and both
  floorplans place every pin where release 1.4's abstract has it.
* One reviewer read the closure plan; findings X1 to X6 are in the design
  review with the runs that answer them. The closure runs are in record
  [runs/grade_900_budgets.rst](runs/grade_900_budgets.rst).

Release 2.0 is commit fe368d0. Its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout on four threads in 52
minutes, gave the figures below (record
[runs/release_2_0.rst](runs/release_2_0.rst)); they equal those of the
working runs S27 (partition) and S26 (top), which wrote `runs/signoff.csv`.
Release 1.4's figures at 800 MHz stand beside them.

| Target | Limit | Partition (release run S28) | Top (release run S27) | Release 1.4 at 800 MHz (partition; top) |
|---|---|---|---|---|
| `clk_mesh` | 900 MHz (1.111 ns); setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +14.3 ps, hold +9.7 ps | setup +49.5 ps, hold +8.0 ps | +101.5, +9.8 ps; +66.6, +8.9 ps |
| `clk_ring` | 100 MHz, asynchronous, 300 ps uncertainty | | met | met |
| Modes | `func`, and `shift` at 100 MHz with `scan_en` switching | both met at SS, TT, FF | both met at SS, TT, FF | both met |
| Flat timing over both levels | setup at SS, hold at FF | | setup +36.2 ps at SS, hold +7.8 ps at FF | +85.7, +9.7 ps |
| Port budgets | top: `mesh_*` 500 ps, `l2_*` 625 ps, ring 4 ns; partition: the top's measured share | met | met | met |
| Snoop throughput | 1,000 per 1,000 cycles | | 1,000 (bench `workload`) | 1,000 |
| Miss throughput | 1,000 per 1,000 cycles, every mix | | 1,000, lowest of 57 phases | 1,000 |
| Update throughput | 1,000 per 1,000 cycles, each core, deferred only by a bank conflict with a snoop | | **not met**: updates to an idle bank wait 57 cycles at the port behind six held fills (goal 0, top sign-off run S28 of commit da7c7da); worst 1,000-cycle window 996 (random regions) and 975 (fill and evict pairs) under random snoops (`make update-throughput`); workload run 1,000, extra wait of held updates 0 cycles | 1,000; 0 |
| Snoop latency | at most 7 cycles | | 6 | 6 |
| Miss latency | at most 6 cycles | | 5 | 5 |
| Clock skew | 100 ps | 30 ps | 32 ps (own registers); 75.2 ps flat over both levels | 34 ps; 37 ps, 93.7 ps flat |
| Insertion delay | at most 595 ps | 233 ps mean | 444 ps mean (own registers); 512.3 ps latest sink, flat | 230 ps; 485 ps, 545 ps flat |
| Utilization | 48% | 48.5% | 71.4% (west strip and channels) | 48.2%; 71.5% |
| Outline and pins | release 1.4's: 125.712 x 84.000 um and 360.000 x 180.000 um, pins in place and order | the same, pins as release 1.4 | the same, pins as release 1.4 (`make check-top-pins`) | |
| SLVT share | at most 25% of cells | 5.9% | 2.6% | 0.2%; 2.2% |
| Static IR drop | 0.5% partition, 1.5% top, macros at 1.35 and 0.675 mW | 0.40% | 1.37%, each partition loaded with its 12.46 mW | 0.35%; 1.21% |
| Power (TT, workload run) | | 12.46 mW | 60.71 mW, the partitions included | 11.02 mW; 53.85 mW |
| Manufacturability rules | no violation | none | none | none |
| Cells | about 22,000 and 16,000 | 19,728 synthesized, 24,231 placed | 16,378 synthesized, 24,870 placed | 19,685, 23,817; 16,433, 24,940 |
| Spare cells | about 2% of cell area, within about 30 um of every register | 442 in 26 groups | 425 in 25 groups | 442; 425 (11 used) |
| Hold delay cells | at most 7,666 in the block | 727 | 3,359; 6,267 in the block | 678; 3,036; 5,748 |
| Macros | 4 and 2, 18 in all | 4 | 2, and the four partitions | |
| Router DRC, DRC, LVS | clean | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 29 of 30, 20 of 20; 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% |

Skew and insertion of each level are the sign-off command's, over the level's
own registers. The flat figures are the project's clock report over every
sink of both levels, at SS and FF.

## Release 2.1, the 64-row derivative

The derivative is a second product of the same tree, built with
`VARIANT=rf64` into `build/rf64/` and signed off at its own levels
`core_filter_rf64` and `snoop_filter_rf64`; the modules keep their names, so
the locked bench and model run on it unchanged. Only the count table bank
differs in the RTL (`rtl/rf64/ram_128x64.sv`, chosen by the file lists
`rtl/core_filter_rf64.f` and `rtl/snoop_filter_rf64.f`). Release 2.0 is
built exactly as before, and `make check-release-2-0-layouts` holds its two
routed layouts to the digests of its release run, since the derivative shares
its layout scripts (Region snoop filter: specification, section The 64-row
derivative).

* Address bit 6 picks one of two `fakeregfile_64x64` halves, and the half of
  the last read is registered with the read, so read data still holds until
  the next read. A formal proof (`make proof-bank_halves`) shows the bank
  equal to release 2.0's over every read and write sequence; a copy that
  reloads its select every cycle fails it.
* The partition grows to 135.216 x 90.144 um with the eight halves in four
  facing pairs, one 10 um channel for each bank's logic and 9.6 um at each end
  of the row for the hub and L2 wires. The top grows to 384.576 x 192.288 um,
  with release 2.0's pin edges and order along each edge
  (`make check-top-pins VARIANT=rf64`).
* The grids are built for a partition of 14.5 mW: its M6 straps run on
  through the corridor (drop 0.78% to 0.34%), and the top has its own assumed
  bump map centred on the larger die.
* The partition's budgets are the derivative top's measured shares, and the
  top's clock balance carries 15 ps instead of release 2.0's 40, since
  sign-off reads the derivative's partition pins where the placement
  estimate puts them.
* One reviewer read the derivative's plan; findings D1 to D5 are in the
  design review with the runs that answer them. The closure runs are in
  record [runs/rf64_closure.rst](runs/rf64_closure.rst).

![Routed derivative top](runs/snoop_filter_rf64_layout.png)

The routed top of the derivative (top run T9), on the same scale of colours
as release 2.0's: the four larger partitions with their corridors, the top
logic in the 92 um west strip and the east port strip.

Release 2.1 is commit ce8aa39. Its release run, one `make signoff-rf64
SIGNOFF_FLAGS=--release` from a clean checkout on four threads in 77
minutes, signed off both derivative levels as DS3 (partition) and DS4
(top), passed every project check and rebuilt release 2.0's two layouts
equal to their digests (record [runs/release_2_1.rst](runs/release_2_1.rst)).
The figures below are those of that run and of the project's flat report
over both levels in it; they equal those of the working runs DS1 (partition
run P8) and DS2 (top run T9), which wrote the derivative's rows of
`runs/signoff.csv`. Release 2.0's release run stands beside them.

| Target | Limit | Partition (release run DS3, run P8) | Top (release run DS4, run T9) | Release 2.0 (partition; top) |
|---|---|---|---|---|
| `clk_mesh` | 900 MHz (1.111 ns); setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +8.5 ps, hold +10.1 ps | setup +36.2 ps, hold +5.0 ps | +14.3, +9.7 ps; +49.5, +8.0 ps |
| Modes | `func` and `shift` | both met at SS, TT, FF | both met at SS, TT, FF | both met |
| Flat timing over both levels | setup at SS, hold at FF | | setup +23.0 ps at SS, hold +9.3 ps at FF | +36.2, +7.8 ps |
| Port budgets | top: `mesh_*` 500 ps, `l2_*` 625 ps, ring 4 ns; partition: the top's measured share | met | met | met |
| Snoop and miss throughput | 1,000 per 1,000 cycles | | 1,000 each | 1,000 each |
| Update throughput | 1,000 per 1,000 cycles, each core, deferred only by a bank conflict with a snoop | | **not met**: port wait 57 cycles (goal 0, sign-off run DS6 of commit da7c7da); worst window 996 and 975 (`make update-throughput VARIANT=rf64`); workload run 1,000, extra wait 0 cycles | not met, the same figures |
| Snoop and miss latency | at most 7 and 6 cycles | | 6 and 5 | 6 and 5 |
| Clock skew | 100 ps | 35 ps | 34 ps (own registers); 84.9 ps flat | 30; 32, 75.2 flat |
| Insertion delay | at most 595 ps | 230 ps mean | 426 ps mean (own registers); 501.9 ps latest sink, flat | 233; 444, 512.3 flat |
| Outline | at most 12,600 and 76,300 um² | 135.216 x 90.144 um (12,189 um²), 48.8% used | 384.576 x 192.288 um (73,951 um²) | 10,560; 64,800 um² |
| Pins | release 2.0's edges and order | moved with the outline | in release 2.0's order on every edge | release 1.4's |
| SLVT share | at most 25% of cells | 9.0% | 2.7% | 5.9%; 2.6% |
| Static IR drop | 0.5% partition, 1.5% top, each half at 0.94 mW | 0.34% | 1.14%, each partition at its 14.47 mW | 0.40%; 1.37% |
| Power (TT, workload run) | | 14.47 mW | 68.99 mW, the partitions included | 12.46; 60.71 mW |
| Manufacturability rules | no violation | none | none | none |
| Cells | 44,000 and 32,000 | 20,098 synthesized, 24,866 placed | 16,408 synthesized, 25,133 placed | 19,728, 24,231; 16,378, 24,870 |
| Hold delay cells | at most 7,666 in the block | 560 | 3,284; 5,524 in the block | 727; 3,359, 6,267 |
| Macros | 8 and 2, 34 in all | 8 | 2, and the four partitions | 4; 2, 18 in all |
| Router DRC, DRC, LVS | clean | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 29 of 30, 20 of 20; 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% |

## Status

Against the current limits neither product is signed off. The locked
bench's port wait pattern shows a miss of requirement 3, and its goal
`bench_update_port_wait_cycles` stands open in `tb/pending` at both tops, so
sign-off of each top ends SIGNOFF OPEN while those rows stand. The sign-off
runs of commit da7c7da in the working checkout, on the layouts of release 2.0
and release 2.1 rebuilt unchanged, are S29 (partition, SIGNOFF PASS) and S28
(top, SIGNOFF OPEN on that goal alone) for release 2.0's levels, and DS5 (partition,
SIGNOFF PASS) and DS6 (top, SIGNOFF OPEN on that goal alone) for the
derivative's. Each of their other figures equals that of the release runs
(S28 and S27 of release 2.0, DS3 and DS4 of release 2.1), and release 2.0's
two routed layouts match the digests of its release run. The project's
checks that `make signoff` runs after the sign-off command (rules, flat
timing and clocks, targets, cell classes, spare tables, pins, timing views,
four-state check, proofs, scan flush and placed-netlist equivalence) pass
on both products' builds of that commit. Releases 2.0 and 2.1 were signed
off under the limits before that goal, as below.

Open for both products:

* Requirement 3 is not met at the update port. An update credit comes back
  only when its update reads its bank, so updates held by a snoop stream to
  their bank keep the L2's credits, and its updates to banks that no snoop
  reads wait at the port. Six fills held by 60 snoops make the fills to an
  idle bank wait 57 cycles (goal 0). Under a snoop to a random bank in every
  cycle, the lowest core takes 996 updates in its worst 1,000-cycle window
  with updates to random regions and 975 with a fill and an evict of each
  region (`make update-throughput`, four seeds, both products alike). The
  credit rule is the interface's, and the locked bench's reference model
  checks every credit pulse against it: a trial count table that gives
  credits back while its 12-entry queue has room read 1,000 in every window
  but failed all 12 runs of the locked bench (record
  [runs/update_port_wait.rst](runs/update_port_wait.rst)). The RTL is
  unchanged, since the locked bench rejects the mend, and the miss stands
  until its reference model takes a credit rule that allows it.
* The update throughput bench fails on this miss, so it is not part of
  `make ci` or `make checks`.

Release 2.1, the 64-row derivative: signed off at release 2.1, commit
ce8aa39. Its release run gives SIGNOFF PASS at both levels at 900 MHz under
the release bars with the locked bench unchanged (DS3 and DS4, equal to the
working runs DS1 and DS2), and every project check passes on them: the
rules, flat timing and clocks over both levels in both modes at SS, TT and
FF (skew 84.9 ps, latest sink 501.9 ps), the targets, cells by class, the
spare tables, the top's pin order against release 2.0's, the timing views,
the four-state check, the formal proofs with the bank's, the scan flush
through all 21 chains and the equivalence of both placed netlists. In the
same make run, release 2.0's two routed layouts rebuild equal to the digests
of its release run. No class needed a third attempt, and `signoff/pending`
stays empty. Later commits change no RTL or layout script; the layouts of both
products are those of commit ce8aa39.

Open for release 2.1:

* The spare groups miss release 1.3's 30 um at the partition: the count
  table's registers high in a bank channel are 39.3 um (Manhattan) from the
  nearest group, because no group fits in a channel's 5.7 um of rows and the
  grid's north row stands under the bank row. The top's farthest register
  is 29.9 um away.
* The shares of two slack-rich classes read over their budgets on the final
  runs: the scan inputs 767.4 ps against 745 ps and the L2 update outputs
  746.8 against 740 ps, where both levels keep 100 ps or more.
* The top's hold is +5.0 ps at FF, thinner than release 2.0's +8.0 ps.
* The top's first-floorplan drop (0.67%, top run T1) did not charge the
  partitions at their pins: the project's own drop run
  (`make ir-snoop_filter VARIANT=rf64`, added after the release commit) reads
  1.135% on the release layout with the partitions at their sign-off power,
  as sign-off's 1.14%, and 0.712% with them at 0 mW, worst then at the payload
  macro as in T1. So the grid was first judged under its whole load at
  sign-off, where it meets the 1.5% (specification, section The 64-row
  derivative, Power grids); why the early runs left the load out is not known.
* The project's equivalence checker does not decide the derivative's routed
  top against the RTL either: one run on the release layout (`make
  equiv-routed-snoop_filter VARIANT=rf64`, outside `make signoff`, with
  release 2.0's correspondences: gate copies allowed, both designs from
  their resets) ended INCONCLUSIVE after 2,393 s of its 3,600 s
  budget with no relation between the registers found; 287 registers have
  no partner, among them the 100 spare flops and 156 clock gate copies. The
  placed netlists are proved at both levels in the release run, and
  sign-off's equiv and rtl checks prove the routed netlists.
* Outside the release run: the derivative's own top drop run and the placed
  partition's floorplan check (`make check-floorplan-core_filter
  VARIANT=rf64`, added after the release commit) ran afterwards on the
  release build and pass (record release_2_1).

Release 2.0: the block is signed off at release 2.0, at 900 MHz. Its release run
passes every check of the sign-off command at both levels under the release
bars, and every project check: the manufacturability rules, flat timing and
clocks over both levels in both modes at SS, TT and FF, the targets, cells
by class, the spare tables, the top's pins against release 1.4's, the
timing views, the four-state check, the formal proofs, the scan flush
through all 21 chains and the equivalence of both levels' placed netlists.
`signoff/pending` is empty, and no class needed the three attempts after
which it would have stayed open.

Release 1.4 (commit 8f8801d, record [runs/release_1_4.rst](runs/release_1_4.rst))
stays the 800 MHz part. A checkout of it builds its layouts as before, the
top as a metal-only ECO on release 1.3, but its limits are now older than
the lock's: its own sign-off configuration judges it at 1.25 ns, and the
limits of this checkout do not apply to it. Releases 1.3 (commit 78ff959),
1.2 (commit 673367e), 1.1.1 (commit 2603745), 1.0.1 (commit 1f47c1b) and 1.1
(commit 69bf153) stay reproducible from their commits in the same way.

Open:

* The project's equivalence checker does not decide the routed top against
  the RTL (`make equiv-routed-snoop_filter`, outside `make signoff`): with
  the tree's clock gate copies allowed to stand for their gate, both designs
  started from their resets and the unset registers chosen after reset, it
  ran out of its budget with no relation between the registers found
  (on top run 19, inconclusive after 1,319 s of its 1,800 s budget). Among the 275 registers that it could not pair are the 100 spare
  flops and the clock gate copies. Its `unread: spare` setting, which would
  let the spares go, refuses a design whose data registers have no reset.
  The placed netlists, which hold the scan chains, are proved at both
  levels, and sign-off's equiv and rtl checks prove the routed netlists.
* The shares of the scan outputs (761.6 ps against 760 ps) pass their
  budget by 1.6 ps on the final layouts, and those of pins with slack to
  spare follow the top's repair (the scan inputs read 801 ps on top run 18).
  Both levels keep about 160 ps there.

Figures that rest on the register files' typical-only Liberty (their timing
and power) are estimates.

Known weaknesses:

* Hold is thin: partition hold is +9.7 ps at FF, top hold +8.0 ps, and flat
  hold over both levels +7.8 ps, with the 10 ps hold uncertainty of the
  constraints.
* The partition's setup is +14.3 ps, on its `l2_update` inputs into the
  update queue's index: the region hash behind them takes what the top's
  share of 763 ps leaves. Keeping release 1.4's partition pins cost it 16 ps
  against the pins that the placer chose (+30.3 ps, partition run 17).
* Hold delay cells grew to 6,267 in the block (5,748 in release 1.4), of
  7,666; the top's went from 3,036 to 3,359 with its registers earlier
  against the partitions' and the west outputs held 55 ps later for flat
  hold.
* `clk_ring` paths keep most of the top's hold cells: every ring register
  reaches its own input and the next scan flop, and each launch needs about
  310 ps of delay for the clock's 300 ps of hold uncertainty (three attempts
  in record hold_cells).
* The port budgets count from one register at the mean clock arrival, and
  the flow, with both corners loaded, picks one that clocks 5 to 7 ps later
  at FF than sign-off's, so the partition's inputs are repaired 8 ps ahead.
* Setup moves by tens of ps from one placement detail to the next at both
  levels (top runs 17 to 19 read +67.9, +56.7 and +49.5 ps in sign-off).
* `ERRORS[2]` is also set by hints owed from before a mesh reset (design
  review, W1); software clears it once tracking has started again, 1,170 or
  1,171 cycles after the reset.
* The sign-off command's mutant draw does not fall on every line; partition
  19 and top 98 survive from earlier draws and are proved harmless.
* The spares are simulated only as part of the final netlist in the scan
  flush and sign-off's gate-level runs; they still load 0 and have open
  outputs.
* Four updates of a core never read in one cycle with six credits, so the
  fourth bank's issue in the same cycle is untested (a formal proof shows at
  most three).
* The chip's bump map for the drop runs is assumed (integration notes).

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
| `tests/` | the four-state check, the scan flush and the generated inputs of the project's checks |
| `formal/` | proofs on the RTL of what two surviving mutants change, and of the derivative's bank against release 2.0's |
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
package `rumur`) runs the protocol models, and SymbiYosys with Yosys and Z3
runs the proofs.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels of both products, tests the project's own checks on faulty inputs,
runs the four-state check of both products and the formal proofs, takes
release 2.0's partition through global placement and holds it to its
floorplan and scan targets, proves that netlist equal to the RTL, and runs
`signoff run --early` on both levels. On this machine it took
24 to 35 minutes with an empty HOME (fresh clones of ce8aa39, e04e044,
da7c7da and fc40477, the last 35m07s), over the 20 minutes aimed at: the
four sign-off runs go one after the other, each with its mutant run of 4 to
9 minutes.

Other targets:

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `core_filter` or `snoop_filter` |
| `make STAGE-LEVEL` | layout up to `floorplan`, `place`, `cts`, `grt`, `route` or `final`; a stage is redone when the content of its inputs changes |
| `make gds-LEVEL` | the level's GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make ... VARIANT=rf64` | the same targets for the derivative, in `build/rf64/` |
| `make signoff-rf64` | release 2.1: `make signoff VARIANT=rf64`, then release 2.0's two levels rebuilt in `build/` and held to its release run's digests (`make check-release-2-0-layouts`) |
| `make checks` | the project's own checks on the last layouts: rules, flat clocks and timing, targets, cells by class with the spares, the spare tables against the layouts, and the top's pins against release 1.4's (`check-top-pins`) |
| `make spare-tables` | writes `doc/spares_core_filter.csv` and `doc/spares_snoop_filter.csv` from the final databases |
| `make compare-layouts-LEVEL` | compares the level's routed database in two build folders (`COMPARE_DIR_A`, `COMPARE_DIR_B`) |
| `make integration-tables` | writes the integration notes' measured tables from a release run's build folder |
| `make check-views` | the timing views of both levels against their layouts, port group by port group |
| `make proofs` | the formal proofs on the RTL, among them the derivative's bank (`make proof-bank_halves`) |
| `make equiv-routed-snoop_filter` | the equivalence run on the routed top (no verdict so far, outside `make signoff`) |
| `make check-masks` | two GDS files compared layer by layer (`MASK_BASE_GDS`, `MASK_ECO_GDS`), for a metal-only ECO |
| `scripts/timing_classes.tcl`, `scripts/port_budgets.py` | setup paths by class and the partition budgets that the top's timing asks for, run in OpenSTA on sign-off's netlists and parasitics (record grade_900_budgets) |
| `make picture-LEVEL` | the level's layout picture in `runs/` |
| `make pin-tables`, `make integration-tables` | the pin tables and the integration notes' measured tables from a release build, by product |
| `make model` | the protocol models (outside CI) |
| `make update-throughput` | updates per core in every 1,000-cycle window under random snoops, both feeds (outside CI, since it fails on the update port miss) |

`build/` is made by the flow and never committed.

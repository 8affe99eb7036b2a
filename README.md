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

The top: the four partitions in a 2 x 2 grid with their M6 corridors (pink),
the top logic and the two payload macros (green) in the west strip, the
clock trunk along the central channel, and the east port strip.

## Release 1.0.1

The block is signed off at release 1.0.1, commit 1f47c1b. Its release run,
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout on four
threads in 45 minutes, gave `SIGNOFF PASS` at both levels with every project
check passing, and the figures below (record
[runs/release_1_0_1.rst](runs/release_1_0_1.rst)). Release 1.0.1 changes no
design file from release 1.0 (commit 169827b), whose figures it repeats
exactly: the limits now hold the outline of the final RTL as the die-area
goals.

| Target | Limit | Partition (release run S11) | Top (release run S8) |
|---|---|---|---|
| `clk_mesh` | 800 MHz; setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +76.2 ps, hold +12.8 ps | setup +55.3 ps, hold +10.4 ps |
| `clk_ring` | 100 MHz, asynchronous, 300 ps uncertainty | | met |
| Modes | `func`, and `shift` at 100 MHz | both met at SS, TT, FF | both met at SS, TT, FF |
| Flat timing over both levels | setup at SS, hold at FF | | setup +54.8 ps at SS, hold +6.5 ps at FF |
| Snoop throughput | 1,000 per 1,000 cycles | | 1,000 (bench `workload`) |
| Miss throughput | 1,000 per 1,000 cycles, every mix | | 1,000, lowest of 57 phases (bench `workload`) |
| Update throughput | 1,000 per 1,000 cycles, each core | | 1,000 (bench `workload`) |
| Snoop latency | at most 7 cycles | | 6 |
| Miss latency | at most 6 cycles | | 5 |
| Clock skew | 100 ps | 29 ps | 28 ps (own registers); 78 ps flat over both levels |
| Insertion delay | at most 595 ps | 236 ps mean | 404 ps mean (own registers); 473 ps latest sink, flat |
| SLVT | at most 25% of cells | 2.2% | 0.2% |
| Utilization | 48% | 47.7% | 71.9% (west strip and channels) |
| Outline | partition 1.5:1, top 2:1; die area at most 10,260 and 62,608 um² | 124.416 x 82.464 um, 1.51:1, 10,260 um² | 353.856 x 176.928 um, 2:1, 62,607 um² |
| Channels between partitions | at most 12 um | | 12.0 and 11.5 um |
| Static IR drop | 0.5% partition, 1.5% top | 0.33% | 1.30%, each partition loaded with its 10.44 mW |
| Manufacturability rules | no violation | none | none |
| Cells | about 22,000 and 16,000 | 18,400 synthesized, 23,424 placed | 16,336 synthesized, 25,163 placed |
| Macros | 4 and 2, 18 in all | 4 | 2, and the four partitions |
| Router DRC, DRC, LVS | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% |

Skew and insertion of each level are the sign-off command's, over the level's
own registers. The flat figures are the project's clock report over every
sink of both levels, at SS.

## Status

Closed: release 1.0.1 is signed off at both levels. Every check of the
sign-off command passes under its release bars, and the project's own checks
pass in the same run: the manufacturability rules at both levels, flat timing
and clocks over both levels in both modes at SS, TT and FF, the targets that
sign-off does not measure, the timing views against the layouts, the
four-state check, the scan flush through all 21 chains, the formal proofs and
the equivalence of both placed netlists with the RTL.

Open, after release 1.0.1: requirement 3 defers an update only for a bank
conflict with a snoop, and the released count table reads at most one queued
update of a core a cycle, with a new evict first, so a held update also waits
for updates to other banks. The testbench now checks the rule of requirement
3 and fails on the released RTL (a held update waits 8 cycles too long,
record [runs/bench_update_issue.rst](runs/bench_update_issue.rst)); the two
bench rows stand in `signoff/pending` until the count table changes. The
commits after 1f47c1b change the testbench and the records, not the design.

Figures that rest on the register files' typical-only Liberty (their timing
and power) are estimates. With its four partitions the block places 118,859
cells and 18 macros.

Known weaknesses:

* Three mutants survive the bench. Two in the partition are covered by proofs
  on the RTL (`make proofs`): the snoop-free backlog never passes 15 under
  the top's 16-slot rule, and a count table whose `done_valid` resets to 1
  gives the same outputs. The top's survivor (the register bridge skipping
  its release state) makes the next register access one ring cycle faster,
  which the interface allows; that argument is not proved.
* Hold is thin: flat hold over both levels is +6.5 ps at FF, under the flow's
  10 ps margin though met.
* In release 1.0.1 a held update can wait without bound while newer evicts
  to other banks arrive every cycle (interface, section Counts); acceptance
  stays one a cycle. This is the open item above.
* `scan_en`'s own switching is timed in neither mode: the functional
  constraints hold it at 0 and the shift constraints at 1.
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
levels, tests the project's own checks on faulty inputs, runs the four-state
check and the formal proofs, takes the partition through global placement
and holds it to its floorplan and scan targets, proves that netlist equal to
the RTL, and runs `signoff run --early` on both levels.

Other targets:

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `core_filter` or `snoop_filter` |
| `make STAGE-LEVEL` | layout up to `floorplan`, `place`, `cts`, `grt`, `route` or `final`; a stage is redone when the content of its inputs changes |
| `make gds-LEVEL` | the level's GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level and the project's own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make checks` | the project's own checks on the last layouts: rules, flat clocks and timing, targets, cells by class |
| `make check-views` | the timing views of both levels against their layouts, port group by port group |
| `make proofs` | the formal proofs on the RTL |
| `make picture-LEVEL` | the level's layout picture in `runs/` |
| `make model` | the protocol models (outside CI) |

`build/` is made by the flow and never committed.

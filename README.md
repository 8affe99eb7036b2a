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

The layout of the top, with the four partitions in a 2 x 2 grid, the top logic
and the two payload macros in the west strip and the east port strip.

## Status

The design is signed off. One `make signoff` from a clean checkout of commit
4865363 built both levels from the RTL to GDS, and the machine's sign-off
command gave `SIGNOFF PASS` at both: the partition in its run S8 and the top
in its run S5 (tables in [runs/README.rst](runs/README.rst)). The project's
own checks in the same job pass: the manufacturability rules at both levels,
flat timing and clocks over both levels in both modes at SS, TT and FF, the
targets that sign-off does not measure, the four-state check, the scan flush
through all 21 chains, and the equivalence of both placed netlists with the
RTL. The same job builds the hand-off views of both levels. No item is
pending.

The RTL is frozen at commit 7890b0b (specification, section RTL freeze).
Figures that rest on the register files' typical-only Liberty (their timing
and power) are estimates. With its four partitions the block has 110,853
placed cells and 18 macros.

Two weaknesses are known. Mutants survive the bench: in the partition three
of 30 and one of the 20 in control logic, at the top one of the 20 in
control logic. Record snoop_filter_06 argues for each that its effect is
either unreachable or allowed by the interface, but none of this is proved.
The broadcast hold costs miss throughput when three ports stream broadcasts
and the fourth misses, about 750 misses per 1,000 cycles (interface, section
Misses and requests).

| Target | Limit | Partition (run S8) | Top (run S5) |
|---|---|---|---|
| `clk_mesh` | 800 MHz; setup 35 ps, hold 10 ps uncertainty; 5% OCV | setup +52.9 ps, hold +9.7 ps | setup +24.1 ps, hold +11.0 ps |
| `clk_ring` | 100 MHz, asynchronous, 300 ps uncertainty | | met |
| Modes | `func`, and `shift` at 100 MHz | both met at SS, TT, FF | both met at SS, TT, FF |
| Flat timing over both levels | setup at SS, hold at FF | | setup +29.6 ps at SS, hold +8.6 ps at FF |
| Snoop throughput | 1,000 per 1,000 cycles | | 1,000 (bench `workload`) |
| Miss throughput | 1,000 per 1,000 cycles | | 1,000 (bench `workload`) |
| Update throughput | 1,000 per 1,000 cycles, each core | | 1,000 (bench `workload`) |
| Snoop latency | at most 7 cycles | | 6 |
| Miss latency | at most 6 cycles | | 5 |
| Clock skew | 100 ps | 30 ps | 27 ps (own registers); 81 ps flat over both levels |
| Insertion delay | at most 595 ps | 219 ps | 392 ps (own registers); 455 ps flat |
| SLVT | at most 25% of cells | 2.5% (routed) | 1.2% (routed) |
| Utilization | 48% | 47.2% | 71.4% (west strip and channels) |
| Outline | partition 1.5:1, top 2:1 | 120.432 x 80.928 um | 347.712 x 173.856 um |
| Channels between partitions | at most 12 um | | 12.0 and 11.5 um |
| Static IR drop | 0.5% partition, 1.5% top | 0.35% | 1.26%, each partition loaded with its 9.87 mW |
| Manufacturability rules | no violation | none | none |
| Cells | about 22,000 and 16,000 | 16,523 synthesized, 20,925 placed | 16,292 synthesized, 27,153 placed |
| Macros | 4 and 2, 18 in all | 4 | 2, and the four partitions |
| Router DRC, DRC, LVS | clean | clean | clean |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% | 100% |

Skew and insertion of each level are the sign-off command's, which counts the
level's own registers. The flat figures are the project's clock report over
every sink of both levels, at SS.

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
merges the GDS, Verilator runs the bench for sign-off, and Rumur (Debian
package `rumur`) runs the protocol models.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, tests the project's own checks on faulty inputs, runs the four-state
check, takes the partition through global placement and holds it to its
floorplan and scan targets, proves that netlist equal to the RTL, and runs
`signoff run --early` on both levels.

Other targets:

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `core_filter` or `snoop_filter` |
| `make STAGE-LEVEL` | layout up to `floorplan`, `place`, `cts`, `grt`, `route` or `final`; a stage is redone when the content of its inputs changes |
| `make gds-LEVEL` | the level's GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level and the project's own checks |
| `make checks` | the project's own checks on the last layouts: rules, flat clocks and timing, targets |
| `make picture-LEVEL` | the level's layout picture in `runs/` |
| `make model` | the protocol models (outside CI) |

`build/` is made by the flow and never committed.

# Troctolite-CTS

Troctolite-CTS is the NAND channel-group transfer scheduler of an SSD
controller, in ASAP7 at a 1.2 GHz core clock. It queues line and page
requests from the FTL for every die of four channels, picks one 64-byte burst
per channel in every burst slot by deadline (an urgent line preempts a page
transfer at the next 64-byte boundary), reads the data from four PHY slices
and hands it to the LDPC decoder at one 64-byte unit per 300 MHz cycle. The
top level `cts_group` holds four copies of the hardened channel partition
`cts_channel` and 17 SRAMs in all.

![placed top level](doc/images/cts_group_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the whole sign-off run are not done yet.

## Targets and results

Figures come from the runs named in the table, on commit `7b790ce` (the
layout) and `f00fcb3` (the testbench), as listed in `runs/table.csv`. Layout
figures are at placement with ideal clocks: no clock tree, routing or
extraction has been run yet.

| target (specification) | required | measured | run |
|---|---|---|---|
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | `signoff run --only bench`, `test=workload` |
| setup at SS, `clk_core`, partition | slack at least 0 at sign-off (at most 42 ps short at placement) | +34.7 ps at placement | `cts_channel-place-2` |
| setup at SS, `clk_ch`, partition | slack at least 0 (at most 83 ps short at placement) | +390.0 ps at placement | `cts_channel-place-2` |
| setup at SS, `clk_core`, top | slack at least 0 (at most 42 ps short at placement) | +49.8 ps at placement | `cts_group-place-2` |
| setup at SS, `clk_dec`, top | slack at least 0 (at most 167 ps short at placement) | +395.6 ps at placement | `cts_group-place-2` |
| hold at FF, every clock | slack at least 0 | not run | |
| utilization, partition | 64% | 59.6% at placement | `cts_channel-place-2` |
| channels between partitions | at most 12 um | 10.4 um at most | `cts_group-place-2` |
| outline | about 2:1 | 406 x 212 um (1.92:1) | `cts_group-place-2` |
| cells per partition (plan's estimate) | about 60,000 at `DIES` = 16 | 32,659 | `cts_channel-synth-2` |
| cells at the top (plan's estimate) | about 30,000 | 30,848 | `cts_group-synth-2` |
| SLVT share | at most 32% of cells | 5.7% partition, 0.9% top, at synthesis | `cts_channel-synth-2`, `cts_group-synth-2` |
| insertion delay | 650 ps `clk_core`, 765 ps divided | not run (no clock tree) | |
| skew | 60 ps in a partition, 120 ps across | not run | |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| equivalence of the placed netlist to the RTL | proved | proved at both levels | `cts_channel-equiv-1`, `cts_group-equiv-2` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design and testbench checks at both levels, mutants, synthesis and placement of both levels, early sign-off of each placed level, layout and floorplan checks, equivalence of the placed netlists |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place` | synthesis, floorplan and placement of both levels |
| `make model` | the Murphi models of the protocol and the scheduling pipeline (not in CI) |
| `make signoff` | the whole sign-off of both levels (not in CI) |

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `cts_channel.f` and `cts_group.f` list each level's files |
| `tb/` | the testbench, the SRAM simulation models and models of the kit cells in the clock wrappers |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and reporting scripts on OpenROAD-flow-scripts, and the floorplan check |
| `tools/` | everything that names the installed tools: synthesis script, make include, notes |
| `signoff/` | sign-off configuration of each level, the locked limits and `pending` |
| `designs/` | the sign-off design files |
| `doc/` | specification, interface, constraints, verification plan, model checking, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |

## What is closed and what is open

Closed: the specification and interface, the design review, model checking
of the protocol and the scheduling pipeline, the full RTL at `DIES` = 16, the
testbench (all twelve runs pass), the constraints of both levels and modes,
synthesis, floorplan, power grid and placement of both levels at full size,
early sign-off of each placed level, equivalence of both placed netlists, and
the floorplan and layout checks.

Open, in `signoff/pending` where sign-off sees them:

- The partition is 46% smaller than planned at the largest `DIES`, so the
  outline was derived again (see `doc/spec.rst`, Sizing).
- Mutants: the testbench catches too few of the drawn mutants (see
  `signoff/pending`).
- Scan chains are swapped but not stitched; clock trees, routing, GDS,
  hand-off views and the whole sign-off run are not done, so the design is
  not signed off.
- The top's equivalence proof treats undefined values of the reference as
  free (`golden_x`), which is weaker than the partition's.
- The 24-bit deadline wrap is covered by the unit-level reasoning and the
  model's signed compare only: no testbench run reaches it (see
  `doc/verification.rst`).

# Troctolite-CTS

Troctolite-CTS is the NAND channel-group transfer scheduler of an SSD
controller, in ASAP7 at a 1.2 GHz core clock. It queues line and page
requests from the FTL for every die of four channels, picks one 64-byte burst
per channel in every burst slot by deadline (an urgent line preempts a page
transfer at the next 64-byte boundary), reads the data from four PHY slices
and hands it to the LDPC decoder at one 64-byte unit per 300 MHz cycle. The
top level `cts_group` holds four copies of the hardened channel partition
`cts_channel` and 17 SRAMs in all.

![routed partition](doc/images/cts_channel_routed.png)

**Status: not signed off.** Both levels are synthesized, placed, scan
stitched, clock-tree built and routed at full size, with GDS. The whole
sign-off run has not been made at either level, and the known misses are
listed below.

## Targets and results

Layout figures come from the runs in `runs/table.csv` made on the tree of
commit `4c6c4d6` (recorded there as `9045731-dirty`, the same files before
they were committed); testbench and mutant figures from commit `32c751d`.
Timing is extracted after routing unless the table says otherwise.

| target (specification) | required | measured | run |
|---|---|---|---|
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | `signoff run --only bench`, `test=workload` |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| setup at SS, partition, `clk_core` / `clk_ch` | slack at least 0 | +16.0 / +199.8 ps | `cts_channel-route-2` |
| setup at SS, top, `clk_core` / `clk_dec` | slack at least 0 | +11.1 / +109.2 ps | `cts_group-route-3` |
| hold at FF, partition | slack at least 0 | +9.4 ps (func); -37.4 ps in mode `shift` | `cts_channel-route-2`, `cts_channel-signoff-slack-3` |
| hold at FF, top | slack at least 0 | -10.8 ps at one endpoint (the `clk_dec` divider) | `cts_group-route-3` |
| insertion delay, partition | 650 ps `clk_core`, 765 ps divided | 412 / 398 ps at most (SS) | `cts_channel-route-2` |
| insertion delay, top | 650 ps `clk_core`, 765 ps divided | 819 / 811 ps at most (SS), over | `cts_group-route-3` |
| skew in a partition | 60 ps | 18 ps (SS) | `cts_channel-route-2` |
| crossing offset, `clk_core` to divided, func | 60 ps in a level | 6.5 ps partition, 6 ps top (SS); 12.3 and 17 ps (FF) | route runs |
| crossing offset in mode `shift`, skew across the hierarchy | 60 and 120 ps | not measured | |
| global-route overflow, router violations | 0 | partition 0 and 0; top 21 and 0 | route runs |
| utilization, partition | 64% | 59.6% at placement | `cts_channel-place-2` |
| channels between partitions | at most 12 um | 10.4 um at most | `cts_group-place-2` |
| outline | about 2:1 | 406 x 212 um (1.92:1) | `cts_group-place-2` |
| cells per partition (plan's estimate) | about 60,000 at `DIES` = 16 | 32,659 | `cts_channel-synth-2` |
| cells at the top (plan's estimate) | about 30,000 | 30,848 | `cts_group-synth-2` |
| SLVT share | at most 32% of cells | 5.7% partition, 0.9% top, at synthesis | `cts_channel-synth-2`, `cts_group-synth-2` |
| static IR drop | 1.0% partition, 2.0% top | not run in sign-off | |
| equivalence of the placed netlist to the RTL | proved | proved at both levels | `cts_channel-equiv-1`, `cts_group-equiv-2` |
| scan shift through every chain | pattern out after the chain's length | passes at both levels | `make scan-shift` |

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
testbench (all twelve runs pass, mutant bars met at both levels), the
constraints of both levels and modes, synthesis, floorplan, power grid,
placement, scan chains, clock trees, routing and GDS of both levels at full
size, early sign-off of each placed level, equivalence of both placed
netlists, the scan shift simulation, and the floorplan and layout checks. CI
(`make test`) runs all of these through placement, plus the scan shift.

Open:

- The whole sign-off run, flat timing across the hierarchy, the crossing-skew
  report per mode and corner, coverage, the four-state simulation and IR drop
  have not been run. RTL freeze is not declared and the outline is not fixed.
- Hold in mode `shift` fails in the partition (-37.4 ps, from `phy_rd_data`
  into the sequencer, because the bypass leg hangs three buffers below the
  root), and hold at FF misses by 10.8 ps at the top's `clk_dec` divider.
  The `scan_en` net misses its slew limit by 0.7 ps in the partition.
- The top's `clk_core` and `clk_dec` insertion delays (819 and 811 ps) are
  over the 650 and 765 ps targets, and the top's global route leaves 21
  overflowed edges.
- The partition is 46% smaller than planned at the largest `DIES`, so the
  outline was derived again (see `doc/spec.rst`, Sizing).
- The top's equivalence proof treats undefined values of the reference as
  free (`golden_x`), which is weaker than the partition's.
- No testbench run reaches the 24-bit deadline wrap (see
  `doc/verification.rst`).

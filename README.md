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

**Status: not signed off.** Both levels are synthesized, scan stitched,
placed, clock-tree built, routed, repaired on extracted wires and written to
GDS at full size. The partition passes the whole sign-off (SIGNOFF PASS); the
top does not yet, and its misses are listed in `signoff/pending` and below.
RTL freeze is declared (see below).

## Targets and results

Figures come from the layouts of runs `cts_channel-route-9` and
`cts_group-route-14`, built from commit `1cf7705`, and from the sign-off and
report runs named in the table (records in `runs/`). Timing is extracted
after routing.

TARGETS_TABLE

## RTL freeze and outline

The RTL is frozen at commit `cf799c0`. The outline is **395.712 x 212 um
(83,891 um2, 1.87:1)**, derived from the routed partition at 64%
(49.248 x 196.56 um, 64.5% in run `cts_channel-route-9`); see
`doc/spec.rst`, Sizing. Later RTL changes need a reason from a report, a
review or a failing test.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, testbench and coverage checks and mutants at both levels; synthesis, placement, clock tree, routing, ECO and GDS of both levels; early sign-off of each placed level; sign-off's placement, macro, grid, routing and slack checks of each routed level; router DRC; equivalence of the final netlists; the scan shift, four-state and layout-metric checks with their bad-input cases |
| `make final-<level>` | the layout of one level through GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | rebuilds both levels, runs the whole sign-off of each and every check of the project's own (not in CI) |
| `make flat-timing crossing-skew clock-targets` | flat timing across the hierarchy, the crossing-skew report per mode and corner, insertion delay and skew (about 14 minutes) |
| `make model` | the Murphi models of the protocol and the scheduling pipeline (not in CI) |

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenSTA (`sta`), Verilator, Yosys, OpenROAD and
KLayout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `cts_channel.f` and `cts_group.f` list each level's files |
| `tb/` | the testbench, the SRAM simulation models, the control-signal X check and models of the kit cells in the clock wrappers |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing ECO and report scripts on OpenROAD-flow-scripts, and the project's own layout and timing checks |
| `tools/` | everything that names the installed tools: synthesis script, make includes, notes |
| `signoff/` | sign-off configuration of each level, the locked limits and `pending` |
| `designs/` | the sign-off design files |
| `doc/` | specification, interface, constraints, verification plan, model checking, design review, timing reports, layout metrics, X check |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and `signoff.csv` |
| `tests/` | inputs that the project's own checks must fail on, and the scan and X-check benches |

## What is closed and what is open

OPEN_SECTION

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
`cts_group-route-14`, built from commit `1cf7705` (the partition's scripts
changed after its build only in a step that is off for it), and from the
sign-off and report runs named in the table, made on those layouts (records,
excerpts and reports in `runs/`). Timing is extracted after routing. Bold
figures miss their target and stand in `signoff/pending`.

| target (specification) | required | measured | run |
|---|---|---|---|
| whole sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | `cts_channel-signoff-whole-3` |
| whole sign-off, top | SIGNOFF PASS | 28 checks pass, **ir fails** (listed in `signoff/pending`) | `cts_group-signoff-whole-3` |
| setup and hold, both modes, SS/TT/FF, partition | slack at least 0 | setup +14.5 ps, hold +10.9 ps | `cts_channel-signoff-whole-3` |
| setup and hold, both modes, SS/TT/FF, top (partition views) | slack at least 0 | setup +1.6 ps, hold +1.6 ps | `cts_group-signoff-whole-3` |
| flat timing across the hierarchy | slack at least 0 | PHY ports and partition boundary pass; **FTL ports miss** (setup -36.0 ps, hold -93.3 ps at SS) | `make flat-timing` |
| static IR drop | 1.0% partition, 2.0% top | 0.34% partition; **2.72% (VDD) and 2.38% (VSS)** at the partitions' nodes at the top, the top's own cells 0.73% | whole-3 runs |
| insertion delay from `clk_core` | 650 ps core, 765 ps divided | **839.0 ps** core, 629.8 ps `clk_ch`, **807.8 ps** `clk_dec` (SS); 439.2 ps at FF | `make clock-targets` |
| skew | 60 ps in a partition, 120 ps across | 20.9 ps in each partition; **226.0 ps** across (SS), 100.6 ps (FF) | `make clock-targets` |
| crossing skew, `clk_core` to divided | 60 ps in a level, 120 ps across | func: 23.4 ps worst, SS and FF; shift: **64.9 ps** at the top (SS) | `make crossing-skew`, `runs/crossing-skew-*.txt` |
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | bench, `test=workload` |
| coverage | 90% of lines and branches | 100% lines; 99.81% (top), 99.57% (partition) branches | whole-3 runs |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at both levels | whole-3 runs |
| equivalence of the final netlists to the RTL | proved | proved at both levels (eqcheck, and sign-off's equiv and rtl) | `runs/ci-2.rst`, whole-3 runs |
| gate-level runs from random starts | pass | 24 of 24 at both levels | whole-3 runs |
| scan shift through every chain | pattern out after the chain's length | passes at both levels, 8 chains each | `make scan-shift` |
| control outputs known after reset (four-state) | never X or Z | 76 signals known in every sample, RTL and netlists | `make xsim` |
| DRC, LVS, routing | clean | clean at both levels; router DRC 0 | whole-3 runs |
| global-route overflow | 0 | partition 2 tracks; top 114 tracks (112 on M6), cleared by the detailed router | route runs |
| partition utilization | 64% | 64.52% after routing | `make metrics` |
| channels between partitions | at most 12 um | 10.368 um widest | `make metrics` |
| SLVT share | at most 32% of cells | 4.3% partition, 5.5% top, 4.7% whole | `make metrics` |
| outline | about 2:1 | 395.712 x 212 um (1.87:1) | `cts_group-route-14` |
| cells | plan: 60,000 per partition, 30,000 top | 36,576 per partition, 65,487 top (hold and scan buffers included), 211,791 in all | route runs |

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

Closed: the specification, interface and design review; model checking of
the protocol and the scheduling pipeline; the RTL at `DIES` = 16, frozen;
the testbench (twelve runs, line rate 1.000, coverage and mutant bars met);
constraints of both modes; synthesis, scan, floorplan, power grid,
placement, clock trees, routing, the timing ECO on extracted wires and GDS
of both levels; hand-off views; the partition's whole sign-off (SIGNOFF
PASS); and every check of the top's whole sign-off but IR drop. CI
(`make test`) runs the flow through detailed routing at both levels and
took 68 minutes from a clean clone while other runs shared the machine
(`runs/ci-2.rst`).

Open, each with its figure and cause in `signoff/pending`:

- IR drop at the top: 2.72% and 2.38% at the partitions' supply nodes
  against 2.0%. The top's own cells drop at most 0.73% and a partition alone
  0.34%, so the loss is in the via stacks from the top's M8 to the
  partitions' M5 straps, which the deck's M6 width rule holds to six rows of
  cuts.
- Clock insertion and skew across the hierarchy: the top's registers stand
  at 766 to 839 ps at SS, about 180 ps after the partitions' registers. This
  also moves the FTL ports' flat budgets, which flat timing then misses.
- Crossing skew in shift mode at the top: 64.9 ps at SS, because the top's
  bypass leg matches its divider register within 14 ps only.
- The partition synthesizes to 31,983 cells at the largest `DIES`, 47%
  below the plan's 60,000, and the outline was derived again from it
  (`doc/spec.rst`, Sizing). Nothing was added to reach a size.
- The top's equivalence job in `tools/` treats undefined values of the
  reference as free (`golden_x`), which is weaker than the partition's.
- No testbench run reaches the 24-bit deadline wrap (see
  `doc/verification.rst`).

# Troctolite-CTS

Troctolite-CTS is the NAND channel-group transfer scheduler of an SSD
controller, in ASAP7 at a 1.2 GHz core clock. It queues line and page
requests from the FTL for every die of four channels, picks one 64-byte burst
per channel in every burst slot by deadline (an urgent line preempts a page
transfer at the next 64-byte boundary), reads the data from four PHY slices
and hands it to the LDPC decoder at one 64-byte unit per 300 MHz cycle. The
top level `cts_group` holds four copies of the hardened channel partition
`cts_channel` and 17 SRAMs in all.

![routed top](doc/images/cts_group_routed.png)

**Status: release 1.0, not signed off.** Both levels are synthesized, scan stitched, placed,
clock-tree built, routed, repaired on extracted wires and written to GDS at
full size, from commit `98f578e` (the same layouts at every later commit): the partition in run `cts_channel-route-12`
and the top in run `cts_group-route-35`. The partition passes its whole sign-off (SIGNOFF PASS,
`cts_channel-signoff-whole-9`). The top's whole sign-off is SIGNOFF OPEN
(`cts_group-signoff-whole-8`): 27 checks pass, and two stay open, each in
`signoff/pending` with its figure and cause: IR drop, a tool row for which the
project's own check `make ir-spread` stands in and passes, and hold in shift
at the PHY feed-throughs, which misses by 13.3 ps at FF. The design is
therefore not signed off.

## Targets and results

Every figure below comes from those two layouts and from the sign-off and
report runs named in the table, made on them (records, excerpts and
reports in `runs/`). Timing is extracted after routing. Bold figures miss
their target and stand in `signoff/pending`.

| target (specification) | required | measured | run |
|---|---|---|---|
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `cts_channel-signoff-whole-9` |
| whole sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass; ir (tool row) and slack (hold in shift) open | `cts_group-signoff-whole-8` |
| setup and hold, both modes, SS/TT/FF, partition | slack at least 0 | setup +19.2 ps, hold +10.9 ps | `cts_channel-signoff-whole-9` |
| setup and hold, both modes, SS/TT/FF, top (partition views) | slack at least 0 | setup +11.7 ps; hold +7.9 ps in func; **hold in shift -13.3 ps at FF, -5.3 ps at TT** at the PHY feed-throughs | `cts_group-signoff-whole-8` |
| flat timing across the hierarchy, both modes, SS and FF | slack at least 0 | setup +11.1 ps, hold +4.6 ps (shift FF); PHY ports and partition boundary included | `make flat-timing`, `runs/flat-timing-and-clock-targets.txt` |
| static IR drop | 1.0% partition, 2.0% top, 3% both | 0.335% partition; top, own check `make ir-spread` with the partitions' current at their own vias: 1.385% (VDD) and 1.514% (VSS) at the top's cells, 1.543% and 1.476% at the partitions with their own drop added; sign-off's solver reads **2.72% and 2.38%** at one node per partition strap (tool row) | `cts_group-signoff-whole-8`, `runs/ir-1.rst` (run ir-2) |
| insertion delay from `clk_core` | 650 ps core, 765 ps divided | 577.4 ps core, 533.0 ps `clk_ch`, 565.5 ps `clk_dec` (SS); 321.3 ps core at FF | `make clock-targets` |
| skew | 60 ps in a partition, 120 ps across | 20.9 ps in each partition, 84.0 ps at the top's own registers, 84.0 ps across (SS); 49.6 ps across (FF) | `make clock-targets` |
| crossing skew, `clk_core` to divided | 60 ps in a level, 120 ps across | worst 53.0 ps (top, func, SS); 75.2 ps across (shift, SS) | `make crossing-skew`, `runs/crossing-skew-*.txt` |
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | bench, `test=workload` |
| coverage | 90% of lines and branches | 100% lines at both levels; branches 99.81% (top), 99.57% (partition) | whole sign-off runs |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at both levels | whole sign-off runs |
| equivalence of the final netlists to the RTL | proved | proved at both levels, undefined reference values held to every value (the equivalence checker, and sign-off's equiv and rtl) | `make equivalence` in CI (`runs/ci-4.rst`), whole sign-off runs |
| gate-level runs from random starts | pass | 24 of 24 at both levels | whole sign-off runs |
| scan shift through every chain | pattern out after the chain's length | passes at both levels, 8 chains each | `make scan-shift` |
| control outputs known after reset (four-state) | never X or Z | known in every sample, RTL and netlists | `make xsim` |
| DRC, LVS, routing | clean | clean at both levels; router DRC 0 | whole sign-off runs |
| global-route overflow | 0 | partition 0; **top 58 tracks** (57 on M6 over the SRAMs and partitions), cleared by the detailed router | `cts_group-route-35`, `runs/cts_group-route-35.rst` |
| partition utilization | 64% | 64.53% after routing | `make metrics-utilization` |
| channels between partitions | at most 12 um | 10.368 um widest | `make metrics-channels` |
| SLVT share | at most 32% of cells | 5.5% partition, 5.0% top, 5.4% whole | `make metrics-slvt` |
| outline | 83,891 um2 at most, about 2:1 | 395.712 x 212 um (83,891 um2, 1.87:1); partition 49.248 x 196.56 um (9,680 um2) | whole sign-off runs (`goals`) |
| cells | plan: 60,000 per partition, 30,000 top | 36,548 logic cells per partition, 56,516 top (hold and scan buffers included), 202,708 in all; 239,161 taps, fillers and decaps more | `make metrics-slvt` |

## Release notes, 1.0

Release 1.0 is commit `848f4ab` and later commits that change only documents
and run records; the layouts are those of `cts_channel-route-12` and
`cts_group-route-35`.

- Verdicts: `cts_channel` SIGNOFF PASS (`runs/cts_channel-signoff-whole-9.txt`);
  `cts_group` SIGNOFF OPEN (`runs/cts_group-signoff-whole-8.txt`).
- Open items (`signoff/pending`): `cts_group:ir:drop/*` (tool row, 2.72% and
  2.38% in sign-off, 1.514% at worst in `make ir-spread`),
  `cts_group:slack:hold/shift/*` (-13.3 ps at FF, -5.3 ps at TT at the PHY
  feed-throughs), `global-route-overflow` (58 tracks at the top).
- Hand-off files (`make handoff`, into `build/handoff/<level>/`): GDS (the
  top merged with the partition and the kit's cells), LEF, Liberty at SS, TT
  and FF from one corner a session, the netlist with and without
  physical-only cells, SPEF, the resolved SDC of func and shift per corner,
  and the crossing-skew reports per mode and corner. Paths through an SRAM
  rest on its typical-only view at every corner and are estimates.
- Not run for this release: `make signoff` from a clean checkout in one go
  (the sign-off runs above were made in a clean checkout of the commit, on
  build folders whose stages were built there or copied from the same
  commit's builds), and the integrator's check `make handoff-check` on these
  layouts; its last run, on `cts_group-route-14`, matched sign-off at the
  partition and differed by up to 29 ps at the top (`runs/handoff-1.rst`).

## RTL freeze and outline

The RTL is frozen at commit `cf799c0`. The outline is **395.712 x 212 um
(83,891 um2, 1.87:1)**, derived from the routed partition at 64%
(49.248 x 196.56 um, 64.5% in run `cts_channel-route-9`); see
`doc/spec.rst`, Sizing. Later RTL changes need a reason from a report, a
review or a failing test. One change since the freeze touches only a
simulation check: commit `01bbf91` arms the burst sequencer's ring check by
the clk_ch reset, after the top's gate-level runs from a random start failed
it before that reset had cleared the counter it reads.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, testbench and coverage checks and mutants at both levels; synthesis, placement, clock tree, routing, ECO and GDS of both levels; early sign-off of each placed level; sign-off's placement, macro, grid, routing and slack checks of each routed level; router DRC; equivalence of the final netlists; the scan shift, four-state and layout-metric checks with their bad-input cases |
| `make final-<level>` | the layout of one level through GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | rebuilds both levels, runs the whole sign-off of each and every check of the project's own (not in CI) |
| `make flat-timing crossing-skew clock-targets` | flat timing across the hierarchy, the crossing-skew report per mode and corner, insertion delay and skew (20 to 40 minutes a session on a shared machine) |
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
the testbench (thirteen runs with the run across the 24-bit deadline wrap,
line rate 1.000, coverage and mutant bars met); constraints of both modes;
synthesis, scan, floorplan, power grid, placement, clock trees, routing, the
timing ECO on extracted wires and GDS of both levels; the partition's whole
sign-off (SIGNOFF PASS); clock insertion and skew across the hierarchy,
flat timing and crossing skew (`runs/cts_group-route-35.rst`); registers
timed in shift (`runs/shift-timing-1.rst`); the equivalence of both levels
with undefined reference values held to every value. Of the top's whole sign-off, every check but ir and slack passes, gate-level runs from random starts included.
CI (`make test`) runs the flow through detailed routing at both levels;
`runs/ci-4.rst` records the trials from clean clones on this machine, with
other runs sharing it.

Open, each with its figure and cause in `signoff/pending`:

- IR drop at the top as sign-off reads it: 2.72% (VDD) and 2.38% (VSS) at the
  partitions' supply nodes against 2.0%. Sign-off's solver feeds each
  partition's whole current at one node per M5 strap, where no real grid
  draws it (`runs/ir-1.rst`); the row's reason starts with 'tool:', and the
  project's own check `make ir-spread`, which feeds that current at the
  partition's own vias, stands in (1.514% at worst, under the top's 2.0%, and 1.543% with a partition's own drop, under 3%).
- Hold in shift at the top's PHY feed-throughs: -13.3 ps at FF and -5.3 ps
  at TT at the PHY inputs that reach the partitions' pins directly. The
  partitions, balanced against the top's registers at SS, stand about 25 ps
  after them at FF, and the routed ECO's own timer does not see these paths
  as missing. Flat timing passes them (+4.6 ps).
- Global-route overflow at the top: 58 tracks on M6 over the centre
  column's SRAMs and the partitions after three attempts; the detailed
  router leaves no violation.
- The partition synthesizes to 31,983 cells at the largest `DIES`, 47%
  below the plan's 60,000, and the outline was derived again from it
  (`doc/spec.rst`, Sizing). Nothing was added to reach a size.

Integration notes for the chip are in `doc/integration.rst`, the hand-off
views and their check in `runs/handoff-1.rst` and `make handoff`, and the
tools that run each step, with their versions, in `tools/README.rst`.

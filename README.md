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

(The routed top of run `release-1.1-signoff`, drawn by `make picture-routed-cts_group`;
release 1.2 has the same layout at the scale of the picture.)

**Status: release 1.2, not signed off.** Release 1.2 is release 1.1's
layouts as main rebuilds them, with Functional ECO 1 on the top (requests
for a disabled channel are rejected at the ingress, `eco/`,
`runs/eco1-1.rst`). The sign-off runs of `release-1.2-signoff`
(`runs/release-1.2.rst`) give: `cts_channel` SIGNOFF PASS (29 checks);
`cts_group` SIGNOFF OPEN with 29 checks passed and `ir` open, a tool row
for which `make ir-spread` stands in; and the ECO's own configuration
`cts_group-eco1` SIGNOFF OPEN in the same way: 29 checks pass, among them equiv,
rtl, gatesim and frozen, and only the inherited ir tool row is open. The
design is therefore not signed off.
The top's setup miss of release 1.1 (-4.5 ps at one endpoint) is gone on the
layouts that main rebuilds on this machine (+1.6 ps), and its pending row
was removed.

## Targets and results

Every figure below comes from the layouts that main rebuilds (release 1.1's
flow and scripts) and from the sign-off and report runs named in the table,
made on them (records, excerpts and reports in `runs/`). Figures of run
`release-1.1-signoff` come from that run's layouts, which were built from
the same scripts on another machine. Timing is extracted after routing.
Bold figures miss their target and stand in `signoff/pending`.

| target (specification) | required | measured | run |
|---|---|---|---|
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `release-1.2-signoff` |
| whole sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass; ir open (tool row) | `release-1.2-signoff` |
| whole sign-off, Functional ECO 1 (`cts_group-eco1`) | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass (equiv, rtl, gatesim 24 of 24, frozen, slack +1.6 ps setup and +8.1 ps hold, DRC, LVS); ir open (the top's tool row); 123 cells added, 76 removed, 0 moved, 341 nets rerouted | `release-1.2-signoff`, `runs/eco1-1.rst` |
| setup and hold, both modes, SS/TT/FF, partition | slack at least 0 | setup +17.5 ps, hold +11.7 ps | `release-1.2-signoff` |
| setup and hold, both modes, SS/TT/FF, top (partition views) | slack at least 0 | setup +1.6 ps in func at SS; hold +8.1 ps | `release-1.2-signoff` |
| flat timing across the hierarchy, both modes, SS and FF | slack at least 0 | func: **setup -12.7 ps at SS at 17 FTL inputs** (the flat session's own reference register, see `signoff/pending`), +178.4 ps at FF; hold +30.2 ps (SS), +12.1 ps (FF); shift passes | `make flat-timing` in `release-1.1-signoff` and at `42f2c4a`; not run on release 1.2's layouts |
| static IR drop | 1.0% partition, 2.0% top, 3% both | 0.335% partition; top in sign-off's solver **2.72% (VDD) and 2.38% (VSS)** at one node per partition strap (tool row, tried again in release 1.2); the own check `make ir-spread` passes: 1.386% (VDD) and 1.515% (VSS) at the top's cells, 1.207% and 1.146% at the partitions, 1.543% and 1.476% with a partition's own drop (run ir-4) | `release-1.2-signoff`; ir-4 |
| insertion delay from `clk_core` | 650 ps core, 765 ps divided | 587.2 ps core, 536.3 ps `clk_ch`, 516.4 ps `clk_dec` (SS); 321.9 ps core at FF; func mode only | `make clock-targets` in `release-1.1-signoff` |
| skew | 60 ps in a partition, 120 ps across | 21.7 ps in each partition, 98.1 ps at the top's own registers and across (SS); 54.5 ps across (FF); func mode only | `make clock-targets` in `release-1.1-signoff` |
| crossing skew, `clk_core` to divided | 60 ps in a level, 120 ps across | func: worst 18.4 ps (partitions, FF), 14.4 ps at the top (FF); shift: 21.1 ps (partitions, SS), 18.1 ps at the top (FF), at `42f2c4a` | `make crossing-skew` in `release-1.1-signoff` |
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | bench, `test=workload` |
| coverage | 90% of lines and branches | 100% lines at both levels; branches 99.81% (top), 99.57% (partition) | `release-1.1-signoff` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at both levels | `release-1.1-signoff` |
| equivalence of the final netlists to the RTL | proved | proved at both levels (the equivalence checker: EQUIVALENT, exit 0), and sign-off's equiv and rtl pass | `make equivalence` on the release layouts at `9ad988c`, `release-1.1-signoff` |
| gate-level runs from random starts | pass | 24 of 24 at both levels | `release-1.1-signoff` |
| scan shift through every chain | pattern out after the chain's length | passes at both levels, 8 chains each | `make scan-shift` in `release-1.1-signoff` |
| control outputs known after reset (four-state) | never X or Z | known in every sample, RTL and netlists | `make xsim` in `release-1.1-signoff` |
| DRC, LVS, routing | clean | clean at both levels; router DRC 0 | `release-1.1-signoff` |
| global-route overflow | 0 | **partition 3 tracks, top 75 tracks** (64 on M6 over the SRAMs and partitions), all on edges with free tracks, cleared by the detailed router | `release-1.1-signoff` |
| partition utilization | 64% | 64.71% after routing | `make metrics-utilization` in `release-1.1-signoff` |
| channels between partitions | at most 12 um | 10.368 um widest | `make metrics-channels` in `release-1.1-signoff` |
| SLVT share | at most 32% of cells | 4.3% partition, 8.3% top, 5.5% whole | `make metrics-slvt` on release 1.2's layouts (`release-1.2-signoff`) |
| outline | 83,891 um2 at most, about 2:1 | 395.712 x 212 um (83,891 um2, 1.87:1); partition 49.248 x 196.56 um (9,680 um2) | whole sign-off runs (`goals`) |
| cells | plan: 60,000 per partition, 30,000 top | 36,666 logic cells per partition, 59,719 top (hold, delay and scan buffers included), 206,383 in all; 238,326 taps, fillers and decaps more | `make metrics-slvt` in `release-1.1-signoff` |

## Release notes, 1.2

Release 1.2 is release 1.1's flow and layouts, as main rebuilds them, and
Functional ECO 1 on the top. The sign-off runs were made in one build folder
on this machine at commits `c606c90` to `ef9bd09`, which change
nothing that the levels' layouts read (`runs/release-1.2.rst`).

- Functional ECO 1: a LINE or PAGE for a channel whose `CHANNEL_ENABLE` bit
  is 0 is rejected with REJECT 5 DISABLED and takes no table entry, and
  while a bit is 0 a request that finds the table full is rejected with
  REJECT 6 TABLE_FULL, so that no firmware sequence can stall the link for
  good. The change was reviewed case by case before its RTL was final
  (`doc/design_review.rst`, E0 to E11). It is built as patches to a copy of
  the RTL, bench and interface (`eco/`), synthesized, and copied into the
  released routed top by `make eco` (`flow/eco.mk`, `runs/eco1-1.rst`). The
  partition is untouched.
- Bench: the flood of a disabled channel (640 requests), back-to-back
  CONFIGs, a full table while a channel is disabled, `PAGE_SHARE` at its
  limit beside a disabled channel and `rst_n` in a flood, in the entry
  `+test=full,disable`; the runs that held a channel by clearing its bit now
  hold it by filling its reassembly slots, so their strict-order checks see
  preloaded queues again. On the frozen RTL the flood stalls the link at its
  248th request (`doc/verification.rst` in the patched copy).
- Verdicts: `cts_channel` SIGNOFF PASS; `cts_group` SIGNOFF OPEN (ir);
  `cts_group-eco1` SIGNOFF OPEN (ir, the same tool row; everything else
  passes). `make equivalence-eco1` proves the ECO's netlist equal to the
  patched RTL (the checker's EQUIVALENT, exit 0).
- Open (`signoff/pending`): `cts_group:ir:drop/*` (tool row, 2.7211% and
  2.3789% again); `flat-timing`; `global-route-overflow`; `cts_group-eco1:ir:drop/*` (the top's tool row on
  the ECO's top).
- CI: a trial from a clean clone of `49c2730` took 58.6 minutes on a
  machine that three sign-off and flow runs shared; every part passed but
  the ECO's equivalence (the checker's exit 2 on that commit's ECO netlist,
  which was wrong, see `runs/eco1-1.rst`).

## Release notes, 1.1 (superseded)

Release 1.1 is commit `de2a08e`, run `release-1.1-signoff` (`make signoff`
from a clean checkout in one go, `runs/release-1.1.rst`), with the fixes of
`9ad988c` (a constraint, same layouts), `42f2c4a` (the flat session's SDC
edit) and later commits that change only documents and run records.

- Verdicts of that run: `cts_channel` SIGNOFF PASS; `cts_group` SIGNOFF FAIL
  (exceptions, mended in `9ad988c` and checked there on byte-identical
  layouts; record, whose figures are now this run's) with `ir` and `slack`
  open. A whole sign-off of the top at `9ad988c` or later was not made.
- Closed: hold in shift at the PHY feed-throughs (-13.3 ps in 1.0, +8.2 ps
  now). The cause was in the flow: the router times a mode only through its
  scenes, and the routed ECO's hold repair in shift timed func alone. Each
  mode now has scenes of its own, the port budgets count per corner from
  sign-off's registers, the routed ECO ends on sign-off's extraction, and the
  264 feed-throughs get one `HB2xp67` each before global routing
  (`runs/port-budgets-1.rst`). The south strip's constraints no longer depend
  on the order of commands, and shift propagates every clock.
- Open (`signoff/pending`): `cts_group:ir:drop/*` (tool row, 2.72% and 2.38%);
  `cts_group:slack:setup/func/SS` (-4.5 ps at one endpoint, a die-crossing
  path from partition 3); `flat-timing` (-12.7 ps at SS at 17 FTL inputs in
  the flat session; shift passes);
  `global-route-overflow` (75 tracks at the top, 3 in the partition).
- One attempt at the IR tool row's cause: the partition's M5 straps at
  0.312 um would bring sign-off's lumped figure to 1.29% and 1.22%, but moved
  the partition's clock tree and broke the top's insertion target; not taken
  (`runs/partition-straps-1.rst`).
- Not run on these layouts: `make handoff-check` (the hand-off's flat
  sessions stopped on the same shift SDC edit before `42f2c4a`). `make equivalence`
  proved both levels on the release layouts (at `9ad988c`). A CI trial from a clean clone was not timed
  in this session; the last landing's CI took 26.7 minutes (1,601 s, commit
  `2f00cbb`).

## Release notes, 1.0 (superseded)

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
| `make signoff` | rebuilds both levels and the ECO, runs the whole sign-off of each level and of the ECO, and every check of the project's own (not in CI) |
| `make eco` | Functional ECO 1: the patches of `eco/` on a copy of the sources, its synthesis, the patch script on the released routed top, placement, routing, repair and GDS in `build/eco1/` |
| `make eco-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the ECO's top in `build/eco1/view_build/handoff/cts_group/` |
| `make own-checks-eco1` | the project's own checks on the ECO's top with the released partition: flat timing, crossing skew, clock targets, scan shift, the four-state runs with the patched bench, the layout metrics and the IR spread (`flow/eco_checks.mk`) |
| `make handoff-check-eco1` | the integrator's check of the ECO's hand-off against the ECO's sign-off |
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
| `eco/` | Functional ECO 1 as patches to the RTL, the bench and the interface, applied by `make eco` to a copy |

## What is closed and what is open

Closed: the specification, interface and design review; model checking of
the protocol and the scheduling pipeline; the RTL at `DIES` = 16, frozen;
the testbench (thirteen runs with the run across the 24-bit deadline wrap,
line rate 1.000, coverage and mutant bars met); constraints of both modes;
synthesis, scan, floorplan, power grid, placement, clock trees, routing, the
timing ECO on extracted wires and GDS of both levels; the partition's whole
sign-off (SIGNOFF PASS); hold in shift at the top (`runs/port-budgets-1.rst`);
clock insertion and skew across the hierarchy and crossing skew in func
(`runs/cts_group-route-35.rst`, `runs/release-1.1.rst`); registers
timed in shift (`runs/shift-timing-1.rst`); the equivalence of both levels
with undefined reference values held to every value. Of the top's whole sign-off in release 1.2, every check passes but ir, which stays open; gate-level runs from random starts pass.
CI (`make test`) runs the flow through detailed routing at both levels;
`runs/ci-4.rst` records the trials from clean clones on this machine, with
other runs sharing it.

Open, each with its figure and cause in `signoff/pending`:

- IR drop at the top as sign-off reads it: 2.72% (VDD) and 2.38% (VSS) at the
  partitions' supply nodes against 2.0%. Sign-off's solver feeds each
  partition's whole current at one node per M5 strap, where no real grid
  draws it (`runs/ir-1.rst`); the row's reason starts with 'tool:', and the
  project's own check `make ir-spread`, which feeds that current at the
  partition's own vias, stands in. One attempt at the partition's straps is
  recorded in `runs/partition-straps-1.rst`.
- IR drop of the ECO's top, the same tool row (`cts_group-eco1:ir:drop/*`);
  the ECO changes no supply.
- Flat timing in func at SS: -12.7 ps at 17 FTL inputs, from the flat
  session's own reference register; shift passes.
- Global-route overflow: 75 tracks at the top (64 on M6), 3 in the
  partition, all on edges with free tracks; the detailed router leaves no
  violation.
- The partition synthesizes to 31,983 cells at the largest `DIES`, 47%
  below the plan's 60,000, and the outline was derived again from it
  (`doc/spec.rst`, Sizing). Nothing was added to reach a size.

Integration notes for the chip are in `doc/integration.rst`, the hand-off
views and their check in `runs/handoff-1.rst` (release 1.0's layouts; not run on 1.1's) and `make handoff`, and the
tools that run each step, with their versions, in `tools/README.rst`.

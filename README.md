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

(The routed top of release 1.6, drawn by `make picture-routed-cts_group` on build `m17`, whose final DEF is byte-identical to that of run `release-1.6-signoff-2`.)

**Status: release 1.6, signed off: SIGNOFF PASS at `cts_channel`,
`cts_group` and Functional ECO 1 (`cts_group-eco1`).** Release 1.6 is
commit `0a7ba83`; later commits change only documents and records. One
`make signoff` in a clean clone of `0a7ba83`, with `build/` empty (run
`release-1.6-signoff-2`, `runs/release-1.6-2.rst`, 4 h 26 min, exit 0),
rebuilt both levels and Functional ECO 1 to GDS and gave SIGNOFF PASS at
`cts_channel` (29 checks), `cts_group` (30) and `cts_group-eco1` (31), with
coverage and mutants measured and the gate-level runs passing from every
start at each level. The project's own checks of both levels and of the
ECO's top pass, and the hand-off views built in that run match sign-off
within 0.1 ps.

Release 1.6 mends the credit count when `rst_n` falls inside a bus cycle
(design review D5, `runs/decoder-bus-2.rst`), lays the top out again (the
partition's layout is release 1.5's, byte for byte), searches Functional
ECO 1 again, now with buffers where the patch loads a routed net heavily,
its new cells placed by their loads and faster masters for the released
cells on its late paths, and takes the specification testbench as the lock
now holds it. What it leaves open is listed at the end of this file and in
`signoff/pending`.

## Targets and results

Every figure below comes from run `release-1.6-signoff-2` (one `make
signoff` in a clean clone of `0a7ba83`) unless the run column names
another. Timing
is extracted after routing. Bold figures miss a target or a margin that
release 1.4 was to keep; the open items are listed at the end of this file
and in `signoff/pending`.

| target (specification) | required | measured | run |
|---|---|---|---|
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable); power goals met; record compared with `runs/signoff.csv` (17 figures) | `release-1.6-signoff-2` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, levels among them; power goals met; record compared (17 figures) | `release-1.6-signoff-2` |
| whole sign-off, Functional ECO 1 (`cts_group-eco1`) | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass, frozen, goals (437 cells added, 157 removed, none moved, 1,063 nets rerouted), equiv, rtl and power among them; record compared (16 figures) | `release-1.6-signoff-2` |
| setup and hold, both modes, SS/TT/FF, partition | slack at least 0 | setup +19.6 ps, hold +10.04 ps (release 1.5's layout) | `release-1.6-signoff-2` |
| setup and hold, both modes, SS/TT/FF, top (partition views) | slack at least 0 | setup +8.9 ps, hold +9.5 ps (func FF) (release 1.5: +9.3, +10.7) | `release-1.6-signoff-2` |
| setup and hold, ECO's top | slack at least 0 | setup +8.9 ps, hold +9.5 ps (func FF) (release 1.5: setup -856.2 ps) | `release-1.6-signoff-2` |
| flat timing across the hierarchy, both modes, SS and FF | slack at least 0 | func: setup +10.8 ps (SS; +1.9 ps in release 1.5), +186.4 ps (FF); hold +28.0 ps (SS), +7.2 ps (FF); shift: setup +248.9 / +327.8 ps, hold +28.0 / +1.4 ps | `release-1.6-signoff-2` |
| static IR drop | 1.0% partition, 2.0% top, 3% both | sign-off: 0.193% partition, 0.857% top | `release-1.6-signoff-2` |
| insertion delay from `clk_core` | 650 ps core, 765 ps divided | 582.3 ps core (527.3 ps in release 1.5), 530.1 ps `clk_ch`, 525.1 ps `clk_dec` (SS); 349.8 ps core at FF; func mode | `release-1.6-signoff-2` |
| skew | 60 ps in a partition, 120 ps across | 32.6 ps in a partition, 77.4 ps at the top's own registers, 82.0 ps across (func SS); in shift at SS 28.3, 77.4 and 78.4 ps | `release-1.6-signoff-2` |
| crossing skew, `clk_core` to divided | 60 ps in a level, 120 ps across | func: worst 31.1 ps (top, FF), 20.1 ps in a partition (SS); shift: **41.3 ps** (partition, SS; the chain 7 lockup latch), 27.9 ps at the top (FF) | `release-1.6-signoff-2` |
| power at the workload, TT (the project's goals) | 11.9 mW partition, 105.0 mW group; cells 4.19 and 12.4 mW | 6.57 mW and 70.91 mW; cells 3.28 and 10.91 mW (below) | sign-off's goals, `release-1.6-signoff-2` |
| line rate on the decoder bus | at least 0.995 units per `clk_dec` cycle | 1.000 | sign-off's goals, `release-1.6-signoff-2` |
| output pick, credits across both resets and inside a bus cycle (D1 to D3, D5) | every run passes | the decoder-bus bench's six runs pass in sign-off's coverage and mutant checks at both levels and on the ECO's top (`core_reset_cut` fails on release 1.5's RTL, `runs/decoder-bus-2.rst`) | `release-1.6-signoff-2` |
| divided clocks' run input retimed (D4) | a register on the divider's clock | every divider, synthesized and final netlists, both levels | `make divider-run` in `release-1.6-signoff-2` |
| coverage | 90% of lines and branches | lines 100% at each level; branches 99.58% partition, 99.81% top, 99.82% ECO's top | `release-1.6-signoff-2` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at each level and on the ECO's top (the design's own bench alone, without the extra benches: 29 and 19 in the partition, 28 and 18 at the top, 29 and 18 on the ECO's top) | `release-1.6-signoff-2` |
| equivalence of the final netlists to the RTL | proved | sign-off's equiv and rtl pass at both levels and on the ECO's top; `make equivalence` and `make equivalence-eco1` pass in the CI trial of `72a8303` | `release-1.6-signoff-2`; CI trial |
| gate-level runs from random starts | pass | 24 of 24 at each level and on the ECO's top (synthesized and final netlists) | `release-1.6-signoff-2` |
| scan shift through every chain | pattern out after the chain's length | passes at both levels, 8 chains each | `release-1.6-signoff-2` |
| control outputs and clock gate enables known after reset (four-state) | never X or Z | known in every sample, RTL and netlists | `release-1.6-signoff-2` |
| DRC, LVS, routing | clean | clean at both levels; router DRC 0 | `release-1.6-signoff-2` |
| hand-off views against sign-off | within 5 ps | every figure of each level and of the ECO's top (setup, hold and clock arrival, both modes, SS/TT/FF) within 0.1 ps of sign-off, and the hand-off GDS equal to the final layout | `release-1.6-signoff-2` |
| global-route overflow | 0 | **partition 5 tracks, top 10 tracks** (release 1.5: 5 and 60), all on edges with free tracks, cleared by the detailed router | `release-1.6-signoff-2` |
| partition utilization | 64% | 65.32% after routing (64 +/- 2%) | `release-1.6-signoff-2` |
| channels between partitions | at most 12 um | 10.368 um widest | `release-1.6-signoff-2` |
| SLVT share | at most 32% of cells | 3.1% partition, 6.5% top, 4.2% whole | `release-1.6-signoff-2` |
| hold cells (release 1.3's count to keep) | 1,900 partition, 10,420 top | **2,700 partition, 16,467 top** (release 1.5: 2,700 and 17,604) | the release layouts |
| outline | 83,891 um2 at most, about 2:1 | 395.712 x 212 um (83,891 um2, 1.87:1); partition 49.248 x 196.56 um (9,680 um2) | sign-off's goals |

### Power at the workload

Sign-off's `power` at TT, with the activity of `+test=workload` at the
signed-off period. The SRAMs' part rests on their abstract model, which
charges clock energy at every edge of the macro's clock pin, so it is an
estimate; the specification's fixed figures per SRAM (3.0 mW in the
partition, 26.0 mW among the top's nine) are in every total.

| figure (mW) | `cts_channel` 1.5 | `cts_channel` 1.6 | `cts_group` 1.5 | `cts_group` 1.6 | goal |
|---|---|---|---|---|---|
| total (the group's with four partitions) | 6.57 | 6.57 | 71.02 | 70.91 | 11.9 / 105.0 |
| cells (total less macros; the top's own) | 3.28 | 3.28 | 11.02 | 10.91 | 4.19 / 12.4 |
| clock tree and gates | 1.69 | 1.69 | 4.30 | 3.70 | |
| registers | 1.18 | 1.18 | 3.14 | 3.56 | |
| other logic | 0.42 | 0.42 | 3.57 | 3.66 | |
| SRAMs, abstract model (estimate) | 0.29 | 0.29 | 7.72 | 7.71 | |
| leakage at TT | 0.29 | 0.29 | 1.25 | 1.26 | |
| run | `release-1.5-signoff` | `release-1.6-signoff-2` | `release-1.5-signoff` | `release-1.6-signoff-2` | |

The partition's layout is release 1.5's, so its figures are the same. The
top's clock and register shares moved by about 0.5 mW each between the two
layouts; how the tree's and the hold cells' change split them was not
measured.

## Release notes, 1.6

Release 1.6 is commit `0a7ba83`, run `release-1.6-signoff-2`
(`runs/release-1.6-2.rst`). It mends one fault at the decoder bus in the RTL,
lays the top out again, searches Functional ECO 1 again on it
(`runs/decoder-bus-2.rst`, design review D5) and takes the specification
testbench in its present form.

- Credits across `rst_n` inside a bus cycle: when `rst_n` falls in the
  `clk_core` cycle before a rising `dec_clk` edge, the unit on the bus stays
  there up to that edge, where every decoder within its 1,500 ps budget takes
  it and the credit counter counts it. Elsewhere `dec_valid` still goes to 0
  at once, and no rising edge comes before the release. The hold is built
  from the `clk_dec` divider's own run register (a new `running` output, open
  in the partition, where synthesis drops it), so it covers exactly the edges
  that come. A setup false path from the three hold registers to `dec_valid`
  carries its reason in `constraints/cts_group/func.sdc`. Before, a decoder
  capturing ahead of a fall in that cycle took the unit while the counter did
  not count it, and its credit lifted the counter to 9.
- Tests: the decoder-bus bench's run `core_reset_cut` (24 cases: each
  `clk_core` edge of the bus cycle, 100 ps before and after, decoder capture
  0, 0.3 and 1.4 ns ahead) fails on release 1.5's RTL (the decoder holds 9
  units) and passes here; every run of that bench now also fails any change
  of `dec_valid` away from a rising `dec_clk` edge or a reset's fall.
- Specification testbench: the three files that changed in the lock
  (`tb/cts_scoreboard.sv`, `tb/cts_tb.sv`, `tb/cts_decoder_model.sv`). At a
  fall of `rst_n` the scoreboard lets `dec_valid` stay, unchanged, up to the
  next `clk_core` edge when `dec_clk` is low and rises there, and requires it
  at 0 1 ps after that edge; the decoder model keeps its units across
  `rst_n` alone, takes a unit left on the bus at that edge and returns the
  credits after the release. The decoder-bus bench connects the scoreboard's
  `rst_dec_n`, `dec_clk` and `dec_valid`.
- Layout: the top is laid out again; each partition's `scan_en` pin now has
  a buffer of its own at the pin (a shared leaf gave 221.5 ps against the
  pin's 167 ps limit in a trial build). The partition's layout is release
  1.5's. Top global-route overflow 10 tracks (60 in release 1.5).
- ECO 1: searched again on the new top. Where the patch hangs more than 8
  new loads on a routed net, they move to new buffers of at most 16 loads
  (`flow/eco/fanout_split.py`; 25 buffers here); the new cells are placed
  again by their drivers and loads; released cells on the patch's late
  paths, and released drivers of the nets it loads, take a faster master of
  the same size in place where that times better (168 in that step; sign-off
  counts 48 released cells resized after the repair). 437 cells added, 157
  removed, none moved. The script for release 1.5's top stays in
  `eco/release-1.5/`, outside the build and CI; it runs at `fcaeb0d`, where
  it is `eco/1-change.tcl`.
- Interface: the pick's bounds after completion (4 to 275 cycles with room
  in the ring's head queue, at most 272 after `rst_dec_n` rises) and the rate
  rule in terms of what the pick sees; `dec_valid` and the count when `rst_n`
  falls inside a bus cycle.
- `make test`: the ECO's equivalence waits for the ECO's layout, so its
  inner make no longer builds the top's route beside the outer one.
- Records: `runs/signoff.csv` holds the figures of run
  `release-1.6-signoff` on the same layouts; the record check of run
  `release-1.6-signoff-2` compared every figure and passed at each level.
- `signoff lock` passes.

## Release notes, 1.5 (superseded)

Release 1.5 is commit `a761ae5`, run `release-1.5-signoff`
(`runs/release-1.5.rst`). It mends four faults at the ports in the RTL, lays
both levels out again and searches Functional ECO 1 again on the new top
(`runs/decoder-bus-1.rst`, design review D1 to D4).

- Output pick: each ring's head queue holds three entries and the ring of
  the last commit reads the table first, so a ring that sends in every
  `clk_dec` cycle is never left out of a pick by one busy cycle of the
  table's port; the other rings read fewest entries first, so every ring has
  a candidate soon after a decoder reset.
- Credits: `rst_dec_n` has a synchronizer on `dec_clk` of its own, which
  clears `dec_valid` at the fall and alone sets the counter to 8; `rst_n`
  leaves the counter alone. The decoder never holds more than 8 units, in
  whichever order the resets come.
- Dividers: each divider takes the core reset through a run register of its
  own, so a divided clock never gives a runt pulse when `rst_n` falls.
- Tests: the decoder-bus bench (`tb/cts_bus_tb.sv`, five runs in sign-off's
  coverage and mutant checks) fails on release 1.4.1's RTL and passes here;
  `make divider-run` checks the run pins in every netlist.
- Layout: the top's `clk_dec` divider stands in the core reset
  synchronizer's placement region, next to the clock mux; each scan lockup
  latch is clocked from the ungated root of its tree and, once the tree
  stands, from the net ahead of its leaf buffer, since it launches on the
  falling edge (in a trial build the partition's chain 7 latch came 65.7 ps
  late in shift, over the 60 ps crossing limit). Core insertion at SS is
  527.3 ps (598.4 ps in release 1.4.1) and the skew across the hierarchy
  84.3 ps (97.8 ps).
- ECO 1: the search leaves the scan lockup latches out when it pairs clock
  gates; its change script for this top is `eco/1-change.tcl` (289 cells
  added, 108 removed). It fails sign-off: the search took a routed
  inverter's net for the write queue's load condition and hung 81 cells on
  it, which the ECO's repair could not buffer (setup -856.2 ps at SS). The script
  for release 1.4.1's top stays in `eco/release-1.4.1/`, outside the build
  and CI; it runs at `027d104`.
- Interface: the points a testbench writer had to guess are written down
  (completion latency, partition outputs in reset, duty cycles, the exact
  repeat rule after `rst_dec_n`, and others).
- Records: the release run renewed `runs/signoff.csv` from its own figures
  (`SIGNOFF_FLAGS=--record`), since the new layouts move them; its record
  check therefore compared nothing.
- The testbench is the locked one, unchanged (`signoff lock`); the
  decoder-bus bench is an extra bench beside it.

## Release notes, 1.4.1 (superseded)

Release 1.4.1 is commit `027d104`, run `release-1.4.1-signoff`
(`runs/release-1.4.1.rst`). It keeps release 1.4's layouts of both levels
(every stage hash equal) and changes Functional ECO 1, the hand-off views
and the checks around them.

- ECO 1's patch search proves what it uses. Signatures on random patterns
  only propose. A routed net stands in for a net of the patched synthesis,
  and a move of routed loads is kept, only once a SAT solver (python-sat,
  which CI installs) shows them equal over the registers, macro outputs and
  ports. Refuted matches are not used, their counterexamples are kept as
  patterns, and the finished patch is proved at every register's next state
  and every macro and output pin before the script is written. A bad input
  whose routed net differs from the new one in a single state of a 32-bit
  key must be refused (`tests/cases/eco_proof_bad_rare_match.py`, in CI).
  Release 1.4's search takes that match (`runs/eco1-2.rst`).
- The patch holds less: registers are compared by their next state through
  their clock gates, so 21 registers whose gating differs are left alone, a
  shared select moves in one step (the ingress's packet buffer, 93 bits),
  and the new cells are placed by their drivers and loads. It adds 462
  cells (638 with the repair's buffers), removes 191 and reroutes 1,477
  nets, against 1,202, 494 and 2,735 in release 1.4, and meets setup by
  +4.6 ps and hold by +9.25 ps at sign-off. The table's write queue is most
  of what is left (`eco-patch-size`).
- Hand-off in shift: the hand-off SDCs hold every clock gate's test pin at 0,
  since with `scan_en` at 1 a plain timer passes no rising edge through the
  kit's ICG and leaves the gated registers untimed; the check fails on such
  a register (`runs/handoff-shift-1.rst`, `doc/integration.rst`).
- The causes of three margins that release 1.4 narrowed (flat setup +1.1 ps,
  crossing skew 40.3 ps and skew across 101.4 ps in shift) are read from
  the paths, with the fix planned for the next base release
  (`runs/margins-1.4.rst`).
- The testbench is the locked one, unchanged (`signoff lock`).

## Release notes, 1.4 (superseded)

Release 1.4 is commit `780dfe9`, run `release-1.4-signoff`
(`runs/release-1.4.rst`). The power plan and its review are in
`doc/spec.rst` (Power) and `doc/design_review.rst` (P1 to P11); the trial
builds that led to it are in `runs/power-1.rst`.

- Each SRAM wrapper gates its macro's clock by `ce`. Synthesis gates every
  register bank with a load enable of 4 bits or more (at most 32 registers
  behind a gate; `tools/`), and the RTL loads the arbiter's stages only
  while their result can reach a grant, the two-word queues of the ingress,
  response path and table writes only with valid words, and the table's
  maps by groups of 16 entries; the reassembly's 512 slot gates stand behind
  one gate per 16 slots. Every gate's test pin takes `scan_en`.
- Clock trees: the top's core clock mux is kept at `AO22x2` SLVT (the
  repairs had shrunk it, and the partitions' clock pins came 50 to 120 ps
  later); the divided root takes pad stages of its own where the gated core
  tree is deeper; the branch buffers are sized so that their slew is no
  worse than the leaves', at both levels. Core insertion at SS is
  598.4 ps (612.5 ps in release 1.3).
- Timing: the PHY command outputs' port buffers take LVT cells where their
  hold at FF is under 10 ps and setup keeps 10 ps.
- Checks: the four-state runs check that no clock gate's enable is unknown
  after reset (`doc/xsim.rst`), with a bad input that must fail; sign-off
  has power goals at both levels.
- Functional ECO 1 is searched again on the new top. Its search now pairs
  the clock gates of synthesis by the registers they drive, since synthesis
  numbers them afresh in the patched netlist. The patch is larger than on
  release 1.3 and misses setup at two FTL inputs (pending).
- The testbench is the locked one, unchanged (`signoff lock`).
- Run records name files relative to the project.

## Release notes, 1.3 (superseded)

Release 1.3 is commit `efd5a7f`, run `release-1.3-signoff-2`
(`runs/release-1.3.rst`). Its first one-go run, `release-1.3-signoff` at
`f2385e3`, built the same layouts byte for byte and gave the same three
SIGNOFF PASS, but three own checks failed there for faults of the checks'
make rules, fixed in `8706f8f` and `efd5a7f` (design review C19, C20).

- The partition's M5 supply straps, which are its supply pins, are 0.312 um
  wide (0.12 um before), on the same pitch. Global placement still sees
  them at 0.12 um and the grid is rebuilt wide once the cells are placed, so
  the placement and the clock tree of release 1.2 stand
  (`runs/partition-straps-2.rst`). Sign-off's `ir` passes at both levels:
  0.280% in the partition, 1.386% (VDD) and 1.515% (VSS) at the top. Both IR
  tool rows left `signoff/pending`.
- The top's routed ECO extracts the routed wires before it reads the SDC,
  so the FTL inputs' budgets count from the register that sign-off counts
  from, and it repairs setup to 20 ps, so that flat timing, which counts the
  FTL budget from every register of the block as the specification does,
  passes: +5.9 ps at SS (-12.7 ps in release 1.1) (`runs/ftl-margin-1.rst`,
  `runs/ftl-margin-2.rst`, `doc/constraints.rst`).
- The router's own timing repair is called through a hook in `tools/`
  (`tools/hooks/routed_repair.tcl`); the flow scripts keep to OpenROAD's
  commands.
- Functional ECO 1's change script is searched again on the new top and
  committed as a generated file (`eco/1-change.tcl`, generator
  `flow/eco/change_script.py`), checked by the hashes of the netlists it was
  made on and proved by sign-off's equiv; `make eco-search` searches again
  and compares, outside CI.
- Every own script ran on the ECO's top (`make own-checks-eco1`) and passed;
  `make handoff-check` and `make handoff-check-eco1` matched sign-off within
  5 ps.
- `make stage-hashes` records SHA-256 of each stage's result at both levels
  and of the ECO. Three builds from empty build folders on this machine
  (`straps-c`, `release-1.3-signoff`, `release-1.3-signoff-2`), two of them
  clean clones, gave identical hashes at every stage; no second machine was
  at hand (`runs/determinism-1.rst`, `runs/release-1.3.rst`).
- CI no longer runs the ECO's patch search, and keeps every other check:
  the landing of `efd5a7f` passed CI in 1,049 s, and trials from clean
  clones on this machine, with nothing else of the project running, in
  1,076 s (`f56bac6`) and 1,512 s (`8630238`, slower in the top's routed
  checks for a cause not found) (`runs/ci-5.rst`).

## Release notes, 1.2 (superseded)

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
review or a failing test. One change after the freeze touches only a
simulation check: commit `01bbf91` arms the burst sequencer's ring check by
the clk_ch reset, after the top's gate-level runs from a random start failed
it before that reset had cleared the counter it reads. Release 1.4 changes
the RTL for power, each change named by the line of release 1.3's power
report that called for it (`doc/spec.rst`, Power; `runs/power-1.rst`); the
outline, pins and ports stay. Release 1.5 changes the RTL for the four
faults of design review D1 to D4, each with a test that fails on release
1.4.1's RTL (`runs/decoder-bus-1.rst`), and release 1.6 for D5, with a test
that fails on release 1.5's (`runs/decoder-bus-2.rst`); the outline, pins and
ports stay.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, testbench and coverage checks and mutants at both levels; synthesis, placement, clock tree, routing, ECO and GDS of both levels; early sign-off of each placed level; sign-off's placement, macro, grid, routing and slack checks of each routed level; router DRC; equivalence of the final netlists; the scan shift, four-state and layout-metric checks with their bad-input cases |
| `make final-<level>` | the layout of one level through GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | rebuilds both levels and the ECO, runs the whole sign-off of each level and of the ECO, every check of the project's own on the released layouts and on the ECO's top, the hand-off checks and the stage hashes (not in CI; 1 h 41 min in run `release-1.4.1-signoff`, 4 h 26 min in run `release-1.6-signoff-2`, where each level's sign-off took 39 to 47 minutes); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the run |
| `make eco` | Functional ECO 1: the patches of `eco/` on a copy of the sources, its synthesis, the patch script on the released routed top, placement, routing, repair and GDS in `build/eco1/` |
| `make eco-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the ECO's top in `build/eco1/view_build/handoff/cts_group/` |
| `make own-checks-eco1` | the project's own checks on the ECO's top with the released partition: flat timing, crossing skew, clock targets, scan shift, the four-state runs with the patched bench, the layout metrics and the IR spread (`flow/eco_checks.mk`) |
| `make handoff-check-eco1` | the integrator's check of the ECO's hand-off against the ECO's sign-off |
| `make handoff-check` | the integrator's check: the hand-off views of each level timed in a plain timer against sign-off's figures (5 ps), and the hand-off GDS against the final layout |
| `make eco-search` | searches ECO 1's change script again on the built top and compares it with the committed `eco/1-change.tcl` (not in CI, 40 minutes on this machine); `make eco-search-commit` writes it there |
| `make divider-run` | traces the run input of every clock divider in the synthesized and final netlists of both levels (in CI, with its bad case) |
| `make stage-hashes` | SHA-256 of each stage's result at both levels and of the ECO, in `build/stage_hashes.txt` |
| `make flat-timing crossing-skew clock-targets` | flat timing across the hierarchy, the crossing-skew report per mode and corner, insertion delay and skew (20 to 40 minutes a session on a shared machine) |
| `make model` | the Murphi models of the protocol and the scheduling pipeline (not in CI) |

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.

Releases 1.3, 1.4, 1.4.1 and 1.5 stay buildable from their commits: clone
the repository, check out `efd5a7f` (1.3), `780dfe9` (1.4), `027d104`
(1.4.1) or `a761ae5` (1.5), link `build/` to an empty folder and run `make
signoff` (1 h 44 min in run `release-1.3-signoff-2`, 2 h 14 min in run
`release-1.4-signoff`, 1 h 41 min in run `release-1.4.1-signoff`). Each
holds the specification testbench as it was locked before release 1.6, and
none needs anything of a later release; sign-off's lock check compares with
the lock as it stands now, so it would fail there on `tb/cts_scoreboard.sv`,
`tb/cts_tb.sv` and `tb/cts_decoder_model.sv` (not run). ECO 1's
change scripts for earlier tops are kept outside the build and CI: release
1.4.1's in `eco/release-1.4.1/` runs at `027d104`, and release 1.5's in
`eco/release-1.5/` runs at `fcaeb0d`, where each is `eco/1-change.tcl`.

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenSTA (`sta`), Verilator, Yosys, OpenROAD and
KLayout. The ECO search imports the Python package python-sat
(1.9.dev27), which `.ci/run` installs from PyPI when it is missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `cts_channel.f` and `cts_group.f` list each level's files |
| `tb/` | the testbench (locked), the decoder-bus bench and its decoder model, the SRAM simulation models, the control-signal X check and models of the kit cells in the clock wrappers |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing ECO and report scripts on OpenROAD-flow-scripts, and the project's own layout and timing checks |
| `tools/` | everything that names the installed tools: synthesis script, make includes, notes |
| `signoff/` | sign-off configuration of each level, the locked limits and `pending` |
| `designs/` | the sign-off design files |
| `doc/` | specification, interface, constraints, verification plan, model checking, design review, timing reports, layout metrics, X check |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and `signoff.csv` |
| `tests/` | inputs that the project's own checks must fail on, and the scan and X-check benches |
| `eco/` | Functional ECO 1 as patches to the RTL, the bench and the interface, applied by `make eco` to a copy, and its change script for the built top (those for release 1.4.1's and 1.5's tops in `eco/release-1.4.1/` and `eco/release-1.5/`) |

## What is closed and what is open

Closed: the specification, interface and design review, with the power plan
and its review (P1 to P11) and the decoder-bus rows (D1 to D5); model
checking of the protocol and the scheduling pipeline; the RTL at `DIES` =
16 with the decoder-bus and divider mends; the decoder-bus bench beside the
locked testbench; constraints of both modes; synthesis with clock gating,
scan, floorplan, power grid, placement, clock trees, routing, the timing ECO
on extracted wires and GDS of both levels; Functional ECO 1 on the new top
(setup +8.9 ps); the whole sign-off of both levels and of the ECO's top,
with coverage, mutants, gate-level runs, `ir` and the power goals (SIGNOFF
PASS in run `release-1.6-signoff-2`); the project's own checks; the
hand-off views of both levels and of the ECO's top, built and checked in
run `release-1.6-signoff-2`.

Open, each in `signoff/pending` with its figure and cause:

- `equivalence-eco1`: the equivalence checker did not prove release 1.4.1's
  ECO netlist (exit 2) in five jobs; on release 1.6's it passed in three
  CI trials. Sign-off's equiv, rtl and gate-level runs pass on the ECO's top, and
  the patch search proves it.
- `eco-patch-size`: the ECO adds 437 cells, removes 157 and resizes 48
  released cells in place, against release 1.3's 118 added
  and 74 removed. 144 of the changed sinks are the table's write queue,
  which the routed top holds behind synthesis clock gates and the patched
  synthesis by multiplexers, so each bit takes a copied cone.
- `hold-cells`: 2,700 hold cells in the partition and 16,467 at the top,
  against release 1.3's 1,900 and 10,420, most of them at scan inputs; why
  the mended layouts need more was not analysed.
- `partition-tree-placement`: a moved placement moved the partition's mean
  register latency by 10.4 ps, against the 10 ps asked.
- `global-route-overflow`: 10 tracks at the top (60 in release 1.5) and 5 in
  the partition; the detailed router leaves no violation.
- `clock-margins`: crossing skew 41.3 ps in the partition in shift at SS,
  1.3 ps short of the 20 ps to spare (the chain 7 lockup latch, which
  launches on the falling edge).

Also open or not done:

- The decoder-bus bench allows a unit 80 cycles from its eighth beat to the
  bus, less than the interface's new bound of 275 cycles to the pick under a
  fully loaded table port; no run has come near it (`doc/verification.rst`).
- Each level's sign-off takes 39 to 47 minutes (run
  `release-1.6-signoff-2`), most of it in sign-off's exceptions audit; the
  cause was not looked into.
- Not run: a rebuild of release 1.6 on a second machine.
- The partition synthesizes to 31,781 cells at the largest `DIES`, 47%
  below the plan's 60,000, and the outline was derived again from it
  (`doc/spec.rst`, Sizing). Nothing was added to reach a size.

Integration notes for the chip are in `doc/integration.rst`, the hand-off
views and their check in `doc/integration.rst`, `runs/handoff-shift-1.rst` and `make handoff`, and the
tools that run each step, with their versions, in `tools/README.rst`.

Design review
=============

The plan was worked through case by case before design work, looking for
faults that can be shown with a concrete failing case. The table keeps each
fault found, what the design does about it, and the run that covers it. Runs
named ``test=...`` are testbench runs (see ``verification.rst``).
Rows C1 to C32 were found later, in the layouts and reports of closure, and
name the check that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lines on one channel are granted out of arrival order. With only slot and word on the unit port, the top sends the later line's data under the earlier line's tag, and a page's entry is never freed, so the table fills and the link stops.
     - high
     - Every unit word carries its table index and segment. The top keeps them per slot and frees an entry after its last unit.
     - ``test=order``, and the table-empty check at the end of every run
   * - R2
     - A die holds four long pages and then an urgent line. With one queue the line waits behind 1,024 segments.
     - high
     - Separate line and page queues per die, with the page head in flops. The die's key is the earliest of its window and head.
     - ``test=preempt``
   * - R3
     - Unsigned 16-bit keys put an overdue page last, signed keys put a far deadline first, and the FTL cannot see the block's time.
     - medium
     - The FTL sends a 16-bit budget, the ingress adds the time and keeps a 24-bit deadline, and order is by signed difference, exact for waits under 2^23 - 2^16 ticks.
     - ``test=preempt`` (overdue entries, budgets near the maximum); ``test=wrap`` (deadlines on both sides of the 24-bit wrap, the counter wrapping while requests wait, preemption, and an entry overdue across the wrap after a credit stall). The wrap run starts from a time counter that the bench writes, because no register sets it. The counter's count from reset to the wrap and the longest wait for which order is exact are not run.
   * - R4
     - With a 4-cycle PHY latency and the pick made at the slot boundary, the channel idles between units and the output rate falls to about 0.55.
     - medium
     - The PHY's latency and depth are specified, grants run ahead, and up to 3 units are committed per channel.
     - ``test=workload`` (``line_rate``)
   * - R5
     - ``rst_n`` arrives with two commands in the PHY. The PHY keeps them and their beats are taken for new commands, and ``phy_clk`` can end with a short pulse.
     - high
     - ``phyN_rst_n`` per PHY, held for 8 ``phy_clk`` cycles after release, and dividers that stop synchronously on a ``clk_core`` edge.
     - ``test=reset_core``
   * - R6
     - ``rst_dec_n`` clears the output register just after a unit was launched and its slot returned, so the unit is lost, and the credit counter is sampled at an unrelated time.
     - high
     - ``rst_dec_n`` is synchronized into ``clk_core`` and applied on a ``clk_dec`` edge. Units are kept until captured outside reset and sent again.
     - ``test=reset_dec``
   * - R7
     - At ``DIES`` below 16 a LOAD for a missing die writes nowhere and a later LINE reads unknown state.
     - medium
     - Every packet's die is checked against ``DIES``: REJECT for a request, ERROR for LOAD and UNLOAD.
     - ``test=errors``
   * - R8
     - The first partition size left no room for placement growth, and the columns did not fit the outline.
     - high
     - The sizes are derived again from the first synthesis, and then from the routed partition at 64% (partition 49.248 x 196.56 um, outline 395.712 x 212 um).
     - floorplan check at placement; ``make metrics`` (utilization and channels after routing)
   * - R9
     - The partition's timing view has no arcs for the ``phy_`` pins, so the top cannot time the PHY ports.
     - high
     - The partition closes ``phy_`` against ``phy_clk`` at its pins, and the top bounds each feed-through from a clock on the partition's ``phy_clk`` pin.
     - early sign-off of the top; ``make flat-timing`` (PHY ports at the top's pins)
   * - R10
     - The divider's delay is under-matched in ``func`` and not matched in ``shift``, leaving up to 89 ps at crossing pairs.
     - medium
     - The core tree is padded by the measured divider delay, the bypass leg carries two buffers chosen to match the divider register, and both go back to the root after the tree is built.
     - ``make crossing-skew`` (every pair, both modes, SS and FF)
   * - R11
     - The partition's copy of the time counter has no reader, because the arbiter orders deadlines by their signed difference alone. Synthesis removes it and leaves ``cfg_tick`` an unread input, so the partition carries a dead port and register in its RTL.
     - low
     - The partition's counter and ``cfg_tick`` are removed. The top keeps the only counter, for the absolute deadlines.
     - the structure check of the whole sign-off; every testbench run
   * - S1
     - The decoder has no clock or phase from the block. If its own divide-by-4 starts one core cycle late it samples 833 ps early and takes wrong data, and ``dec_credit`` fails the same way in the other direction.
     - high
     - The block forwards ``clk_dec`` on ``dec_clk``, and the ``dec_`` ports are specified and constrained against it.
     - every testbench run (the decoder model is clocked by ``dec_clk``); the SDC of ``cts_group``
   * - S2
     - After a decoder stall every slot holds page segments. An urgent line then waits behind up to 127 of them, about 1.7 us, and so does every later line.
     - high
     - Separate line and page slot rings per channel (32 and 96), and an output pick among the eight ring heads by deadline.
     - ``test=stall``
   * - S3
     - One die's full page queue stops the link, so an urgent line for an idle channel waits up to a whole page run. Pages that fill the request table do the same.
     - high
     - A request for a full die queue is rejected with FULL, and PAGE requests may hold at most ``PAGE_SHARE`` table entries.
     - ``test=full``
   * - S4
     - A unit on the bus when ``rst_dec_n`` falls is dropped by the decoder although its slot was already free, and a second unit can be lost while the reset passes the synchronizer.
     - high
     - A unit keeps its slot and table entry until 3 ``clk_dec`` cycles after its bus cycle, and units in that window when the reset is seen are sent again.
     - ``test=reset_dec``
   * - C1
     - At the top the drop at the partitions' supply nodes read 2.72% (VDD) and 2.38% (VSS) against the top's 2.0%, with the partition's whole current fed at one node per M5 strap.
     - high
     - The grid was kept (M8 0.6 um every 5 um, six-row stacks onto the partitions' M5). The feed was read from sign-off's current file (``runs/ir-1.rst``), and the project's own check feeds each partition's current at its own vias.
     - the top's whole sign-off (``ir``); ``make ir-spread`` and ``make ir-spread-cases``
   * - C2
     - The top's registers stood 180 ps after the partitions' at SS: ``clk_core`` 839 ps against 650, ``clk_dec`` 807.8 ps against 765, skew across the hierarchy 226 ps against 120.
     - high
     - Root split with a partition trunk, core root and pad chain by the divider, the pad chain set by the two trees' means, and the partitions balanced against the top's registers one buffer at a time (``runs/cts_group-route-35.rst``).
     - ``make clock-targets``
   * - C3
     - Flat timing missed at the FTL ports (setup -36.0 ps, hold -93.3 ps at SS), whose flat budgets count from the mean of all ``clk_core`` registers; later -10.7 ps with the partitions 36 ps after the top's registers.
     - high
     - Follows from C2: the partitions' balance is measured after each buffer.
     - ``make flat-timing``
   * - C4
     - In shift the top's bypass leg missed its divider register by 14 ps (64.9 ps crossing skew against 60); after the leg was matched, func missed by 112.7 ps with the pad chain measured against the divider alone.
     - medium
     - The bypass pair is chosen again on the placed wires, and the top's pad chain is set by the two trees' mean arrivals.
     - ``make crossing-skew``
   * - C5
     - The timer passes no rising edge through the kit's ICG with SE at 1, so a shift SDC that holds SE at 1 leaves the gated registers untimed.
     - medium
     - Sign-off's shift timing was compared with the scan flop count at each level: it clocks every scan flop (``runs/shift-timing-1.rst``). The flow's own shift hold repair may not see them all, which is listed there.
     - the whole sign-off's ``slack`` and ``clocks`` checks in mode shift; ``make scan-shift``
   * - C6
     - The top's global route overflowed 114 M6 tracks over the SRAMs and partitions, where M6 is the only horizontal layer; the router's report read -12 ps where sign-off passed.
     - low
     - SRAM straps every 10.8 um with two-row stacks (58 tracks left, open); the timers' differences are in ``runs/cts_group-route-35.rst``.
     - route runs (``runs/table.csv``); ``signoff/pending``, ``global-route-overflow``
   * - C7
     - The top's equivalence treated undefined reference values as free to match anything (``golden_x: dont_care``).
     - medium
     - The reference's undefined values were found and shown unreachable, and both levels prove with ``golden_x: free`` (``verification.rst``, Equivalence of the final netlists).
     - ``make equivalence``
   * - C8
     - The flow's repairs in shift timed nothing in shift: the router times a mode through its scenes, and a mode read after the first gets none. The routed ECO's hold repair in shift timed func, and hold in shift missed at the PHY feed-throughs by 13.3 ps at FF (``cts_group-signoff-whole-8``).
     - high
     - Each mode has scenes of its own in the flow's sessions (``flow/common/read_mode.tcl``), and the port budgets count per corner from the registers that sign-off picks (``port_reference`` in the SDCs); the routed ECO ends on sign-off's extraction (``runs/port-budgets-1.rst``).
     - sign-off's slack check; ``signoff_parasitics.txt`` against it by ``port_budget_table.py``
   * - C9
     - The PHY inputs pass straight through the top to the partitions, and in shift the partitions' clock pins stand later than the top's reference register at FF, so hold missed there; the window is narrow, since the same feed-throughs have only the strip's share of the PHY budget for setup in func (64.6 ps at SS).
     - high
     - One ``HB2xp67`` on each of the 264 feed-throughs before global routing (``flow/cts_group/route_phy_hold.tcl``); ``HB4xp67`` missed setup by 43 ps.
     - sign-off's slack check, hold in shift and setup in func
   * - C10
     - The top's SDC removed the only arcs into the partitions' PHY output pins with ``set_disable_timing``, so a timer that reads the SDC in order gave the south strip no slew and -8 ps of hold in func (``runs/handoff-1.rst``); sign-off's figure rested on the order of commands.
     - medium
     - The arcs stay and a false path cuts the ``clk_core`` paths through those pins to the strip's ports.
     - ``make handoff-check``, not yet run on release 1.1's layouts; sign-off's exceptions check at ``9ad988c``
   * - C11
     - The top's shift SDC made ``clk_ch0`` to ``clk_ch3`` and ``phy0_clk`` to ``phy3_clk`` after ``set_propagated_clock [all_clocks]``, so they stayed ideal in a plain timer.
     - low
     - The clocks are propagated after the last of them is made.
     - ``make handoff-check`` (its ideal-clock rule), not yet run on release 1.1's layouts
   * - C12
     - Once the repairs in shift worked, they sized port buffers down: each partition's ``scan_out[0]``, driven over 156 um to its pin, came to 353 ps at the top against 320 ps. A partition's port carries no slew limit of its own, so its sign-off did not see it.
     - medium
     - The repairs in shift keep port buffers, and the partition's routed repairs hold its output ports to 288 ps (``ECO_PORT_MAX_TRANSITION``).
     - the top's electrical check
   * - C13
     - The partition's 0.12 um M5 supply pins fed the top's grid through a few microns of thin metal, so the top's IR drop read 2.72% against 2.0% at the partitions.
     - medium
     - M5 straps of 0.312 um, built after placement so that placement and the clock tree stay as they were (``runs/partition-straps-2.rst``).
     - sign-off's ir at both levels, ``make ir-spread``; run ``release-1.3-signoff``
   * - C14
     - Global placement counts the M5 straps in its routing estimate, and the clock tree that follows a placement change moved by 48 ps at SS, past the top's insertion margin.
     - medium
     - Placement sees the straps at 0.12 um; the grid is rebuilt at full width once the cells are placed. The tree's sensitivity to placement stays.
     - ``make clock-targets``; run ``release-1.3-signoff``
   * - C15
     - The top's floorplan did not rerun when the partition's LEF changed, so the top's grid kept stacks sized for the old supply pins.
     - low
     - The partition's LEF is an input of the top's floorplan stamp.
     - run ``straps-a`` (the stale top was caught by reading the stamps and stopped)
   * - C16
     - The top's routed ECO read its SDC before extracting the routed wires, so the FTL inputs' hold budget counted from a register 19 ps early at FF, and the ECO padded them until their setup margin stopped it.
     - medium
     - The ECO extracts first (``flow/cts_group/route_timing.tcl``, ``runs/ftl-margin-1.rst``).
     - sign-off's slack check, FTL inputs +4.75 to +12.5 ps; run ``release-1.3-signoff``
   * - C17
     - The specification counts the FTL budget from the mean of every register of the block, which lies 13 to 17 ps after the top's own mean that the flow and sign-off see, so flat timing missed where sign-off passed.
     - medium
     - The top's routed ECO repairs setup to 20 ps (``runs/ftl-margin-2.rst``).
     - ``make flat-timing``; run ``release-1.3-signoff``
   * - C18
     - ECO 1's change script was searched for in every build, 20 minutes with random patterns, and a wrong search was caught only by the proofs.
     - low
     - The script is committed with the hashes of the netlists it was made on, checked before it is applied, and proved by sign-off's equiv and ``make equivalence-eco1``; ``make eco-search`` compares a new search with it.
     - ``make eco-change-cases`` (an edited script and another top are refused); run ``release-1.3-signoff``
   * - C19
     - The IR spread's bad case that merges a partition's supply pins named the 0.12 um strap's coordinates, so with the 0.312 um pins it deleted every shape, and the check stopped with 'cannot judge' for a reason other than the one the case is there to show; ``make ir-spread-cases`` failed in run ``release-1.3-signoff``.
     - low
     - The case merges the partition's VDD straps by layer and net, whatever their width (``tests/cases/ir_spread_bad_merged_pins.sed``, ``runs/release-1.3.rst``).
     - ``make ir-spread-cases``; run ``release-1.3-signoff-2``
   * - C20
     - ``make signoff`` asked for three reports that read the same flat sessions (flat timing, crossing skew, clock targets) side by side, so each session started up to three times into one folder and two reports read files that another start was rewriting; crossing skew and clock targets failed in run ``release-1.3-signoff`` with 'no crossing.txt'.
     - low
     - The flat sessions run once, four at a time, before the own checks that read them (``Makefile``, target ``signoff``).
     - run ``release-1.3-signoff-2``
   * - C21
     - The tree builder left ``BUFx2`` cells at two branches of the top's core tree (133 ps of slew at SS against 37 to 72 ps at the leaves), and the 77 top registers below them and a ``BUFx4`` branch set the core insertion at 612.5 ps against 587.2 ps in release 1.1 (target 650 ps).
     - low
     - Open: sizing the branches up took the top's registers to 570.6 ps, but the feed-throughs from the PHY lost 1.1 ps of setup and 2.3 ps of hold, and the core figure then stood at a partition register, 589.2 ps (``runs/top-insertion-1.rst``). Not taken; ``top-insertion-margin`` in ``signoff/pending``.
     - ``make clock-targets``; runs ``release-1.3-signoff-2``, ``branches-a``
   * - C22
     - Content stamps shared one scratch file, so makes that asked for the same stamp side by side (the own checks of ``make signoff``) could find it taken by another and print a change of inputs that did not happen; had the move of one landed after another's check, stages would have run again under the checks.
     - low
     - Each make writes its own scratch file (``tools/tools.mk``, ``runs/release-1.3.rst``).
     - eight makes side by side on one stamp: seven false changes before, none after; the CI trial of ``f56bac6``
   * - C23
     - Placement's repairs shrank the top's core clock mux to an RVT ``AO22x1``, and the partitions' clock pins came 316 ps after the port against 263 ps in release 1.3; core insertion read 676.2 ps against 650 ps (trial ``p2``).
     - high
     - The mux is set to ``AO22x2`` SLVT before the tree and kept (``cts_prepare.tcl``).
     - ``make clock-targets``: 598.4 ps in run ``release-1.4-signoff``
   * - C24
     - Gates behind gates made the top's core tree deeper than its divided tree, 36 ps late with every pad stage off; crossing skew 47.0 ps at SS.
     - medium
     - The divided root takes the missing pad stages ahead of it (``cts_finish.tcl``).
     - ``make crossing-skew``: 30.3 ps in func and 40.3 ps in shift at SS, run ``release-1.4-signoff``
   * - C25
     - Setup repair took the PHY command outputs' port buffers to SLVT, and their hold at FF fell to 7.6 ps.
     - medium
     - After the routed repairs such a buffer takes LVT where setup keeps 10 ps (``route_eco.tcl``).
     - sign-off slack: +9.25 ps, run ``release-1.4-signoff``
   * - C26
     - Synthesis numbers its clock gates afresh in the ECO's patched netlist, so the patch search fed the routed gates' enables with other gates' functions; the workload failed on the ECO's netlist.
     - high
     - The search pairs the gates by the registers behind them (``flow/eco/cone_patch.py``). The ECO still fails at 29 page map registers, whose cones matched routed nets by random signatures (``signoff/pending``).
     - sign-off's power and gatesim on the ECO's top, run ``release-1.4-signoff``
   * - C27
     - The gate enable check failed every run in which a gate saw no edge, as the slot gates behind shut group gates do.
     - low
     - Such gates are counted in the check's line (``tests/xsim/gate_enable_check.sv``).
     - ``make xsim`` on the release layouts after ``ce7fd4a``
   * - C28
     - The IR spread's bad case of a partition's power added 45 mW, which exceeds no limit at release 1.4's power, so the case was not caught.
     - low
     - The case draws 0.2 W.
     - ``make ir-spread-cases`` after ``ce7fd4a``
   * - C29
     - The ECO search took a routed net for a net of the patched synthesis on equal random signatures. On the gated top such a pair differed only with the table full while a channel was disabled, and 29 page map registers took the wrong next state.
     - high
     - A match, a move and the finished patch are used only once a SAT solver proves them, over the registers, macro outputs and ports. Refuted matches copy the gate, and their counterexamples are kept as patterns (``flow/eco/cone_patch.py``, ``runs/eco1-2.rst``).
     - ``make eco-cases`` (``eco_proof_bad_rare_match``); sign-off's equiv, rtl and gatesim on the ECO's top, run ``release-1.4.1-signoff``
   * - C30
     - The ECO's patch was ten times release 1.3's. Registers that one netlist gates and the other holds by a multiplexer differ at D while doing the same, and the old form of a shared select was never proposed, because thousands of nets agree on the few patterns outside every difference.
     - medium
     - Registers compare by next state through their clock gates, the old form is the candidate nearest in patterns, and only the loads that reach a changed sink move. The table's write queue is still fed one cone a bit (``signoff/pending``).
     - sign-off's frozen and goals on the ECO's top, run ``release-1.4.1-signoff``
   * - C31
     - New ECO cells were placed at the centre of every pin on every net they touch, so a cell on a widely shared net landed far from its logic, and the patch missed setup at SS by 176.7 ps after routing.
     - high
     - Each new cell starts at the centre of its inputs' drivers and its outputs' loads (``flow/eco/eco_route.tcl``).
     - sign-off slack on the ECO's top, run ``release-1.4.1-signoff``
   * - C32
     - In shift the plain timer passes no rising edge through the kit's ICG with ``SE`` at 1, so the hand-off check left the gated registers untimed and its shift SDCs counted the port budgets from another register (hold 11.1 ps off in the partition, 8.5 ps at the top).
     - medium
     - The hand-off session holds the gates' ``SE`` pins at 0 and writes that hold into the shift SDCs, and the check fails on a register clock pin with no active edge (``runs/handoff-shift-1.rst``).
     - ``make handoff-check``, ``make handoff-check-cases``, run ``release-1.4.1-signoff``

Checked and found sound: the rates, the south-edge pin count against the M5
and M7 pitches, the single-port schedule of the reassembly and queue SRAMs,
draining of a full request table, the RELEASE rule, page resumption, capture
at the synchronous crossings, SRAM read paths at 833 ps, the four-stage
compare, the 512-bit ``clk_dec`` transfer, the FTL and decoder budgets, the
insertion delay targets, the IR split and the sign-off capacity.

Functional ECO 1
----------------

The change that rejects requests for a disabled channel (``eco/``) was
reviewed in the same way before its RTL was final, by working concrete cases
through the requirements, the interface and the change alone. E0 was found
while the change was written, E1 to E11 in the review. The fixes are in the
changed interface (``eco/3-spec.patch``) and, for E0 and E8, in the RTL
(``eco/1-rtl.patch``). The cases named are those of ``+test=full,disable`` in
the patched bench (``eco/2-bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E0
     - Channel 0 holds all 256 table entries with queued requests and is then disabled. The next LINE for channel 1 waits for an entry that only channel 0's service can free, and the CONFIG that enables channel 0 again waits behind it.
     - high
     - While any ``CHANNEL_ENABLE`` bit is 0, a request that finds the table full is rejected instead of waiting.
     - table full case (requests for the other channels get TABLE_FULL, the enabling CONFIG passes within 200 cycles)
   * - E1
     - A LINE taken just before the disabling CONFIG reaches its partition after ``cfg_enable`` has fallen. Had the partition refused it, the single dispatch path and the link would stop.
     - high
     - The interface states that a partition takes every request whatever its ``cfg_enable``; the partition already did.
     - back-to-back CONFIGs case (a LINE and a PAGE right before the disabling CONFIG are served after the enable)
   * - E2
     - The change did not say when a channel stops granting against the packets ahead of its CONFIG, so a reading that applied the bit when the CONFIG entered the ingress buffer deadlocked a waiting request.
     - high
     - A CONFIG leaves the ingress only after every earlier packet is decided, the partitions see the bits after that, and a request waiting for an entry holds every later CONFIG.
     - table full case, for the disabling CONFIG behind a full table; a request waiting ahead of a CONFIG with every bit at 1 is not run
   * - E3
     - "An entry freed in the last 3 cycles can still count as held" named no port-visible edge, so a bench could not decide between TABLE_FULL and acceptance.
     - high
     - The table is judged between the link edge and the response, and an entry counts as held until 24 cycles after its REJECT or retry window.
     - table full case and the model's range; a model that counted one entry fewer failed it
   * - E4
     - Whether a unit granted but not yet issued may still reach the PHY after the disabling CONFIG was open.
     - high
     - The register now reads "makes no new grant", and granted units are issued and complete.
     - flood case (no PHY command of the disabled channel later than 80 cycles after its CONFIG)
   * - E5
     - The response-link row of *Where requests meet* kept "in order within a channel", against the new rule that ingress REJECTs are free against a partition's responses.
     - medium
     - The row gives both orders.
     - the model's response order check in every run
   * - E6
     - A LINE rejected with DISABLED just before the UNLOAD of its register may be answered after that register's RELEASE.
     - medium
     - The interface states it, and the FTL counts answers by host tag.
     - the model allows it; no run forces this order
   * - E7
     - With a channel disabled for good and the table full of the other channels' requests, which would free, a request gets TABLE_FULL where it could have waited.
     - medium
     - None: the exact rule needs the channel of every held entry and a count per channel, too large for an ECO on the routed block. The interface states the behaviour.
     - table full case (TABLE_FULL while a bit is 0); the case with the entries held by enabled channels is not run
   * - E8
     - FULL from the table, from ``PAGE_SHARE`` and from a die's queue were one code with different order rules.
     - low
     - REJECT 6 TABLE_FULL.
     - table full case; a model expecting FULL failed it
   * - E9
     - "``rst_dec_n`` has no effect" read as if it could not cause TABLE_FULL, though it delays the freeing of entries.
     - low
     - Reworded.
     - the model counts units that may come again as held; no run combines ``rst_dec_n`` with a disabled channel
   * - E10
     - Requests held by a channel disabled for longer than 8,323,072 ticks lose their exact order after the enable.
     - low
     - The interface points to the deadline bound.
     - not run (about 111 ms of simulated time)
   * - E11
     - Each rejected request costs a response word, so an FTL that takes responses only after its writes can fill the response path and stop the link.
     - low
     - The FTL must take responses without waiting for ``ftl_req_ready``.
     - ``+test=stall`` (responses held while REJECTs accumulate)

Checked and found sound in the change: the back-to-back CONFIGs, a disable
with requests queued and in flight, ``PAGE_SHARE`` at its limit beside a
disabled channel, LOAD and UNLOAD for a disabled channel, and each reset in
the middle of these.

Clock gating and power plan
---------------------------

The power plan of release 1.4 (``spec.rst``, Power) was worked through in
the same way, from the requirements and the changed specification alone,
before the RTL changed. The cases asked for were a gate enabled late, a gated
branch at a crossing pair, shift through a gated bank, a reset in the middle
of a transfer and throughput at the workload. The plan was corrected where
the rows say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan did not say where the arbiter's valid bits are kept. Read as part of a gated key, a valid bit is held after the die's last line is granted, and the same line is granted again 8 cycles later. After power-up a key of a die that never had an offer stays unknown, and a four-state run can carry it into the grant.
     - high
     - The valid bits of the three stages are not gated and clear in reset. The keys load in reset too.
     - ``test=workload``, ``test=order``, the four-state runs (``make xsim``) and the gate enable check
   * - P2
     - Synthesis gates the banks at the 2:1 and 4:1 crossings too. The gate's clock comes before its registers', so the gate enable's path and the registers behind the gate shift against their partners by the gate's delay, up to 61 ps at SS by the plan's own figures.
     - high
     - Every crossing pair is measured by ``make crossing-skew`` at SS and FF in both modes, and must keep 20 ps inside 60 ps. The gate enables' setup is timed by sign-off as a clock gating check. Where the gates behind gates make the top's core tree later than its divided tree with one pad stage left, the divided root takes pad stages of its own (``runs/power-1.rst``).
     - ``make crossing-skew``, sign-off slack; trial ``p2`` read 47.0 ps at the top, the build of the fix about 30 ps
   * - P3
     - By the plan's first figures the top's own cells come to about 12.6 mW, above the 12.4 mW goal.
     - medium
     - The slot gates of the reassembly stand behind a gate for each group of 16 slots, and every two-word queue loads only valid words.
     - sign-off power at the top (goal ``cell_power_mw``)
   * - P4
     - The arbiter's stages stay open in 11 to 12 cycles of 16 at line rate, so they save about 0.2 mW, and the plan's 1.5 mW for the partition's registers had no derivation.
     - medium
     - The saving is measured, not taken from the plan: most of it comes from the banks that synthesis gates in the die tracker and the burst sequencer.
     - sign-off power at the partition (goal ``cell_power_mw``)
   * - P5
     - The SRAM figures read as 1.345 pJ on each rising edge give 1.6 mW per macro, not 3.3 mW, and the top's column mixed the partitions into the cell rows.
     - medium
     - The model charges both edges (3.2 mW per macro, 3.3 mW with leakage). The table now says which figures include the partitions, and the SRAM saving is marked an estimate.
     - release 1.3's ``power/instances.tsv``
   * - P6
     - No setup budget was given for the gate enables, which are sampled 50 to 80 ps before the registers behind the gate are clocked.
     - medium
     - Sign-off times every gate's enable against the gate's own clock pin at SS and FF in both modes, and synthesis keeps the multiplexer where an enable is late.
     - sign-off slack
   * - P7
     - "Loads when new data is valid" leaves out the move from the behind word to the head while the link is idle, so one request goes out twice and the next is lost.
     - medium
     - The head loads when the word it takes is valid, from the behind word or from the input.
     - ``test=workload``, ``test=stall``, ``test=full``
   * - P8
     - The dividers stop in reset, so a ``clk_ch`` bank with a synchronous reset sees no edge while the core reset is held.
     - medium
     - None needed for gating: this is so in release 1.3 too, and the partition's PHY side is reset by ``phy_rst_n`` as the interface specifies. Every gated bank with a reset has the reset term in its enable.
     - ``test=reset_core``, ``test=reset_both``
   * - P9
     - The partition has little room left at 64% utilization, and gates add cells.
     - medium
     - Measured: gating removes the enable multiplexers, and the partition synthesizes to fewer cells than release 1.3.
     - synthesis cell counts, the placement checks
   * - P10
     - The SRAM gates are open in shift, so the SRAMs are clocked and may be written with shifted values.
     - low
     - None: as in release 1.3, where the SRAM clocks ran in shift. No chain reads an SRAM.
     - ``make scan-shift``
   * - P11
     - The SRAM clock pins move behind a gate, which takes margin from the read paths and from hold at the SRAM inputs.
     - low
     - The pins keep one buffer behind their gate, and the tree builder balances the gate's branch against the registers.
     - sign-off slack

Checked and found sound: the ``grant_hold`` rule drops only stage results
that never reach a grant and delays none, gating costs no throughput, the
free and page map enables, the SRAM gate by ``ce`` with read data held
between accesses, and shift through the gated banks.

Rows D1 to D4 were found at the ports of release 1.4.1, and D5 at those of
release 1.5. All five are mended in the RTL.
Runs named ``bus:test=...`` are runs of the decoder-bus bench
(``tb/cts_bus_tb.sv``, ``verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A ring that sends in every ``clk_dec`` cycle pops its head at each commit, and its refill read came back exactly at the next commit. When the table's port went to a table write, a tag read or a lower ring's read for one cycle, the head was empty at the cycle that the pick samples, and a later unit of another ring went in its place (about 25 times in 10,000 bus cycles), or the bus cycle stayed empty.
     - high
     - Three entries per head queue, so a refill has two commits to arrive, and the ring of the last commit reads first.
     - ``bus:test=pick_page``, ``bus:test=pick_random``
   * - D2
     - ``rst_dec_n`` of 4 to 7 cycles, falling one cycle after a unit was launched: the unit reached the bus after the fall, the decoder took it once its own reset had ended, and the credit counter restarted at 8 without it. The decoder then held 9 units in 8 entries.
     - high
     - ``rst_dec_n`` has a synchronizer on ``dec_clk`` that clears ``dec_valid`` at once and releases two edges after the rise; the counter is set to 8 only by it and counts only units that were on the bus out of reset.
     - ``bus:test=dec_reset_short``
   * - D3
     - ``rst_n`` alone while the decoder holds 8 units: the counter restarted at 8 on top of them, so the decoder held up to 16, and credits returned late lifted the 4-bit counter past 15 to 0, which stopped the bus until ``rst_dec_n``.
     - high
     - ``rst_n`` no longer touches the counter, and the counter counts credits whenever ``dec_clk`` runs.
     - ``bus:test=core_reset_held``
   * - D4
     - ``rst_n`` falls alone inside the setup and hold window of the divider's state register at the edge that would raise the divided clock: the clock rises late or partly and falls at the next edge, a pulse shorter than one ``clk_core`` period on ``dec_clk`` and every ``phyN_clk``. No two-state simulation shows it.
     - medium
     - Each divider takes ``run`` into a register of its own, so its state register sees ``run`` change only just after a ``clk_core`` edge. The tree finishing step that wired the top's run inverter to the synchronizer is gone.
     - ``make divider-run``: each divider's run input traced in the synthesized and final netlists of both levels (``runs/decoder-bus-1.rst``), with a bad case
   * - D5
     - ``rst_n`` alone falls in the last ``clk_core`` cycle of a unit's bus cycle, after the decoder's capture point (the decoder may capture up to 1,500 ps ahead of the ``dec_clk`` edge). ``rst_n`` cleared ``dec_valid`` at once and the rising edge still came, so the decoder took the unit while the credit counter, which samples at the edge, did not count it, and the unit's credit lifted the counter to 9.
     - high
     - In the ``clk_core`` cycle before a rising ``dec_clk`` edge that comes (the divider's own run register), ``rst_n`` leaves the unit on the bus up to the edge, so every decoder within its budget takes it and the counter counts it. Elsewhere ``dec_valid`` still goes to 0 at once and no edge follows before the release.
     - ``bus:test=core_reset_cut`` (``runs/decoder-bus-2.rst``)

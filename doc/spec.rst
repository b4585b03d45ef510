Troctolite-CTS specification
============================

Troctolite-CTS is the transfer scheduler of one NAND channel group in an SSD
controller. It takes line and page requests from the FTL, keeps a ready queue
for every die of its four channels, picks one 64-byte burst per channel in every
burst slot by deadline, reads the data from the four PHY slices, reassembles
it and hands it to the LDPC decoder at one 64-byte unit per ``clk_dec`` cycle.
Host loads wait on single 64-byte lines, so a line with an early deadline
preempts a long page transfer at the next 64-byte boundary.

The block is built in ASAP7 for a 1.2 GHz core clock. It has one top level,
``cts_group``, which holds four copies (``u_channel0`` to ``u_channel3``) of
the hardened channel partition ``cts_channel``. Ports, packets, registers,
ordering and resets are specified in ``interface.rst``. This document gives
the structure, the clocking, the floorplan and the derivation of the main
sizes and margins.

Rates
-----

============================ ================= ==================================================
quantity                     value             derivation
============================ ================= ==================================================
``clk_core`` period          833.3 ps          1.2 GHz
``clk_ch`` period            1,666.7 ps        ``clk_core`` / 2, one 64-bit beat a cycle (4.8 GB/s)
burst slot                   16 core cycles    a unit is 8 beats, so 8 ``clk_ch`` cycles
``clk_dec`` period           3,333.3 ps        ``clk_core`` / 4
group output                 1 unit per        4 channels at 1 unit per 16 core cycles
                             ``clk_dec`` cycle
partition to top             1 word per 4      a 128-bit word is 2 beats
                             core cycles
============================ ================= ==================================================

The output rate equals the sum of the four channel rates exactly, so the
decoder bus can keep up only if every channel streams without a gap. The
sustained workload run measures this as ``line_rate`` (units taken per
``clk_dec`` cycle over the steady window), with a target of at least 0.995.

Units
-----

=========================== ========= ============ ===================================================
unit                        level     clock        job
=========================== ========= ============ ===================================================
``cts_ftl_ingress``         top       clk_core     FTL link, skid buffer, packet decode, CONFIG
                                                   registers, time counter, dispatch in link order
``cts_request_table``       top       clk_core     256 x 64 SRAM of entries, free list, page share
``cts_reassembly``          top       clk_core     eight 256 x 128 SRAMs, 128 slots per channel,
                                                   per-slot table index and segment, head pick,
                                                   512-bit staging register, retry window
``cts_decoder_port``        top       clk_dec      output register, header, credit counter
``cts_ftl_response``        top       clk_core     RELEASE, REJECT and ERROR words to the FTL
``cts_die_tracker``         partition clk_core     plane state, line and page queues of every die in
                                                   two 128 x 64 SRAMs, windows and page heads in flops
``cts_deadline_arbiter``    partition clk_core     earliest-deadline pick over all dies
``cts_burst_sequencer``     partition clk_ch       PHY commands, read beats, 128-bit words
wrappers                    both      any          ``cts_sram_*``, ``cts_clock_gate``,
                                                   ``cts_clock_mux``, ``cts_clock_divider``,
                                                   ``cts_reset_sync``
=========================== ========= ============ ===================================================

The partition parameter ``DIES`` (dies per channel) is set in the RTL of
``cts_channel`` and never overridden, since the partition is hardened. Its
accepted range is 8 to 16. It is set from the first synthesis of each level
(see *Sizing*).

Scheduling in a channel
-----------------------

Every die has a line queue and a page queue. The first four lines of the line
queue are the die's window and the first page is its page head, all in
flops. The eight lines and eight pages behind them sit in the queue SRAMs,
even dies in one ``fakeram7_128x64`` and odd dies in the other, 16 rows per
die. A die's key is the earliest of its five candidates.

The arbiter is a four-stage pipeline: the key of every die (5 to 1), 16 to 4,
4 to 1, and the registered grant. So a grant reflects a window update at most
4 ``clk_core`` cycles old. After a grant the tracker updates the granted die,
and the arbiter makes no further grant until state sampled after that update
has gone through the pipeline. Grants are therefore at least 8 core cycles
apart, which is half a burst slot and leaves the channel free to catch up
after a stall.

A unit is committed when it is granted. The channel keeps at most 3 units
committed, the same as the PHY's queue depth. This covers the PHY latency at
full rate: while one unit streams its 8 beats (16 core cycles), the next two
are already queued in the PHY, and the grant, issue and crossing of a new one
take about 10 core cycles. In steady streaming the PHY's queue is full for
part of every slot. The cost is the preemption distance: a line that becomes
the channel's earliest key waits for at most 3 committed units.

Deadlines are 24-bit absolute times. Two deadlines are ordered by their signed
difference, so the order is exact while every live request has waited less
than 2^23 - 2^16 ticks, about 111 ms at the reset tick of 16 core cycles.

Reassembly and the decoder bus
------------------------------

Each channel owns 128 unit slots in its two ``fakeram_256x128`` macros (words
0 and 1 of a slot in one, words 2 and 3 in the other, so a unit is read in two
cycles). The slots are split into 32 for lines and 96 for page segments, each
used as a ring. A channel's units of one kind complete and leave in grant
order, so each ring needs only its pointers. The head of every ring (eight in
all) is loaded with its request-table entry, and the output picks among the
heads by deadline. A line therefore never waits behind page segments with
later deadlines, even after a decoder stall has filled every page slot, and a
page burst can never take the slots that lines need.

A unit keeps its slot, and its request's table entry if it is the last unit,
until 3 ``dec_clk`` cycles after its bus cycle. The decoder is reset by the
same ``rst_dec_n`` that the block sees, but the block sees it only through a
synchronizer into ``clk_core``. A unit on the bus at ``clk_dec`` edge E is
taken by the decoder at E + 1. If ``rst_dec_n`` falls before E + 1 the unit is
lost, and the block sees the reset at most 3 core cycles later, before E + 2.
Holding the slot until E + 4 leaves over two ``clk_dec`` cycles of margin, and
every unit still held when the reset is seen is sent again.

The request table is shared by all channels. PAGE requests may hold at most
``PAGE_SHARE`` entries (192 after reset), so pages queued for one busy channel
cannot take the entries that urgent lines for other channels need. A request
for a die whose queue is full is rejected with FULL instead of holding the
link.

Clocks and modes
----------------

============= ====================================== ============ =====================
clock         source                                 period       where
============= ====================================== ============ =====================
``clk_core``  port ``clk_core``                      833.3 ps     both levels
``clk_ch``    divider ``u_clk_ch_divider``           1,666.7 ps   partition; ``clk_ch0``
                                                                  to ``clk_ch3`` at the top
``phy_clk``   forwarded ``clk_ch`` on port           1,666.7 ps   partition; ``phy0_clk``
              ``phy_clk``                                         to ``phy3_clk`` at the top
``clk_dec``   divider ``u_clk_dec_divider``          3,333.3 ps   top
``dec_clk``   forwarded ``clk_dec`` on port          3,333.3 ps   top
              ``dec_clk``
``scan_clk``  port ``scan_clk``                      10 ns        mode ``shift``
============= ====================================== ============ =====================

The SDC gives ``clk_core`` a period of 833.3 ps, the locked 0.8333 ns read to
five significant figures.

Each divider is a small register of kit cells, cleared synchronously while
its run input is low. The run input is the core reset synchronizer of its
level, which clears at once when ``rst_n`` falls, so the divider first takes
it into a run register of its own and its state register sees it change only
just after a ``clk_core`` edge. A divided clock therefore starts and stops on a
``clk_core`` edge, high and low for whole core periods, and never gives a
short pulse: it runs as usual up to the first ``clk_core`` edge after
``rst_n`` falls and is low from the second. Its generated clock is declared on the gate after the
state register. In mode ``shift`` (``test_mode`` and ``scan_en`` at 1) the
top's clock mux puts ``scan_clk`` on the core root, and each divider's bypass
leg puts the core root on its divided root through two clock buffers, so
every register shifts on ``scan_clk``.

Every path between ``clk_core`` and a divided clock is a register-to-register
crossing with no logic between, inside one level. The core side keeps its own
copy of the divider state, held by a copy of the divider's run register, so it knows in which
core cycle a divided edge falls. It launches toward a divided domain only in
the core cycle after a divided rising edge and holds the value for the whole
divided period, and it samples a divided register only in that cycle. Each
crossing then times in one ``clk_core`` period at the tightest edge pair and
needs no multicycle. An assertion beside each crossing checks the phase
relation in simulation. Between ``cts_channel`` and the top every port except
``phy_`` is on ``clk_core``, so no crossing spans the hierarchy.

The decoder bus is on ``clk_dec``, which the block makes itself. A decoder
that divided ``clk_core`` by 4 on its own could start on any of four core
edges and sample a whole core period early. The block therefore forwards
``clk_dec`` on ``dec_clk``, and the ``dec_`` ports are specified and
constrained against it.

Clock tree
----------

The insertion delay targets are 650 ps for ``clk_core`` and 765 ps for the
divided clocks, measured from the ``clk_core`` port. Each divided clock
starts late by the divider's clock-to-output and mux delay, about 140 ps at
SS, and every crossing pair must stay within 60 ps inside a level. So each
divider is clocked from the root of its level's core tree, and the core tree
below that tap is padded by the divider delay measured at each corner (five
``BUFx4`` stages, 143.5 ps at SS and 72.8 ps at FF against 140.3 and 71.7).
The tree builder is free to hang any sink below buffers of its own, so after
the tree is built the divider registers and the bypass leg are put back on
the net that feeds the pad chain.

The pad chain matches the divider, but the core tree below it is deeper than
the divided tree. After the tree is built the partition therefore compares
the mean arrival of its core and divided registers at SS and takes pad
stages off the chain by the difference: three stages came off in run
``cts_channel-route-9``, which left the core registers 7.6 ps after the
divided ones. At the top the divider's registers and bypass leg hang on a
buffer of their own, because they stand apart from the root net's driver.

The bypass leg carries two clock buffers that stand in for the divider
register's clock-to-output and inverter, so the offset also holds in mode
``shift``. Their cell is chosen at the tree step by measurement: in the
partition two ``HB3xp67`` cells give 110.2 ps at SS against 111.6 ps for the
register and inverter. The SRAM clock pins hang on the register tree, one
level above a leaf.

At the top the partitions' clock pins stay on the root, ahead of the pad
chain, because each partition pads its own registers behind its own
divider. The tree delivers ``clk_core`` to each pin early by the insertion
delay of the partition's timing view (about 400 ps at SS), so the
partition's registers and the top's registers see about the same arrival.

Power
-----

Sign-off measures power on the final netlist at TT, with the activity of
the bench's ``+test=workload`` run at the signed-off period. Release 1.3
(run ``release-1.3-signoff-2``) gave these figures, and its
``power/instances.tsv`` shows where they go.

=========================== =============== =================
figure (mW)                 ``cts_channel`` ``cts_group``
=========================== =============== =================
total                       14.92           131.37
macros                      9.68            115.89
cells                       5.24            15.48
clock tree and gates        1.91            6.64
registers                   2.90            5.41
other logic                 0.43            3.43
leakage                     0.29            1.24
=========================== =============== =================

At the top the total and the macros count the four partitions at their own
run's 14.92 mW each, and the cells are the top's own.

Every SRAM is clocked on every edge, and its abstract model charges 1.345 pJ
on each edge of ``clk`` whether ``ce_in`` is set or not: 3.3 mW per macro,
6.68 mW of the partition and 30.22 mW of the top's own SRAMs. A queue SRAM
is accessed in about one cycle of eight, a reassembly SRAM in about one of
four. The partition has 5,847 registers and 32 gates, and 1,812 of its
registers are clocked on every edge, at about 1.4 uW each (2.62 mW). The top
has 14,155 registers and 537 gates, and 2,842 of them are clocked on every
edge (4.12 mW).

The specification sets no power target. The project's goals are a fifth
below release 1.3 at both levels, for the total and for the cells alone.
The totals rest on the SRAMs' abstract model, which charges clock energy on
every edge, so their part of the saving is an estimate.

=========================== =========== ======================================
goal                        limit       release 1.3
=========================== =========== ======================================
``cts_channel`` total       11.9 mW     14.92 mW
``cts_channel`` cells       4.19 mW     5.24 mW
``cts_group`` total         105.0 mW    131.37 mW
top's own cells             12.4 mW     15.48 mW
=========================== =========== ======================================

Clock gating
~~~~~~~~~~~~

Every gate is the kit's ``ICGx1``, which latches its enable while the clock
is low and passes the rising edge only if the enable was set. Its test pin
takes ``scan_en``, so in mode ``shift`` every gate is open and every chain
shifts. A gate stands in the clock domain of the registers behind it.

=================================== ================================ ============= =======================
what is gated                       enable                           domain        release 1.3 line
=================================== ================================ ============= =======================
each SRAM's clock, in its wrapper   the SRAM's ``ce``                ``clk_core``  ``fakeram*``, 3.3 mW each
register banks with a load enable   the bank's load condition, with  their own     the banks below
of 4 bits or more, at most 32       its synchronous reset
registers behind a gate, added by
synthesis
arbiter stage 1 (die keys)          ``grant_hold`` below 4 and the   ``clk_core``  ``die_key_q`` 400 bits,
                                    die has an offer, or reset                     0.586 mW
arbiter stage 2 (group keys)        ``grant_hold`` below 3 and the   ``clk_core``  ``group_key_q`` 100 bits,
                                    group is valid, or reset                       0.146 mW
arbiter stage 3                     ``grant_hold`` below 2, or reset ``clk_core``  ``best_die_q``,
                                                                                   ``best_entry_q``
FTL ingress head and behind words   the word taken is valid (the     ``clk_core``  ``head`` and ``behind``
                                    behind word or a new dispatch)                 448 bits, 0.651 mW
two-word queues of the ingress,     the word taken is valid          ``clk_core``  ``packet``, ``spare``,
the response path and the table                                                    ``head``, ``spare``,
writes                                                                             ``write_head`` and others,
                                                                                   734 bits, 1.05 mW
reassembly slot gates, by groups    a slot of the group is written   ``clk_core``  512 gates, 0.6 mW
of 16 slots
request table free and page maps    a write to the 16-entry group    ``clk_core``  ``free_map``,
                                                                                   ``page_map`` 512 bits,
                                                                                   0.720 mW
=================================== ================================ ============= =======================

The arbiter's stages may stop while ``grant_hold`` counts down, because a
stage's result reaches a grant only if ``grant_hold`` is 0 when it gets to
stage 4. Stage 1 sampled in the cycle that ``grant_hold`` is 4 would reach
stage 4 with ``grant_hold`` at 1, so it is never used. The key of a die
without an offer, or of a group without a valid die, is never read. The
valid bits of the stages are not gated: they load on every edge and clear in
reset, so a key held from an earlier offer is never taken as valid. The keys
load in reset too, so none stays unknown after it.

Every two-word queue (a head and a spare behind it) is read only while its
valid bits are set. The head loads when it takes a valid word, from the
spare or from the input, and the spare loads only when a valid input finds
it empty, so neither loads while the queue is idle. A free or page map
bit changes only when an entry of its group is reserved, allocated or freed,
so each group of 16 bits loads only then.

Synthesis gates only banks that share one load enable, as the RTL writes it.
In the partition it adds no gate behind the RTL's own gates (the window and
page head gates of each die). At the top every register stands behind the
clock mux, which synthesis takes for a gate, so there the option is off;
synthesis then adds none behind another gate either.

Reset and the first cycle after it. A bank with a synchronous reset has the
reset term in its enable, so its gate is open while ``rst_n`` is low and the
bank loads its reset value on every edge of the reset, as before. A bank
without a reset keeps its value in reset unless its enable is set, and no
enable reads a register that the reset leaves unknown. After the reset is
released every enable is formed from reset registers and ports, so no gate
enable is unknown in the first cycle. An SRAM's ``ce`` is 0 in reset.

Clock trees. A gate is a sink of its level's core tree, and the registers
behind it hang on the gate's output. With at most 32 registers behind a
gate, the tree builder puts one or two buffers behind it at most. The gate
adds its own delay (about 25 ps at SS), which the tree builder balances
against the ungated registers like any other level of the tree. The
reassembly's slot registers stand behind two gates, so the top's core tree
is one gate deeper than its divided tree can follow: with every pad stage
taken off, the core registers still came 36 ps after the ``clk_dec``
registers. The divided root then takes the missing stages ahead of it, as
pad stages of its own (``cts_finish.tcl``). Every register of the top is
behind the core clock mux, which placement's repairs had shrunk to an RVT
``AO22x1``. It is set to the largest ``AO22`` at SLVT before the tree and
kept, which brought the partitions' clock pins from 316 to 193 ps at SS in
the placed estimate (trial builds ``p2`` and ``p2c``). The SRAM
clock pins stay one buffer behind their gate. Synthesis also gates banks at
the 2:1 and 4:1 crossings, whose registers then stand a gate's delay from
their partners before the tree builder balances them. Every crossing pair is
measured by the crossing skew check at SS and FF in both modes, and each must
stay at least 20 ps inside the specification's 60 ps. A gate's enable is
timed against the gate's own clock pin, which comes before the registers
behind it, as a clock gating check of sign-off.

Expected saving, from release 1.3's ``power/instances.tsv``: the SRAM gates
take the model's clock energy down by the access rate (about 5.8 mW in the
partition and 23 mW among the top's own SRAMs), and this saving rests on the
abstract model alone. A register that loads one cycle in four or fewer
saves about 1 uW, and its share of the tree below the gates. The arbiter's
stages stay open in 11 to 12 cycles of 16 at line rate and save about
0.2 mW. The rest of each level's cell saving comes from the banks that
synthesis gates and the queues that load only valid words, and is measured
by sign-off rather than derived here.

Release 1.4 measured (run ``release-1.4-signoff``): 6.57 mW in the partition,
3.28 mW of it in cells, and 69.54 mW in the group, the top's own cells
9.56 mW. The SRAM gates took the model's part of the partition's SRAMs from
6.68 to 0.29 mW and of the top's from 30.22 to 7.71 mW.

Sizing
------

The plan estimated 60,000 cells per partition at ``DIES`` = 16 and 30,000 at
the top. ``DIES`` moves the partition most, because the windows, page heads,
plane state and the arbiter's first stage grow with it, so it was to be set
within 8 to 16 to come nearest 60,000 cells per partition at the first
synthesis.

=================== ========= ======= =========== ============ =========================
level               cells     flops   clock gates cell area    run
=================== ========= ======= =========== ============ =========================
``cts_channel``     32,659    5,847   32          4,420 um2    ``cts_channel-synth-2``
``cts_group`` alone 31,043    14,160  537         5,918 um2    ``cts_group-synth-1``
=================== ========= ======= =========== ============ =========================

Scan flops and clock gates are counted. At ``DIES`` = 16, the top of its
range, the partition has 32,659 cells, 46% below the plan's estimate, so
``DIES`` stays at 16 and the partition is about half the planned size. The
function is complete and nothing was added to reach a size. Of the partition's
cells about 19,000 are the die tracker (4,600 flops, most of them the 64
window entries and 16 page heads) and about 12,700 the arbiter. The whole
design holds about 4 x 32,700 + 31,000 = 161,800 synthesized cells and 17
SRAMs.

Partition size and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is sized so that it stands at 64% after routing, counting its
cells and taps over the core less the two SRAMs and their row keep-outs
(3 um on the pin side and the far side, 1.62 um above and below). The first
routed partition, 51.84 x 196.56 um, stood at 60.1% (run
``cts_channel-route-3``), so it was made narrower at the same height:

====================================== ============= ======================================
item                                   area (um2)    note
====================================== ============= ======================================
routed cells and taps                  5,230         run ``cts_channel-route-4``
two ``fakeram7_128x64`` with keep-outs 980           722 without
core, 47.088 x 194.4 um                9,154
utilization                            63.98%        5,230 / (9,154 - 980)
====================================== ============= ======================================

The partition is 49.248 x 196.56 um, a whole number of sites and of M3 to M5
tracks. Its height matches the top's centre column, which must hold two rows
of 84 um SRAMs.

The outline is **395.712 x 212 um (83,891 um2, 1.87:1)**, from the partitions,
the channels and the two columns of the floorplan below. It is fixed at RTL
freeze.

Floorplan
---------

Every column runs from y = 8.64 to 205.2 um, above the 8 um south strip and
below a 6.8 um north margin that holds the narrow pins.

=========== ============== ============ =====================================================
region      x (um)         size (um)    contents
=========== ============== ============ =====================================================
P0          3.9 to 53.1    49.2 x 196.6 ``u_channel0``
P1          63.5 to 112.8  49.2 x 196.6 ``u_channel1``, 10.4 um channel to P0
centre      118.8 to 228.8 110 x 196.6  reassembly SRAMs in two rows of four, pins of facing
                                        pairs toward shared logic columns; staging, decoder
                                        registers and the ``clk_dec`` divider at the south
P2          235.2 to 284.5 49.2 x 196.6 ``u_channel2``, mirrored about the y axis so that its
                                        centre-facing pins face the centre
P3          294.4 to 343.7 49.2 x 196.6 ``u_channel3``, mirrored, 9.9 um channel to P2
east        352.2 to 394.2 42 x 196.6   FTL link registers at the south, ingress, request
                                        table, response, configuration
south strip all            8.64 tall    port buffers of every south-edge pin
=========== ============== ============ =====================================================

Channels between partitions and columns are 6 to 10.4 um, within the 12 um
limit. Every wide pin sits on the south edge, from west to east: PHY0, PHY1,
the decoder bus, PHY2, PHY3, the FTL link, each group under its column. That
is 4 x 83 + 551 + 164 = 1,047 pins on 396 um, with the 551 decoder pins on
106 um at four M5 tracks each. Inside a partition the sequencer and the PHY
pins are in the south, the die windows and the arbiter in the middle, and the
queue SRAMs against the west edge beside the windows, facing east. The
``unit_`` pins sit low on the side facing the centre and the ``req_`` pins
above them. ``clk_core`` enters each partition at the middle of its north
edge.

Partitions route up to M5 and have power straps up to M5 only, so M6 and M7
above them are free for the top's wires. The top routes up to M7 and has its
power mesh on M8 and M9. M8 carries 0.6 um straps every 5 um, because each
partition draws its current through the via stacks where M8 crosses its M5
straps.

Two kinds of top-level logic have placement regions. The first register
stage of each channel's event link (``u_ftl_response.g_channel[N].near_*``)
stands in the channel beside its partition's ``event_`` pins, so that the
long way to the response logic in the east column is register to register.
The core reset synchronizer stands beside the ``clk_dec`` divider below the
``clk_core`` pin, because its output releases the divider through the
divider's run register, whose output meets the state registers at the root of
the tree about 580 ps before the leaves.

Two placement rules keep macro pins on their routing tracks. The queue
SRAMs' M4 pins are on the 48 nm tracks only when an SRAM's origin is 4 plus a
multiple of 8 rows above the partition's core edge, so the SRAMs snap to that
2.16 um grid. A mirrored partition's M5 pins land half a track beside the
top's M5 tracks, because the partition is a whole number of tracks wide, so
P2 and P3 stand 0.216 um (four sites, four and a half tracks) east of the
0.432 um grid. The router found no access
to those pins before (runs ``cts_channel-route-1`` and ``cts_group-route-1``).

The plan's first floorplan (partitions of 72 x 226 um in a 484 x 240 um
outline) was sized for 60,000 cells per partition. Placed in it, the
partition stood at 34% (run ``cts_channel-place-1``), and the first derived
size (51.84 x 196.56 um in 406 x 212 um) routed at 60.1%, so the sizes above
replace both.

Budgets
-------

======================================= ============================================
budget                                  value
======================================= ============================================
FTL inputs to their first register      833.3 - 415 - 25 = 393 ps inside the block
PHY ports                               670 ps outside, against the forwarded clock
decoder bus                             1,500 ps outside, against ``dec_clk``
head update to registered grant         4 ``clk_core`` cycles
IR drop                                 2.0% top, 1.0% partition, per rail
SLVT                                    at most 32% of cells
======================================= ============================================

The partitions close their ``phy_`` ports against ``phy_clk`` at their own
pins with the south strip's share taken out. Inputs pay that share twice,
once on the data and once on the forwarded clock. The other partition ports
share one ``clk_core`` period with the top's side of the path. The derivation
of every port budget is in ``constraints.rst``.

RTL freeze
----------

The RTL is frozen at commit ``cf799c0`` (23 December 2026). Its last changes
came from the whole sign-off: the partition's time counter and ``cfg_tick``
had no reader (structure check, review row R11), the assertions fired on the
random start state of the gate-level runs, and two "value held" checks
compared with ``==`` where four-state runs need ``===``. The outline frozen
with it is 395.712 x 212 um (83,891 um2), from the routed partition at
63.98%. A later change to ``rtl/`` needs a reason from a report, a review or
a failing test, given in its commit and in ``runs/``.

Verification
------------

The reference model (``model/cts_model.sv``) and the testbench were written
from this specification and ``interface.rst``. The test plan is in
``verification.rst``, and the model checking of the protocol and the
scheduling pipeline is in ``model_checking.rst``.

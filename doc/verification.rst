Verification of Troctolite-CTS
==============================

The testbench drives ``cts_group`` from the outside only, the way the FTL, the
four PHY slices and the LDPC decoder would, and judges every result against a
reference model written from the interface specification. It reaches into no
part of the design, overrides no parameter and writes no file. The same bench is
built once by Verilator and run once per plusargs entry. Every run starts from
``rst_n``, runs its own traffic and then passes the same end check. The run
across the deadline wrap is the one exception: it is built with a module bound
into the ingress that writes the time counter once (see Runs).

Bench structure
---------------

=========================== =====================================================================
file                        contents
=========================== =====================================================================
``model/cts_model.sv``      package ``cts_model_pkg``: the reference model class, packet and beat
                            encoding, and the page generation numbers
``tb/cts_ftl_driver.sv``    FTL side: packets in order, valid held until taken, response ready by mode
``tb/cts_phy_model.sv``     one PHY slice per channel, clocked by ``phyN_clk``
``tb/cts_clock_checker.sv`` shortest high and low phase of ``phyN_clk`` and ``dec_clk``
``tb/cts_decoder_model.sv`` decoder clocked by ``dec_clk``, with its own reset and credit policy
``tb/cts_scoreboard.sv``    monitors on the FTL link and the PHY ports that feed the model
``tb/cts_tb.sv``            top ``cts_tb``: clocks, resets, the design as ``dut`` and the runs
``tb/cts_time_start.sv``    for the wrap run only, bound into ``cts_ftl_ingress``: writes the time
                            counter and moves the model's time once, after the first reset
=========================== =====================================================================

``clk_core`` is driven from ``+period_ns``, which sign-off adds to every run. The
decoder model runs on the ``dec_clk`` output of the block, samples ``dec_valid``,
``dec_data`` and ``dec_tag`` at its rising edges and drives ``dec_credit`` after them.
Each PHY model runs on its ``phyN_clk`` and behaves as the specification's PHY
slice: three commands deep, the first beat no earlier than the fourth edge after
acceptance, beats back to back, and everything dropped while ``phyN_rst_n`` is 0.
Each beat is a bijective mix of channel, die, plane, line, beat number and a page
generation number that changes with every LOAD the model accepts, so a beat from
another line, position or earlier load never matches.

What the model checks
---------------------

The scoreboard hands every packet taken on the link, every PHY command and beat,
every response and every unit on the decoder bus to the model. The model keeps
the page-register state of every plane, the line and page queue of every die,
the deadline of every request, and the units between the PHY and the decoder.

============================ ===========================================================================
check                        rule
============================ ===========================================================================
responses                    kind, code, channel, die, plane and host tag of every REJECT, ERROR and
                             RELEASE; order within a channel, and among BAD_KIND and BAD_CONFIG errors
RELEASE                      only for an unloaded plane, after the eighth beat of its last unit;
                             for an UNLOAD with nothing queued, before the REJECT of a LINE sent
                             right behind it
PHY command                  matches a window line or the next segment of a page head of that die;
                             never for an unloaded plane; none while ``phyN_rst_n`` is 0 and none
                             later than 80 cycles after ``CHANNEL_ENABLE`` cleared its bit
order of service             no command while a candidate that is certainly earlier by the rules has
                             waited 80 clk_core cycles and its kind has at least 6 free slots
                             (strict mode: no allowance at all)
preemption bound             a marked request is issued after at most 3 other commands of its channel
decoder unit                 header (host tag, index, segment, channel, page, last), all 64 bytes,
                             PAGE segments in order, one table entry per live request
output order                 units of one channel and kind in grant order; no unit while a certainly
                             earlier oldest unit of another channel or kind has been complete for 48
                             cycles
credits                      no unit while the decoder holds 8 untaken credits
repeats                      a unit comes again only after ``rst_dec_n``; the unit on the bus in the
                             last cycle before ``rst_dec_n`` must come again
resets                       1 ps after ``rst_n`` falls, ``ftl_req_ready``, ``ftl_rsp_valid``,
                             every ``phyN_cmd_valid`` and ``phyN_rst_n`` are 0, and so is
                             ``dec_valid`` unless ``dec_clk`` is low and rises at the next
                             clk_core edge; then ``dec_valid`` may stay at 1, unchanged up to
                             that edge unless ``rst_dec_n`` falls, and is 0 1 ps after it;
                             ``ftl_req_ready`` is 0 at the first 3 clk_core edges after ``rst_n``
                             rises; ``phyN_rst_n`` rises after at least 8 ``phyN_clk`` edges;
                             ``dec_valid`` is 0 from the third ``dec_clk`` edge of ``rst_dec_n``
clocks                       no phase of ``phyN_clk`` or ``dec_clk`` shorter than one clk_core period
shift mode                   before ``rst_n`` first rises, with ``test_mode`` and ``scan_en`` at 1,
                             every ``phyN_clk`` and ``dec_clk`` equals ``scan_clk``; afterwards
                             ``scan_clk`` runs at 100 MHz with ``test_mode`` at 0, and every other
                             check must still hold
response link                a response offered is held unchanged until it is taken
end of run                   every accepted request delivered in full, every definite response seen,
                             every UNLOAD released, every PHY command returned
============================ ===========================================================================

The bench cannot see the block's time counter. It starts counting when ``rst_n``
rises and gives every deadline a range of ``(16 + TICK_DIV) / (TICK_DIV + 1) + 1``
ticks, plus one for every change of ``TICK_DIV``. Two requests are ordered only
when every time in their ranges orders them the same way, and requests taken
later on the link never get an earlier time. The same holds for queue lengths.
The arbiter may have granted up to 3 units that the PHY has not shown yet, so a
FULL that depends on them is allowed either way unless the channel has been
disabled for more than 80 cycles. The order checks outside strict mode only use
candidates that have waited 80 cycles, because a grant is committed before the
bench sees it.

Runs
----

Sign-off runs the bench once per entry below, the wrap run as an extra bench
(see after the table). Times are wall-clock seconds on
this machine for the build of this version, with the RTL as it stood when the
runs were made.

============================ ============================================================== ======== ========
plusargs                     what it drives and checks                                      review   time
============================ ============================================================== ======== ========
``+test=workload``           lines and pages on all four channels, 8 dies and 2 planes      R4       1.0 s
                             each, credits returned at once, about 2,100 units; prints
                             ``FIGURE line_rate`` and fails below 0.995
``+test=preempt``            strict order of preloaded queues on channel 0 (window of 4,    R2, R3   1.3 s
                             ties, budgets near 65,535, deadlines on both sides of 2^16,
                             the tick length), late LINEs and PAGEs against streaming
                             pages with the bound of 3 commands, and an overdue LINE after
                             a credit stall of 4,000 cycles that must leave before every
                             page segment
``+test=order``              requests granted out of arrival order on every channel, then   R1       1.1 s
                             random traffic; every header and byte checked
``+test=reset_core``         ``rst_n`` alone while a PHY holds 3 commands and a beat is     R5       0.3 s
                             on the bus, at 3 phases, with a page head on die 14 of every
                             channel that the reset must clear; new traffic after it
``+test=reset_dec +seed=1``  ``rst_dec_n`` for 4 cycles in each clk_core cycle of a         R6       0.8 s
                             clk_dec cycle, 4 times just after a unit was on the bus, and
                             for 40 cycles with ``dec_credit`` held at 1
``+test=reset_dec +seed=2``  the same with other traffic                                    R6       0.7 s
``+test=reset_both``         both resets together in mid-traffic, 3 lengths                 R5, R6   1.4 s
``+test=reset_min +seed=3``  random traffic for a random time, then one reset at its        R5, R6   1.4 s
                             minimum length (rst_n, rst_dec_n or both), 6 rounds; a LOAD
                             offered in the first cycle after ``rst_n`` rises
``+test=reset_min +seed=7``  the same from other start states                               R5, R6   1.3 s
``+test=stall``              credits withheld while every channel fills its slots, an       R3       2.8 s
                             urgent LINE behind page segments, random credits, responses
                             held while 44 REJECTs accumulate, then 16 answers that the
                             ingress decides itself (BAD_KIND, BAD_CONFIG, RANGE, FULL at
                             a ``PAGE_SHARE`` of 0) held behind the response link, which
                             must leave in link order; random response ready
``+test=errors``             every REJECT and ERROR code, the die count found from          R7       10.1 s
                             LOAD and UNLOAD answers, then every die refused or served;
                             an UNLOAD and a LINE on every plane of every channel, ties
                             of 4 lines per die under a slow tick, RELEASE colliding with
                             REJECTs, LINEs accepted while another plane completes units,
                             and every plane of every die in strict order with deadlines
                             7 or 8 ticks apart, pages unloaded while queued and a
                             ``TICK_DIV`` write that must leave ``CHANNEL_ENABLE`` alone
``+test=full``               line and page queue FULL on a held channel without blocking    --       0.4 s
                             another channel, PAGE_SHARE of 6
``+test=wrap``               with ``+time_start=16776906``, from a time counter written     R3       1.3 s
                             310 ticks before the 24-bit wrap: strict order of deadlines
                             from 200 ticks before to 62 after it (ties of 2 lines and a
                             page just past it, budgets near 65,535), a late LINE and PAGE
                             with the bound of 3 commands against streaming pages whose
                             deadlines lie past it, the counter wrapping while channel 0
                             holds requests of both sides and then takes more, which
                             must leave in strict order, and an overdue LINE from before
                             the wrap that must leave before every page segment after a
                             credit stall across it
============================ ============================================================== ======== ========

The interface gives no way to set the time counter, and from reset the wrap
lies at least 16,711,681 cycles away (``TICK_DIV`` at 0), about 28 minutes of
simulation. The wrap run therefore starts the counter near the wrap. It is an
extra bench in ``signoff/cts_group.toml`` and ``signoff/cts_channel.toml``,
because the design's own bench may neither reach into the design nor hold more
than twelve runs. ``tb/cts_time_start.sv`` is bound into ``cts_ftl_ingress``.
At the first falling ``clk_core`` edge after the ingress leaves reset it writes
``+time_start`` into the time counter and adds the same amount to the model's
time. ``ftl_req_ready`` is still 0 then, so every deadline of the run counts
from the new start. Each step waits for its time and fails if it starts late,
and budgets are given as the ticks left to the wrap plus an offset, so every
deadline lands where the step intends. The model needed no change, because it
already keeps each deadline as a 24-bit sum and orders by the signed difference.

Sign-off runs an extra bench in its coverage and mutant checks, which ``make
bench``, ``make mutants`` and CI run, and not in its bench check, on the
netlists or at a release. The mutant check of ``cts_group`` flattens the top,
so the bind finds no ingress there. That entry carries ``+time_start_optional``,
and the run then goes through the same steps at the same times without the
wrap. A bind that matches no module is dropped without a message, so the
partition's entry, whose ingress is never flattened, fails when the counter was
not written.

A second extra bench, ``tb/cts_bus_tb.sv`` with its own decoder model
(``tb/cts_bus_decoder.sv``), judges the decoder bus from the ports. Its
decoder follows the interface exactly: it samples at rising ``dec_clk`` edges
(in ``core_reset_cut`` also 0.3 or 1.4 ns ahead of them, within its budget),
takes a unit only while its own ``rst_dec_n`` is 1, holds at most 8 units,
returns one credit per unit taken since its own reset (at once, after a
delay, at random or when the run says), and keeps its units across ``rst_n``
alone. A unit counts as complete from its eighth beat at the PHY pins, and
the checks allow it 80 ``clk_core`` cycles from there to the bus. That is less
than the bound of ``interface.rst`` (up to 275 cycles to the pick while the
table's port takes every write and tag read it can), so a run could fail a
legal delay under a loaded port. The bench's own traffic stays far below it
(at most 24 cycles from completion to the pick in a private probe), and no
run has failed there. Every run fails when
the decoder would hold a ninth unit, when a unit is lost, repeated outside a
decoder reset or out of ring order, or on any REJECT, since the bench sends
nothing to be rejected. Every run also fails when ``dec_valid`` changes away
from a rising ``dec_clk`` edge or a reset's fall, or breaks the ``rst_n`` rule
of ``interface.rst`` (*Resets*). The main bench's scoreboard, with all its
inputs connected, checks that rule here too.

================================= ========================================================== ======== ========
plusargs                          what it drives and checks                                  review   time
================================= ========================================================== ======== ========
``+test=pick_page +seed=4``       a page of channel 1 (budget 100) against 24 LINEs of       D1       5.4 s
                                  channel 2 (budget 5,000) with credits held for 500
                                  cycles, then returned one cycle after each unit while
                                  channel 3 LINEs arrive every 2 to 9 cycles, 12 rounds;
                                  no unit while the page's next segment is 80 cycles past
                                  its eighth beat
``+test=pick_page +seed=5``       the same with other LINE offsets                            D1       5.5 s
``+test=pick_random +seed=1``     random LINEs and PAGEs on every channel, credits held      D1       4.9 s
                                  now and then for 100 to 400 cycles; no unit while a ring
                                  head with a deadline more than 3 ticks earlier is 80
                                  cycles past its eighth beat
``+test=dec_reset_short +seed=1`` ``rst_dec_n`` at every ``clk_core`` phase of a             D2       3.7 s
                                  ``clk_dec`` cycle and every length from 4 to 7 cycles,
                                  48 times, half of them just after a unit went on the
                                  bus; the decoder then keeps its units for 40 cycles
``+test=core_reset_held +seed=1`` ``rst_n`` alone for 5 cycles at 4 phases while the         D3       1.4 s
                                  decoder holds 8 units, which it keeps, credits at once
                                  after the release, or credits 50 to 200 cycles later;
                                  16 new LINEs must all arrive, and no 200 cycles may pass
                                  without a unit while units wait and the decoder has room
``+test=core_reset_cut +seed=1``  ``rst_n`` alone for 5 cycles, falling 100 ps before and    D5       2.1 s
                                  100 ps after each ``clk_core`` edge of the first unit's
                                  bus cycle, with the decoder capturing 0, 0.3 and 1.4 ns
                                  ahead of each edge (24 cases); then credits held while
                                  16 LINEs wait, and exactly 8 units must arrive
================================= ========================================================== ======== ========

Times are Verilator's, one run after another, on the mended RTL. On the RTL
of release 1.4.1 (commit ``67c6318``) each of the first five runs fails
(``runs/decoder-bus-1.rst``; ``pick_page`` fails there only for some seeds,
because the missed pick needs a table write or another ring's read in one
exact cycle, and seeds 4 and 5 fail in both simulators), and
``core_reset_cut`` fails on that of release 1.5 (commit ``fcaeb0d``,
``runs/decoder-bus-2.rst``).

Every run ends with the table check. Decoder credits are withheld and 300 LINEs
are offered over 32 loaded planes of all channels. The link must take 256 plus
one for every unit the decoder took meanwhile (those entries are freed), and at
most 2 more, which the ingress skid buffer may hold. Credits are then returned
and everything drains. A leaked table entry shows as a smaller count.

The watchdog ends a run after 60,000 clk_core cycles. The longest passing run
(``+test=stall +seed=2``, not in the list) took about 21,000 cycles. The twelve runs
above took 22.4 s together in the last sign-off bench check (run
``cov-final-cts_group``); the times in the table were taken one after another on
a loaded machine, 22.5 s in all. The wrap run takes about 9,500 cycles.

Results
-------

Every run passes on the RTL of commit ``cf799c0``, and the workload run gives
``FIGURE line_rate 1``.

During development, with the first complete version of the RTL, the stall run
failed in its random-credit phase. A LINE with an early deadline (about 486
ticks) stayed in its die's window while its channel granted seven segments of a
page whose deadline was about 65,735::

    BENCH FAIL at 5748.3 ns: channel 1 granted PAGE tag 66 (... budget 65435) segment 3
    (deadline 65735) before LINE tag 434 (... budget 62) (deadline 486, eligible for 93 cycles,
    slots in use 25 lines 53 pages, time 430)

The run has passed on every committed version of the RTL. The change that
cured it was not isolated, and the order checks that caught it stay in the
bench.

Each check was seen to fail once. A private copy of the design was built with a
wrapper that corrupts one output, and every corruption below failed the run it
was tried in.

=================================================== ===============================================
injected fault                                      first failure
=================================================== ===============================================
one bit of ``dec_data`` in the 60th unit            beat data mismatch
one host-tag bit of ``dec_tag`` in the 60th unit    header does not fit the request
``dec_valid`` suppressed for the 60th unit          PAGE segment delivered before the one lost
REJECT code changed                                 REJECT code not among those allowed
``phy1_rst_n`` released with ``rst_n``              ``phy1_rst_n`` rose after 0 ``phy1_clk`` cycles
``phy2_cmd_line`` bit 0 inverted                    command matches no eligible unit
a glitch on ``phy3_clk``                            phase shorter than one clk_core period
=================================================== ===============================================

The strict order check failed on mutants of the arbiter and the page head
(below). The generic order check and the output order check failed on the design
itself (the stall run of the first version, above) and on bench faults found and
corrected during development.

The wrap run was tried on three faults, each in a private copy of the repository
built by Verilator with the bench's files. Each one makes a deadline compare
unsigned. The twelve runs of the design's own bench all passed with each of
them, and the wrap run failed with each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - first failure of the wrap run
   * - model: ``definitely_before`` orders by the plain difference of two deadlines
     - ``channel 0 granted LINE tag 9 (... budget 93) segment 0 (deadline 16777017) before LINE tag 2 (... budget 335) (deadline 42 ...)``, a correct grant judged wrong
   * - arbiter: ``earlier`` compares the keys as unsigned numbers
     - ``channel 0 granted LINE tag 6 (... budget 295) segment 0 (deadline 2) before LINE tag 1 (... budget 275) (deadline 16777198 ...)``, and with the error limit raised also ``LINE tag 17 (... budget 20) issued after 45 other commands of its channel, at most 3 allowed``
   * - output pick: ``not_later`` compares the deadlines as unsigned numbers
     - ``decoder took PAGE tag 19 (... budget 3000) (deadline 2840) while LINE tag 21 (... budget 20) segment 0 (deadline 16777176) was complete``

The second row is the only injected fault on which the preemption bound has been
seen to fail. With the first fault in a private copy, sign-off's coverage check
of ``cts_channel`` failed on the wrap run (``SIGNOFF FAIL``), which is how ``make
bench`` and CI would see it.

Mutants
~~~~~~~

The mutant check of sign-off draws 30 mutants over all modules and 20 more in
control logic, at the top level and again inside the partition. The table gives
the mutants caught before and after the directed cases of ``+test=errors``, the
page head in ``+test=reset_core`` and the shift-mode check were added.

======================== ================ =============== ================ ===============
draw                     top level before top level after partition before partition after
======================== ================ =============== ================ ===============
all (bar 26 of 30)       20               29              22               29
control (bar 14 of 20)   17               19              12               19
======================== ================ =============== ================ ===============

Every new case was seen to fail on at least one mutant of the old survivors, in
a private build of the bench against the mutated design of sign-off.

=============================================== ==============================================================
case                                            mutants that fail it, and the first failure
=============================================== ==============================================================
clock roots in shift mode                       divider bypass leg inverted in channel 1: ``in shift mode
                                                phy_clk 1101 and dec_clk 1 do not follow scan_clk 1``
``scan_clk`` running in functional operation    core clock mux select stuck at 1: a LINE rejected as
                                                NOT_LOADED on a loaded plane
RELEASE before the REJECT behind it             immediate release lost (three mutants): ``UNLOAD with nothing
                                                queued answered at 1, the LINE behind it at 0``
RELEASE in the same cycle as a REJECT           second event FIFO write lost, or written over the first:
                                                RELEASE never sent, or a REJECT answered from a stale slot
strict order over every die and plane           deadline compare, page head deadline bit 3, window slot read,
                                                group pick, die entry: a grant before a certainly earlier unit,
                                                or a command that matches no eligible unit
UNLOAD of every plane while queued              plane state, plane count and release scan mutants: RELEASE
                                                missing, early, or for an idle plane
``TICK_DIV`` write                              ``CHANNEL_ENABLE`` bit 3 inverted on other writes: 240 requests
                                                never served
page head of die 14 across ``rst_n``            head register clock without its reset term: a command for an
                                                unloaded plane
LINEs accepted while another plane completes    plane count compare inverted for die 15 plane 0: RELEASE never
                                                sent
=============================================== ==============================================================

The ties of four lines under a slow tick (in ``+test=errors``) have not been seen
to fail. They were added for a mutant that turned out to be unobservable (below).

Coverage
~~~~~~~~

Sign-off's coverage check counts the lines and branches of the RTL that all
twelve runs reach together (both arms of every ``if`` and ``?:``, every case
item), with a bar of 90% of each at each level. ``make bench`` runs it with the
bench check, so CI runs it too. The partition is counted where it stands in the
top bench: its four instances count as one module. Before this table the
misses were the same at both levels except the response path, which the
partition does not hold. The wrap run, which the check also counts, reaches no
line or branch that the twelve runs miss, and the figures below stand with it
(the checks of ``make bench`` at both levels, run with the wrap run in place).

=============== ======================== ======================== =========================
level           lines, before / after    branches, before / after uncovered after
=============== ======================== ======================== =========================
``cts_group``   1,043 of 1,047 (99.62%)  511 of 517 (98.84%)      the head valid else
                / 1,043 of 1,043 (100%)  / 513 of 514 (99.81%)    (``cts_die_tracker``)
``cts_channel`` 500 of 502 (99.60%)      232 of 235 (98.72%)      the same
                / 498 of 498 (100%)      / 231 of 232 (99.57%)
=============== ======================== ======================== =========================

"Before" is the RTL of commit ``cf799c0`` (the partition time counter removed)
with the bench as it stood; "after" adds the case below and the two exclusions.
The runs ``cov-before-<level>`` and ``cov-cts_group-3``, ``cov-cts_channel-4``
gave these figures. With the time counter still in the RTL (commit ``3f2db31``)
the figures before were 1,032 of 1,036 lines and 504 of 510 branches at the top,
493 of 495 and 229 of 232 in the partition.

The case added for coverage:

=============================================== ==============================================================
case                                            what it reaches and checks
=============================================== ==============================================================
ingress answers held (``+test=stall``)          the second entry of the ingress's response queue in
                                                ``cts_ftl_response``: with ``ftl_rsp_ready`` held at 0, 16
                                                packets that the ingress answers itself fill the response
                                                stage, the queue head and its spare, and the link stops (it
                                                takes 7). After release the answers must match kind, code,
                                                channel, die, plane and host tag and come in link order, as
                                                the interface requires of ingress REJECTs and of BAD_KIND and
                                                BAD_CONFIG errors. It failed, in a private build, with the
                                                queue head loaded from the link instead of the spare: a
                                                REJECT for the wrong request and BAD_KIND out of link order.
=============================================== ==============================================================

Branches excluded in ``signoff/cts_channel.toml`` and ``signoff/cts_group.toml``,
each because no input sequence within the interface reaches it:

======================================== ========================================================================
branch                                   reason
======================================== ========================================================================
``cts_die_tracker``: REJECT RANGE,       the ingress answers RANGE itself with the same two conditions (a LINE
``if (range_bad)``                       with ``last`` not 0, a PAGE with ``line + last`` above 255) and
                                         dispatches only requests without them; the partition stands only
                                         behind that ingress
``cts_burst_sequencer``: the else of     a command held while ``phy_cmd_ready`` is 0. The PHY lowers ready
``if (command_free)``                    only while it holds 3 commands (or in reset, when no command is
                                         valid), and the channel keeps at most 3 units committed until the
                                         core has seen their eighth beat, after the PHY dropped them. The
                                         surviving mutant of the PHY command die register rests on the same
                                         fact (Known misses).
======================================== ========================================================================

Not excluded, and the one branch missed: the implicit else of the page head's
valid register in ``cts_die_tracker`` (``end else if (head_advance)``). The
register's clock gate opens only for an insert, an advance or the reset, so in
functional operation one of the arms is always taken. Only ``scan_en`` at 1 with
the reset released opens the gate otherwise, and there the netlist shifts the
scan chain instead of holding, so a run in that state would test a hold that
the silicon does not have, with every register of the block clocked on
``scan_clk``. An exclusion by its text would also match the identical line of
the head entry register, which is covered.

With the case and the exclusions, every run still passes at both levels and the
mutants caught stay at 29 of 30 and 19 of 20 at each level (runs
``cov-bench-<level>``, ``cov-mutants-<level>`` and ``cov-final-<level>``).
With the wrap run added the mutant check gives the same counts at both levels.
At the top the run goes without the wrap there, and in the partition's check it
wraps (see Runs).

In run ``release-1.6-signoff-2`` (release 1.6, commit ``0a7ba83``, with the
decoder-bus bench and the specification testbench as it now stands) every
run passes in sign-off's bench, coverage and mutant checks and, on the
synthesized and final netlists from every start, in its gate-level check, at
both levels and on the ECO's top. The coverage check gives
100% of lines at each level and 99.58% of branches in the partition, 99.81%
at the top and 99.82% on the ECO's top. The mutant check catches 29 of 30 and
19 of 20 at each level and on the ECO's top, and the survivors stand at the
lines of those explained under Known misses.

Points the specification leaves open
------------------------------------

The bench takes these readings, which a user of the block would expect.

* The link may take up to 2 packets more than the request table holds, into the
  ingress skid buffer, before ``ftl_req_ready`` falls. The specification says only
  when the link may wait.
* A packet with several faults may get any one of the codes that apply (RANGE,
  FULL, NO_DIE, NOT_LOADED). RANGE and PAGE_SHARE FULL may come from the ingress
  or the partition, so their order against other responses is not checked.
* ``rst_dec_n`` is the decoder's own reset. The decoder model takes no unit while
  it is 0 and forgets the credits it owed. With a pulse of minimum length, the
  block sees the reset only after the pin rises, so a unit taken in the first 3
  ``dec_clk`` cycles after release may come again, and one taken there out of
  order is ignored and must come again. "A credit in the first cycle after
  release" is read as the credit for the first unit taken after release,
  returned in the next cycle. A decoder may not return credits it has not earned.
* Across ``rst_n`` alone the decoder model keeps its units and returns their
  credits after the release. A unit left on the bus up to the rising ``dec_clk``
  edge after the fall is taken there and not handed to the reference model,
  since ``rst_n`` drops the work it belongs to.
* "While it is held, ``dec_valid`` is 0" is checked from the third ``dec_clk`` edge
  of the reset, since the reset is synchronized first.
* Units on the bus in the 4 ``dec_clk`` cycles before ``rst_dec_n`` may come again.
  The unit on the bus in the cycle just before must.
* The tie rule at the output is the lower channel, and inside a channel the lower
  die, as the two lists state.
* An UNLOAD of a plane with nothing queued, sent while its channel has no response
  waiting, finds the event path free, so its RELEASE comes before the answer to
  any later packet of that channel.
* In shift mode ``phyN_clk`` and ``dec_clk`` carry ``scan_clk``, as the clock plan of
  the specification describes (the bypass leg of each divider), and ``scan_clk`` has
  no effect while ``test_mode`` is 0.

Known misses
------------

* The wrap is run only from a start value that the bench writes into the time
  counter. The counter's own count from reset to the wrap is not run, and
  neither is the bound on one request's wait (8,323,072 ticks), each of which
  takes millions of cycles. The mutant check of ``cts_group`` runs the wrap run
  without the wrap (see Runs), and no netlist runs it. Line and branch coverage
  does not show what the wrap run adds: the order is one signed subtraction,
  whose branches are taken without a wrap.
* One branch is not reached (see Coverage): the implicit else of the page head's
  valid register, which only ``scan_en`` with the reset released can reach.
* The order checks outside strict mode allow 80 cycles and 6 free slots, so a fault
  that delays a grant by less than that, or that only shows with nearly full slots,
  is not seen there.
* A LINE and a PAGE segment at the same address of one die can be told apart only
  by the header. The random generators avoid such pairs, and the model resolves
  them by the order rules if they occur.
* Reserved packet bits are always 0. That they are ignored is not checked.
* ``test_mode`` and ``scan_en`` are raised only while ``rst_n`` is held at the start
  of a run, to check the clock roots. Shifting through the scan chains is not run
  here, because the chains exist only in the netlists after placement (see Scan shift).
* These surviving mutants change nothing at the ports. In each case every run
  passes with the mutant, and the reason below was found from the RTL.

  - Top level, the reset of the arbiter's group valid register removed. The
    register is loaded in every cycle from the die valid register, which the
    reset clears at its first edge, so both are 0 from the second edge of any
    reset. ``rst_n`` lasts at least 4 cycles and the grant register has its own
    reset, so no grant can differ.
  - Top level (control), the arbiter's grant die and entry registers loaded in
    every cycle instead of only with a grant. Every user samples them only in
    the cycle in which ``grant_valid`` is 1, and in that cycle both versions hold
    the value of the grant.
  - Partition, the page bit of slot 0 set to 1 in the compare of slots 2 and 0 of
    die 6, so that slot 2 wins a tie against slot 0. When slot 0 is the true
    winner, the mutant clears it, every other slot has already lost to slot 0,
    and the pick falls back to the first valid slot, which is slot 0 again. The
    ties of four lines in ``+test=errors`` run this case and pass.
  - Partition (control), the PHY command die register loaded in every
    ``phyN_clk`` cycle. ``phyN_cmd_die`` then differs only while
    ``phyN_cmd_valid`` is 0, or while a command waits for ``phyN_cmd_ready``. The
    second never happens, because the block keeps at most 3 commands committed,
    the PHY's depth. The interface gives ``phyN_cmd_die`` no meaning while
    ``phyN_cmd_valid`` is 0, so the bench does not check it there.

  The mutant checks of release 1.4's RTL (``--only mutants`` on commit
  ``8cb338f``, with the reassembly's group gates not yet back) left the same
  three survivors. Two mutants drew on the new gate enables: the table's group
  enable stuck at 1 was proved to change no output, as a power-saving enable
  should, and the arbiter's ``stage2_open`` inverted was caught by
  ``+test=reset_core``. The release run's own mutant check is the one that
  binds.

Four-state runs
---------------

The bench also runs in the four-state simulator on the RTL and on the final
netlists, with no start value in any register, for ``+test=reset_both`` and
``+test=reset_core`` (``make xsim``, described in ``doc/xsim.rst``). Two checks
are bound in for these runs, and an X or Z seen by either fails the run. They
keep sampling through the later resets of both tests. The gate check is needed
because an unknown enable reaches only the registers behind its gate and may
never show at a port. In its bad input the bench and the control-signal check
both pass.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - check
     - what it watches
     - from
     - bad input that fails it
   * - control signals (``tb/cts_xcheck.sv``)
     - 76 control ports of ``cts_group`` and of each partition, at both edges of ``clk_core``
     - the first rising edge of ``clk_core`` after ``rst_n`` first rises
     - ``xsim_bad_dec_divider_run``, ``xsim_bad_ch_reset_sync`` and ``xsim_bad_req_ready_undriven``
   * - clock-gate enables (``tests/xsim/gate_enable_check.sv``)
     - ``ENA`` and ``SE`` of every clock gate, at each rising edge of the gate's own clock: the RTL's ``cts_clock_gate`` wrappers, and in the netlists every ICG cell, including those that synthesis added
     - the edge at which the control-signal check arms
     - ``xsim_bad_gate_enable.cts_channel``

Scan shift
----------

The chains are stitched after the first global placement, so they are checked
on the final (routed) netlist of each level, ``build/<level>/final/final.v``
(``make scan-shift-cts_channel`` and ``make scan-shift-cts_group``), with
``tests/scan/scan_shift_tb.sv``. With
``test_mode`` and ``scan_en`` at 1, the bench shifts a fixed pseudo-random
pattern into all eight ``scan_in`` bits for twice the longest chain and checks
that every bit leaves ``scan_out`` exactly one chain length later. The lengths
and the inversion of each chain come from ``build/<level>/place/scan_chains.txt``.
A chain inverts when it holds an odd number of scan flops, because ``SDFH`` has
only ``QN``. At the top each chain runs through the top's own flops and then
through chain k of ``u_channel0`` to ``u_channel3``, so the top's run also
shifts through four copies of the final partition netlist. The chain lengths
are those that the stitching wrote at placement; the later stages keep the
chains' order.

The flops start from random values and the bench does not look at the first
chain length of output. Capture, the clock gates' enables and the functional
paths are not tested by this run. ``make scan-shift-case-cts_channel`` cuts
``scan_in[3]`` from its input buffer in a copy of the partition netlist
(``tests/cases/scan_shift_bad_cut.v.sed``) and must see chain 3 fail.

Order checks around a full table and after ``rst_dec_n``
--------------------------------------------------------

A request taken by the link while every request-table entry may be in use
waits in the ingress for an entry, and every packet behind it waits too,
because dispatch is in link order. The model cannot see when such a request
reaches its die, so it leaves it out of the grant-order check until an entry
frees. After ``rst_dec_n`` a unit to be sent again heads its ring and leaves
by the usual pick, so the output-order check skips that ring until every
expected repeat has arrived. Both make the order checks weaker in those
windows (run ``bench-1`` in ``runs/``).

Equivalence of the final netlists
---------------------------------

``make equivalence-<level>`` proves the final netlist of a level equal to its
RTL with the equivalence checker (job and settings in ``tools/tools.mk``).
Registers are matched by behaviour, the SRAMs and at the top the partitions are
compared at their pins, ``scan_en`` is held at 0, ``scan_out`` is left out, and
glitches and crossings are not judged. Where the reference holds an unknown
value (x), the netlist must agree for every value it can take, at both levels.
The top was first run with a weaker setting, under which an x of the reference
may take whatever value matches the netlist (run ``equivalence-1``).

.. list-table::
   :header-rows: 1
   :widths: 12 44 24 20

   * - level
     - unknowns in the reference
     - result
     - not done
   * - ``cts_group``
     - The default arm of the priority muxes that load ``request_live_q`` (``cts_reassembly``) and ``candidate_head`` (``cts_request_table``). The hold mux around each takes over when neither condition is true, and the two conditions of each exclude each other. Reads of the five-entry source arrays of ``cts_ftl_response`` (word, tag and index) by the 3-bit ``chosen``, which only takes 0 to 4. No input reaches any of them. The ring read of ``cts_reassembly`` that passed its 96 entries in ``equivalence-1`` reads an array padded to 128 entries since commit ``77f5832``.
     - Proved in 8.3 s on the final netlist of ``cts_group-route-14`` (``make equivalence-cts_group``, excerpt in ``tools/logs/``). A copy of that netlist with one AND2 made an OR2 failed, with a difference at ``dec_valid``.
     - The places were found by reading the reference's cells (two x constants, and 22 index reads of which three can pass the end of their array) and the RTL. The netlists that CI's flow builds were not run with this setting here.
   * - ``cts_channel``
     - The default arm of the priority mux that loads ``grant_hold`` (``cts_deadline_arbiter``), of the same kind.
     - Proved in 8.1 s on the final netlist of ``cts_channel-route-9``.
     - The partition had this setting from its first run, and no failing copy was tried here.

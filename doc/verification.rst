Verification of Troctolite-CTS
==============================

The testbench drives ``cts_group`` from the outside only, the way the FTL, the
four PHY slices and the LDPC decoder would, and judges every result against a
reference model written from the interface specification. It reaches into no
part of the design, overrides no parameter and writes no file. The same bench is
built once by Verilator and run once per plusargs entry. Every run starts from
``rst_n``, runs its own traffic and then passes the same end check.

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
RELEASE                      only for an unloaded plane, after the eighth beat of its last unit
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
                             ``dec_valid``, every ``phyN_cmd_valid`` and ``phyN_rst_n`` are 0;
                             ``ftl_req_ready`` is 0 at the first 3 clk_core edges after ``rst_n``
                             rises; ``phyN_rst_n`` rises after at least 8 ``phyN_clk`` edges;
                             ``dec_valid`` is 0 from the third ``dec_clk`` edge of ``rst_dec_n``
clocks                       no phase of ``phyN_clk`` or ``dec_clk`` shorter than one clk_core period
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

Sign-off runs the bench once per entry below. Times are wall-clock seconds on
this machine for the build of this version, with the RTL as it stood when the
runs were made.

============================ ============================================================== ======== =======
plusargs                     what it drives and checks                                      review   time
============================ ============================================================== ======== =======
``+test=workload``           lines and pages on all four channels, 8 dies and 2 planes      R4       0.8 s
                             each, credits returned at once, about 2,100 units; prints
                             ``FIGURE line_rate`` and fails below 0.995
``+test=preempt``            strict order of preloaded queues on channel 0 (window of 4,    R2, R3   1.0 s
                             ties, budgets near 65,535, deadlines on both sides of 2^16,
                             the tick length), late LINEs and PAGEs against streaming
                             pages with the bound of 3 commands, and an overdue LINE after
                             a credit stall of 4,000 cycles that must leave before every
                             page segment
``+test=order``              requests granted out of arrival order on every channel, then   R1       0.9 s
                             random traffic; every header and byte checked
``+test=reset_core``         ``rst_n`` alone while a PHY holds 3 commands and a beat is     R5       0.3 s
                             on the bus, at 3 phases; new traffic after it
``+test=reset_dec +seed=1``  ``rst_dec_n`` for 4 cycles in each clk_core cycle of a         R6       0.6 s
                             clk_dec cycle, 4 times just after a unit was on the bus, and
                             for 40 cycles with ``dec_credit`` held at 1
``+test=reset_dec +seed=2``  the same with other traffic                                    R6       0.9 s
``+test=reset_both``         both resets together in mid-traffic, 3 lengths                 R5, R6   1.2 s
``+test=reset_min +seed=3``  random traffic for a random time, then one reset at its        R5, R6   1.2 s
                             minimum length (rst_n, rst_dec_n or both), 6 rounds; a LOAD
                             offered in the first cycle after ``rst_n`` rises
``+test=reset_min +seed=7``  the same from other start states                               R5, R6   1.0 s
``+test=stall``              credits withheld while every channel fills its slots, an       R3       1.0 s
                             urgent LINE behind page segments, random credits, responses
                             held while 44 REJECTs accumulate, random response ready
``+test=errors``             every REJECT and ERROR code, the die count found from          R7       0.4 s
                             LOAD and UNLOAD answers, then every die refused or served
``+test=full``               line and page queue FULL on a held channel without blocking   --       0.3 s
                             another channel, PAGE_SHARE of 6
============================ ============================================================== ======== =======

Every run ends with the table check. Decoder credits are withheld and 300 LINEs
are offered over 32 loaded planes of all channels. The link must take 256 plus
one for every unit the decoder took meanwhile (those entries are freed), and at
most 2 more, which the ingress skid buffer may hold. Credits are then returned
and everything drains. A leaked table entry shows as a smaller count.

The watchdog ends a run after 60,000 clk_core cycles. The longest passing run
(``+test=stall +seed=2``, not in the list) took about 21,000 cycles, and the twelve
runs above took about 10 s together.

Results
-------

With the RTL of the first complete version, every run passes except
``+test=stall``. The workload run gave ``FIGURE line_rate 0.9994``.

The stall run fails in its random-credit phase. A LINE with an early deadline
(deadline about 486 ticks) stays in its die's window while its channel grants
seven segments of a page whose deadline is about 65,735, and the grants continue
well beyond the 80-cycle allowance::

    BENCH FAIL at 5748.3 ns: channel 1 granted PAGE tag 66 (... budget 65435) segment 3
    (deadline 65735) before LINE tag 434 (... budget 62) (deadline 486, eligible for 93 cycles,
    slots in use 25 lines 53 pages, time 430)

No unit of that channel left the decoder bus between the last line granted
before and the late grant of the urgent LINE, so its free line slots did not
change in that time. With ``+seed=2`` and ``+seed=3`` the same run passes. Earlier
versions of the bench showed failures of the same kind (an early LINE or PAGE
passed over for a page or line with a deadline above 65,535) in that phase with
other traffic, always with credits withheld or random. Preloaded and late-arrival
cases of the same deadlines in ``+test=preempt`` pass. The cause is not found yet.
The bench cannot see the slots in use, so the failure rests on its estimate.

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

The strict order check and the preemption bound have not been seen to fail on an
injected fault. The generic order check and the output order check failed on the
design itself (the stall run above) and on bench faults found and corrected
during development.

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
* ``rst_n`` also clears the credit counter, so the decoder model forgets the units
  it held and returns no credit for them.
* "While it is held, ``dec_valid`` is 0" is checked from the third ``dec_clk`` edge
  of the reset, since the reset is synchronized first.
* Units on the bus in the 4 ``dec_clk`` cycles before ``rst_dec_n`` may come again.
  The unit on the bus in the cycle just before must.
* The tie rule at the output is the lower channel, and inside a channel the lower
  die, as the two lists state.

Known misses
------------

* Deadlines across the 24-bit wrap are not run. The time counter would have to
  pass 16,711,681 ticks, which is at least that many clk_core cycles with
  ``TICK_DIV`` at 0, and the bench runs at about 10,000 cycles a second. Signed
  order is covered only for overdue requests and for deadlines on both sides of
  2^16.
* The order checks outside strict mode allow 80 cycles and 6 free slots, so a fault
  that delays a grant by less than that, or that only shows with nearly full slots,
  is not seen there.
* A LINE and a PAGE segment at the same address of one die can be told apart only
  by the header. The random generators avoid such pairs, and the model resolves
  them by the order rules if they occur.
* Reserved packet bits are always 0. That they are ignored is not checked.
* ``test_mode``, ``scan_en`` and the scan chains are held at 0 and not checked.
* The stall run fails (see Results).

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

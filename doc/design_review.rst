Design review
=============

The plan was worked through case by case before design work, looking for
faults that can be shown with a concrete failing case. The table keeps each
fault found, what the design does about it, and the run that covers it. Runs
named ``test=...`` are testbench runs (see ``verification.rst``).

========== ============================================================ ======== =============================================================== ================================
id         failing case                                                 severity fix                                                             covered by
========== ============================================================ ======== =============================================================== ================================
R1         Two lines on one channel are granted out of arrival order.   high     Every unit word carries its table index and segment; the top   ``test=order``; the table-empty
           With only slot and word on the unit port, the top sends the           keeps them per slot and frees an entry after its last unit.    check at the end of every run
           later line's data under the earlier line's tag, and a page's
           entry is never freed, so the table fills and the link stops.
R2         A die holds four long pages and then an urgent line. With    high     Separate line and page queues per die, with the page head in   ``test=preempt``
           one queue the line waits behind 1,024 segments.                       flops; the die's key is the earliest of its window and head.
R3         Unsigned 16-bit keys put an overdue page last; signed keys   medium   The FTL sends a 16-bit budget; the ingress adds the time and   ``test=preempt`` (wrap, overdue)
           put a far deadline first; the FTL cannot see the block's              keeps a 24-bit deadline; order is by signed difference, exact
           time.                                                                 for waits under 2^23 - 2^16 ticks.
R4         With a 4-cycle PHY latency and the pick made at the slot     medium   The PHY's latency and depth are specified; grants run ahead    ``test=workload`` (``line_rate``)
           boundary, the channel idles between units and the output              and up to 3 units are committed per channel.
           rate falls to about 0.55.
R5         ``rst_n`` arrives with two commands in the PHY: the PHY      high     ``phyN_rst_n`` per PHY, held for 8 ``phy_clk`` cycles after     ``test=reset_core``
           keeps them and their beats are taken for new commands, and            release; dividers stop synchronously on a ``clk_core`` edge.
           ``phy_clk`` can end with a short pulse.
R6         ``rst_dec_n`` clears the output register just after a unit   high     ``rst_dec_n`` is synchronized into ``clk_core`` and applied     ``test=reset_dec``
           was launched and its slot returned, so the unit is lost; the          on a ``clk_dec`` edge; units are kept until captured outside
           credit counter is sampled at an unrelated time.                       reset and sent again.
R7         At ``DIES`` below 16 a LOAD for a missing die writes         medium   Every packet's die is checked against ``DIES``: REJECT for a   ``test=errors``
           nowhere and a later LINE reads unknown state.                         request, ERROR for LOAD and UNLOAD.
R8         The first partition size left no room for placement growth, high     Partition 72 x 226 um and outline 484 x 240 um, derived again  floorplan check at placement
           and the columns did not fit the outline.                              from the first synthesis.
R9         The partition's timing view has no arcs for the ``phy_``     high     The partition closes ``phy_`` against ``phy_clk`` at its pins; early sign-off of the top; flat
           pins, so the top cannot time the PHY ports.                           the top bounds each feed-through if the view has no arcs.     timing of the PHY ports
R10        The divider's delay is under-matched in ``func`` and not     medium   The core tree is padded by the measured divider delay, and     crossing-skew report per mode
           matched in ``shift``, leaving up to 89 ps at crossing pairs.          the bypass leg carries two matching buffers.                   and corner
S1         The decoder has no clock or phase from the block. If its own high     The block forwards ``clk_dec`` on ``dec_clk``; the ``dec_``    every bench run (the decoder
           divide-by-4 starts one core cycle late it samples 833 ps              ports are specified and constrained against it.                model is clocked by ``dec_clk``);
           early and takes wrong data; ``dec_credit`` fails the same                                                                             the SDC of ``cts_group``
           way in the other direction.
S2         After a decoder stall every slot holds page segments; an     high     Separate line and page slot rings per channel (32 and 96) and  ``test=stall``
           urgent line then waits behind up to 127 of them, about                an output pick among the eight ring heads by deadline.
           1.7 us, and so does every later line.
S3         One die's full page queue stops the link, so an urgent line  high     A request for a full die queue is rejected with FULL, and      ``test=full``
           for an idle channel waits up to a whole page run; pages that          PAGE requests may hold at most ``PAGE_SHARE`` table entries.
           fill the request table do the same.
S4         A unit on the bus when ``rst_dec_n`` falls is dropped by the high     A unit keeps its slot and table entry until 3 ``clk_dec``       ``test=reset_dec``
           decoder, but its slot was already free; a second unit can be          cycles after its bus cycle; units in that window when the
           lost while the reset passes the synchronizer.                         reset is seen are sent again.
========== ============================================================ ======== =============================================================== ================================

Checked and found sound: the rates, the south-edge pin count against the M5
and M7 pitches, the single-port schedule of the reassembly and queue SRAMs,
draining of a full request table, the RELEASE rule, page resumption, capture
at the synchronous crossings, SRAM read paths at 833 ps, the four-stage
compare, the 512-bit ``clk_dec`` transfer, the FTL and decoder budgets, the
insertion delay targets, the IR split and the sign-off capacity.

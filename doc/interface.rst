Interface of Troctolite-CTS
===========================

This document gives everything that can be seen at the ports of ``cts_group``
and of its partition ``cts_channel``: the signals, the packets, the
configuration registers, the order of events and what each reset does. It is
written so that a testbench and a reference model can be built from it alone.
The clock plan, floorplan and sizes are in the specification (``spec.rst``).

Throughout, a *transfer* on a valid/ready pair happens at a rising edge of the
pair's clock where both are 1. An offer on any valid/ready pair is held
unchanged until it is taken. A *unit* is 64 bytes: one line (a LINE request)
or one segment of a page run (a PAGE request). A *tick* is the unit of deadline
time.

Top-level ports
---------------

All wide interfaces leave on the south edge, from west to east in the order
PHY0, PHY1, decoder bus, PHY2, PHY3, FTL link. The narrow pins are on the
north edge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ============================================================
port              dir   use
================= ===== ============================================================
``clk_core``      in    1.2 GHz core clock (period 833.3 ps)
``scan_clk``      in    100 MHz scan shift clock, used only when ``test_mode`` is 1
``rst_n``         in    reset of the whole block, active low, asynchronous assertion
``rst_dec_n``     in    reset of the decoder-bus domain alone, active low
``test_mode``     in    1 in scan shift: ``scan_clk`` drives every register
``scan_en``       in    scan shift enable
``scan_in[7:0]``  in    scan chain inputs
``scan_out[7:0]`` out   scan chain outputs
================= ===== ============================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. The scan
ports are declared in the RTL at both levels, where ``scan_out`` is driven
low. The chains are stitched in the layout, eight at each level, and each top
chain runs through the top's own registers and then the same chain of every
partition in turn.

PHY slice n (n = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel partition drives one PHY slice. All these signals are timed
against the forwarded clock ``phyN_clk`` with 670 ps of the cycle outside the
block, in both directions.

======================== ===== ==========================================================
port                     dir   use
======================== ===== ==========================================================
``phyN_clk``             out   forwarded channel clock, 600 MHz, ``clk_core`` divided by 2,
                               high and low for one ``clk_core`` period each
``phyN_rst_n``           out   PHY reset, active low
``phyN_cmd_valid``       out   a read command is offered
``phyN_cmd_die[3:0]``    out   die of the command
``phyN_cmd_plane[1:0]``  out   plane of the command
``phyN_cmd_line[7:0]``   out   64-byte line of the plane's page register, 0 to 255
``phyN_cmd_ready``       in    the PHY can take a command
``phyN_rd_valid``        in    a read beat is on ``phyN_rd_data``
``phyN_rd_data[63:0]``   in    read beat, 8 bytes
======================== ===== ==========================================================

Decoder bus
~~~~~~~~~~~

==================== ===== ============================================================
port                 dir   use
==================== ===== ============================================================
``dec_clk``          out   forwarded decoder clock, 300 MHz, ``clk_core`` divided by 4,
                           high and low for two ``clk_core`` periods each
``dec_valid``        out   a unit is on the bus in this ``dec_clk`` cycle
``dec_data[511:0]``  out   the unit's 64 bytes
``dec_tag[35:0]``    out   the unit's header
``dec_credit``       in    returns one credit in each ``dec_clk`` cycle where it is 1
==================== ===== ============================================================

All decoder-bus signals belong to ``clk_dec``. Outputs change after a rising
edge of ``dec_clk`` and the decoder samples them at the next rising edge of
``dec_clk``. ``dec_credit`` is sampled by the block at the rising edge of
``dec_clk``. The outputs are budgeted 1,500 ps of the cycle outside the block,
and so is the input. Because ``clk_dec`` is made inside the block by a divider
that starts when ``rst_n`` is released, the decoder must take its clock, or at
least its phase, from ``dec_clk`` and not from its own division of
``clk_core``.

FTL link
~~~~~~~~

========================= ===== =========================================
port                      dir   use
========================= ===== =========================================
``ftl_req_valid``         in    request packet offered
``ftl_req_data[127:0]``   in    request packet
``ftl_req_ready``         out   the block takes the packet
``ftl_rsp_valid``         out   response word offered
``ftl_rsp_data[31:0]``    out   response word
``ftl_rsp_ready``         in    the FTL takes the response word
========================= ===== =========================================

The FTL link is on ``clk_core`` with 415 ps of the cycle outside the block.
Both directions are valid/ready.

Request packets
---------------

Every packet is one 128-bit word. Bits not listed must be 0 and are ignored.

=============== ============ ==============================================================
field           bits         meaning
=============== ============ ==============================================================
kind            [127:124]    1 CONFIG, 2 LOAD, 3 UNLOAD, 4 LINE, 5 PAGE; any other value is an error
channel         [121:120]    channel 0 to 3
die             [115:112]    die of the channel, 0 to 15
plane           [109:108]    plane of the die, 0 to 3
line            [103:96]     LINE: the line; PAGE: the first line of the run; CONFIG: register address
last            [87:80]      PAGE: number of segments minus 1 (0 to 255); LINE: must be 0
budget          [79:64]      LINE and PAGE: deadline budget in ticks from now, 0 to 65,535
host tag        [63:48]      LINE and PAGE: the host's tag, returned in every header and reject
config data     [31:0]       CONFIG: value written
=============== ============ ==============================================================

LOAD (channel, die, plane) says that a sense has finished and the page
register of that plane holds a page. LINE asks for one unit of a loaded page
register. PAGE asks for ``last + 1`` consecutive units starting at ``line``.
UNLOAD says that no more requests will follow for that page register. The FTL
must send LOAD before the requests for a register and UNLOAD after them.

Deadlines
~~~~~~~~~

The block keeps a 24-bit time counter, cleared by ``rst_n`` and advanced by
one every tick. A tick is ``TICK_DIV + 1`` ``clk_core`` cycles (16 cycles,
13.3 ns, after reset). When a LINE or PAGE is accepted, the block adds its
budget to the current time and keeps the 24-bit sum as the absolute deadline.

Two deadlines ``a`` and ``b`` are compared by the signed 24-bit difference
``a - b``: ``a`` is earlier when the difference is negative. An overdue
request keeps its place at the front. The order is exact for any two requests
held at once as long as no request waits more than 8,323,072 ticks (111 ms
after reset) after it was accepted, since two live deadlines then differ by
less than 2^23.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

CONFIG writes a register. An unknown address gives an ERROR response with
code BAD_CONFIG and changes nothing.

=========== ================== ========= =======================================================
address     name               reset     meaning
=========== ================== ========= =======================================================
0           ``TICK_DIV``       15        bits [7:0]: a tick is TICK_DIV + 1 ``clk_core`` cycles. A write
                                         applies to the tick in progress, which ends once it has lasted
                                         the new TICK_DIV + 1 cycles, or at the next edge if it already has
1           ``CHANNEL_ENABLE`` 4'b1111   bits [3:0]: a channel with its bit at 0 issues no new command
2           ``PAGE_SHARE``     192       bits [8:0]: most request-table entries that PAGE requests may hold
=========== ================== ========= =======================================================

A CONFIG packet takes effect in the order of the link: every packet after it
sees the new value. Data bits above a register's field are ignored.

Responses
---------

=============== ============ ==========================================================
field           bits         meaning
=============== ============ ==========================================================
kind            [31:28]      1 RELEASE, 2 REJECT, 3 ERROR
channel         [27:26]      from the packet or the page register
die             [25:22]      from the packet or the page register
plane           [21:20]      from the packet or the page register
code            [19:16]      REJECT and ERROR: the reason, below; RELEASE: 0
host tag        [15:0]       REJECT: the request's host tag; otherwise 0
=============== ============ ==========================================================

============ ====== ======================================================================
kind         code   cause
============ ====== ======================================================================
REJECT       1      NOT_LOADED: the plane is not loaded, or UNLOAD has been seen for it
REJECT       2      NO_DIE: die is at or above the partition's ``DIES``
REJECT       3      FULL: the die's queue for that kind of request is full, or a PAGE
                    would take more than ``PAGE_SHARE`` table entries
REJECT       4      RANGE: a PAGE with ``line + last`` above 255, or a LINE with ``last`` not 0
ERROR        1      BAD_KIND: unknown packet kind (channel, die and plane copied from the packet)
ERROR        2      NO_DIE: LOAD or UNLOAD for a die at or above ``DIES``
ERROR        3      LOADED: LOAD for a plane that is loaded or not yet released
ERROR        4      NOT_LOADED: UNLOAD for a plane that is not loaded, or UNLOAD seen twice
ERROR        5      BAD_CONFIG: CONFIG to an unknown register address (channel, die and plane
                    copied from the packet)
============ ====== ======================================================================

RELEASE (channel, die, plane) is sent once every unit of every request
accepted for that page register has left the PHY (its eighth beat has been
received) after the UNLOAD. UNLOAD of a register with nothing queued is
released as soon as the partition's event path is free. Until RELEASE is
sent the plane counts as unloading, and a LOAD for it gets ERROR LOADED.
After RELEASE the plane is not loaded and can take a new LOAD. Because the
responses of one channel keep their order, an ERROR LOADED that arrives before
the RELEASE tells the FTL that its early LOAD was refused, and the FTL must
wait for RELEASE before it senses a new page into the register.

When a request has several faults, the first of these answers it: RANGE,
FULL for ``PAGE_SHARE`` (both decided by the ingress without a table entry),
NO_DIE, NOT_LOADED, FULL for the die's queue.

A rejected request never takes a table entry for longer than it takes to
answer, and never waits behind other requests. When ``DIES`` is 16, every
4-bit die value is a real die and neither NO_DIE code can occur.

Responses from different channels come in any order. Responses caused by one
channel come in the order that channel produced them. A REJECT caused by the
ingress (PAGE_SHARE, RANGE decided at the ingress) and an ERROR for BAD_KIND
or BAD_CONFIG come in link order with respect to each other.

Decoder header
--------------

============ ========== ===============================================================
field        bits       meaning
============ ========== ===============================================================
host tag     [35:20]    the request's host tag
index        [19:12]    the request-table entry of the request
segment      [11:4]     0 for a LINE; k for the k-th unit of a PAGE, counting from 0
channel      [3:2]      channel
page         [1]        1 for a PAGE unit, 0 for a LINE
last         [0]        1 on the request's last unit (segment = ``last`` of the request)
============ ========== ===============================================================

``dec_data`` holds the unit's eight PHY beats in order, beat ``b`` in bits
``[64b+63:64b]``. The units of one PAGE leave in segment order. Units of
different requests leave in the order described under *Order of service*.

Decoder credits
~~~~~~~~~~~~~~~

The block holds a credit counter in the ``clk_dec`` domain. ``rst_dec_n``
sets it to 8, the decoder's input buffer depth, and nothing else resets it. A
unit is sent only with a credit, which it spends. Each ``dec_clk`` cycle with
``dec_credit`` at 1 returns one credit. The decoder must never return more
credits than units it has taken since its own reset, so the counter never
exceeds 8 and the decoder never holds more than 8 units. One unit leaves in
every ``dec_clk`` cycle in which the pick sees one as long as the decoder
returns each credit within 3 ``dec_clk`` cycles of taking the unit, because
the block sees its credit counter about 3 ``dec_clk`` cycles late. A slower
decoder lowers the rate but loses nothing.

The counter follows the decoder across both resets, in either order:

====================== ==============================================================
reset                  credit counter
====================== ==============================================================
``rst_dec_n`` alone    8 from the release on; the decoder has dropped its units
``rst_n`` alone        unchanged: the units that the decoder holds stay counted, and
                       their credits count when they come back after the release.
                       The unit on the bus at the fall is counted exactly when the
                       decoder takes it (*Resets*, ``rst_n``)
both, in either order  8 from the release of ``rst_dec_n`` on
====================== ==============================================================

PHY slice behaviour
-------------------

The block expects this of the PHY slice, and the testbench's PHY model does
exactly this.

* A command is accepted at a rising edge of ``phyN_clk`` where
  ``phyN_cmd_valid`` and ``phyN_cmd_ready`` are both 1.
* The PHY holds up to 3 accepted commands whose beats are not all returned.
  ``phyN_cmd_ready`` is 1 while it holds fewer than 3, and changes only after
  a rising edge of ``phyN_clk``.
* The first beat of a command is returned no earlier than 4 ``phyN_clk``
  cycles after its acceptance edge (a command accepted at edge t gives its
  first beat at edge t + 4 at the earliest), and no earlier than the cycle
  after the previous command's last beat. It then comes as early as these two
  rules allow, so the beats of queued commands follow back to back. The eight
  beats of one command come in consecutive cycles.
* While ``phyN_rst_n`` is 0 the PHY drops every queued command and beat,
  returns nothing and holds ``phyN_cmd_ready`` at 0. The PHY needs
  ``phyN_clk`` to run for 8 cycles with ``phyN_rst_n`` at 0 to reset.

The block issues a command only when the unit has a reassembly slot, so it
never refuses a beat. It keeps at most 3 commands per channel committed, that
is granted and not yet fully returned, the same as the PHY's queue depth. That
covers the PHY latency at full rate (while one command streams its 8 beats,
the next two are already queued), so in steady streaming the PHY's queue is
full for part of every burst slot, while a preemption stays close.

Order of service
----------------

Every channel serves its own dies. Each die keeps:

* a line queue in arrival order, whose first 4 lines form the die's *window*;
  a die holds at most 12 lines (4 in the window, 8 behind it);
* a page queue in arrival order, whose first page is the die's *page head*;
  a die holds at most 9 pages (the head and 8 behind it).

A LINE that finds its die's line queue full, or a PAGE that finds the page
queue full, is rejected with FULL and leaves the queues as they were.

In every burst slot the channel picks the next unit among the window lines and
page heads of all its dies, by these rules in turn:

1. the earliest deadline (signed difference, above);
2. a line before a page segment;
3. within a die's window, the line that arrived first;
4. the lower die number.

A page head offers its next segment in order; a page whose segment loses to an
earlier line stays the head and offers the same segment again in the next
slot (preemption at a 64-byte boundary). When a page's last segment is granted
the next page of the die becomes its head. A granted line leaves the window and
the oldest line behind it moves in. A line that is not in a window yet is not
picked, however early its deadline.

A grant is committed to the PHY and is never taken back. Since at most 3 units
per channel are committed, a line whose key becomes the channel's earliest is
issued to the PHY with at most 3 other commands of its channel before it,
counted from the first grant made at least 4 ``clk_core`` cycles after it
entered the window (the arbiter's pipeline is 4 cycles deep). A request taken
by the partition at a ``clk_core`` edge is in its die's window or page head
from the next edge, if there is room. Grants are at
least 8 ``clk_core`` cycles apart. A request that arrives in the cycle in which
its die's window is updated after a grant goes behind the line that moves in
from the queue.

The channel issues commands in grant order. A unit needs a free slot of its
kind (below) at the time of its grant; a kind without a free slot is passed
over, and the other kind can still be granted. A channel whose bit in
``CHANNEL_ENABLE`` is 0 makes no new grant.

Reassembly and output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has 128 unit slots at the top: 32 for lines and 96 for page
segments. A channel's lines and its page segments each complete in grant
order. A unit is complete when all 64 bytes are in its slot, which is at most
5 ``clk_core`` cycles after the ``phyN_clk`` edge that samples its eighth beat
at the PHY pins. The pick sees it once its ring has read its table entry and
every older unit of the ring has left. The ring reads the entry between 4 and
275 cycles after the unit is complete with room for it in the ring's head
queue (three entries), and after a decoder reset the pick sees the oldest
complete unit of each ring at most 272 cycles after ``rst_dec_n`` rises. Both
bounds follow from the table port's arbitration: a ring's read waits at most
2 cycles for the port, and the other rings can pass a ring that wants to read
only until their head queues are full. The decoder samples a picked unit 17
cycles after the pick. In every
``dec_clk`` cycle with a credit, the block sends one complete unit, picked
among the oldest complete line and the oldest complete page segment of each
channel (eight candidates) by:

1. the earliest deadline;
2. a line before a page segment;
3. the lower channel number.

A slot and the request's table entry are held until the unit has been on the
decoder bus and 3 more ``dec_clk`` cycles have passed without ``rst_dec_n``
being seen (see *Resets*).

Where requests meet
-------------------

================================= =========================================================================
resource                          outcome
================================= =========================================================================
one die, two lines                order of service above; equal deadlines go in arrival order
one die, a line and a page        the earlier deadline first; on a tie the line
one die, two pages                arrival order; a page starts only when the page before it has
                                  been granted in full
one plane, LOAD and a request     the request is judged on the plane state after every earlier packet on the link
one plane, UNLOAD and queued      queued and committed units are all served; RELEASE follows the last beat
requests
one plane, LOAD before RELEASE    ERROR LOADED; the plane state is unchanged
two dies of one channel, one PHY  order of service above
one table entry                   allocated when a LINE or PAGE is accepted, freed after its last unit's
                                  retry window or when its REJECT is sent; never shared
one reassembly slot               allocated at grant in ring order within its kind, freed after the unit's
                                  retry window; never shared
one decoder cycle, many channels  output order above
the response link                 order between channels free; in order within a channel
================================= =========================================================================

The ingress forwards packets to the partitions in link order over one path,
so a LOAD is always seen by its partition before every request after it. Each
channel's packets then wait in a two-packet buffer while its partition is
busy, so packets for other channels can pass them. A
partition that is busy for a few cycles holds the link for those cycles. A
partition never holds the link because one die's queue is full, because that
request is rejected with FULL. The link waits only while the request table has
no free entry for a LINE or a PAGE within ``PAGE_SHARE``, or while the
response path is full. The ingress holds up to 2 packets in its own buffer, so
the link can take 2 packets beyond the last free entry before
``ftl_req_ready`` falls.

Requests for a channel whose ``CHANNEL_ENABLE`` bit is 0 are accepted and
queued, and they hold their table entries. The FTL must set the bit again
before such requests fill the table: a request waiting for an entry holds the
link, and with it the CONFIG packet that would enable the channel.

Resets
------

=============== ================================================================ ==================
reset           what it clears                                                   minimum length
=============== ================================================================ ==================
``rst_n``       everything but the credit counter: time counters, dividers,      4 ``clk_core``
                queues, tables, slots, configuration registers; each PHY slice   cycles
                through ``phyN_rst_n``
``rst_dec_n``   the decoder bus: ``dec_valid`` and the credit counter; the       4 ``clk_core``
                reassembly rewinds to its oldest unretired unit                  cycles
=============== ================================================================ ==================

``rst_n``
    Assertion is asynchronous: ``ftl_req_ready``, ``ftl_rsp_valid``, every
    ``phyN_cmd_valid`` and every ``phyN_rst_n`` go to 0 at once. Each divider
    takes the reset through a register of its own, so ``phyN_clk`` and
    ``dec_clk`` run as usual up to the first rising ``clk_core`` edge after
    ``rst_n`` falls and are low from the second. Neither ever gives a pulse
    shorter than one ``clk_core`` period. ``dec_valid`` goes to 0 at once
    too, unless ``rst_n`` falls in the ``clk_core`` cycle before a rising
    ``dec_clk`` edge. That edge still comes, so the unit on the bus stays
    there with its header up to the edge, and the decoder takes it and the
    credit counter counts it there, wherever the decoder captures within its
    budget. After a fall anywhere else no rising ``dec_clk`` edge comes before
    the release, and the unit is neither taken nor counted. No unit is on the
    bus from there up to the second rising ``dec_clk`` edge after ``rst_n``
    rises. Release goes through a synchronizer in every clock domain.
    ``ftl_req_ready`` rises no earlier than 3 ``clk_core`` cycles after
    ``rst_n`` rises. Each
    ``phyN_rst_n`` stays 0 until ``phyN_clk`` has run 8 cycles after the
    release, and the channel issues no command before it rises. All work in
    progress is lost: the FTL must send LOAD and its requests again.

``rst_dec_n``
    Assertion clears the decoder bus at once: ``dec_valid`` is 0 from the
    moment ``rst_dec_n`` falls, so the decoder samples 0 at every ``dec_clk``
    edge from the first after the fall, and ``dec_credit`` is ignored.
    Release goes through a synchronizer on ``dec_clk``: the credit counter is
    8 from the second rising ``dec_clk`` edge after ``rst_dec_n`` rises, and
    no unit goes on the bus before that edge. The core side sees the reset
    through a synchronizer of its own and rewinds. Units in the reassembly
    buffers stay there and are sent afterwards in the usual order. A unit
    that went on the bus at ``dec_clk`` edge E is sent again exactly when
    ``rst_dec_n`` falls before edge E + 4. A repeated unit is taken like any
    other: it holds a buffer entry and earns a credit. ``rst_dec_n`` does not
    touch the FTL link, the partitions or ``dec_clk``.

Both together
    The block behaves as for ``rst_n`` alone, and the credit counter is 8
    from the release of ``rst_dec_n`` on, in whichever order the two come.

No port accepts a transfer while the logic behind it is in reset.

Partition ports
---------------

``cts_channel`` has the parameter ``DIES``, set in its RTL and never
overridden at an instance. Every port except ``phy_`` is on ``clk_core``.

================================ ===== ====================================================
port                             dir   use
================================ ===== ====================================================
``clk_core``                     in    core clock (``scan_clk`` in shift mode)
``rst_n``                        in    raw block reset
``test_mode``, ``scan_en``       in    test controls
``scan_in[7:0]``                 in    scan chain inputs
``scan_out[7:0]``                out   scan chain outputs
``phy_*``                        both  the PHY ports above without the channel number
``req_valid``                    in    a request from the top
``req_ready``                    out   the partition takes it
``req_kind[1:0]``                in    0 LOAD, 1 UNLOAD, 2 LINE, 3 PAGE
``req_die[3:0]``                 in    die
``req_plane[1:0]``               in    plane
``req_line[7:0]``                in    first line
``req_last[7:0]``                in    segments minus 1
``req_deadline[23:0]``           in    absolute deadline
``req_index[7:0]``               in    request-table entry
``event_valid``                  out   an event for the top
``event_ready``                  in    the top takes it
``event_kind[1:0]``              out   0 RELEASE, 1 REJECT, 2 ERROR
``event_code[3:0]``              out   REJECT or ERROR code
``event_die[3:0]``               out   die
``event_plane[1:0]``             out   plane
``event_index[7:0]``             out   REJECT: table entry of the request
``unit_valid``                   out   a unit word is on ``unit_data``; always taken
``unit_data[127:0]``             out   two PHY beats, the earlier in [63:0]
``unit_slot[6:0]``               out   reassembly slot: 0 to 31 lines, 32 to 127 pages
``unit_word[1:0]``               out   word of the unit, 0 to 3
``unit_index[7:0]``              out   request-table entry
``unit_segment[7:0]``            out   segment of the request
``slot_line_free``               in    returns one line slot in each ``clk_core`` cycle in which it is 1
``slot_page_free``               in    returns one page slot in each ``clk_core`` cycle in which it is 1
``cfg_enable``                   in    ``CHANNEL_ENABLE`` bit of this channel
================================ ===== ====================================================

While ``rst_n`` is low, ``req_ready``, ``event_valid`` and ``unit_valid`` are 0,
from the moment it falls.

A partition allocates slots in ring order within each kind (line slots 0 to
31, page slots 32 to 127), starting at 0 and 32 after reset, and sends a
unit's four words in order. It holds 32 line credits and 96 page credits after
reset. The top returns a slot's credit when it frees the slot, and frees slots
of one kind of one channel in allocation order. ``unit_valid`` is 1 at most
once in any 2 ``clk_core`` cycles.

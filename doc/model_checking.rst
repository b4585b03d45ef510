Model checking
==============

Two small Murphi models check the page-register protocol and the pipeline
that schedules units, before their RTL is written. The messages model
(``model/cts_messages.m``) follows every packet between the FTL and one
channel. The pipeline model (``model/cts_pipeline.m``) steps the die tracker,
the arbiter and the sequencer of one channel one ``clk_core`` edge at a time.
Both are checked by Rumur, and ``make model`` runs them (see *Running* below).

Messages model
--------------

The FTL is free to send any packet at any time: LOAD, UNLOAD, LINE and PAGE
for any plane, requests out of range, packets for a die at or above ``DIES``,
unknown kinds and CONFIG to an unknown address. It keeps its own view of each
plane (free, loaded, unloading) and, for each request it sent, the answer that
interface.rst gives for the view it had when it sent it. Every RELEASE,
REJECT, ERROR and decoder unit that comes back is checked against that view,
so an answer the FTL could not expect is an error.

The block side has the ingress with the request table, the tracker's plane
state machine (not loaded, loaded, unloading until RELEASE), per-plane
pending request counts, the die's line and page queues, the committed
commands, the PHY finishing them in order, the reassembly slots and the
decoder. The arbiter may grant any queued line or the page head's next
segment, since the order of service is the pipeline model's job. Fields that
a record does not use are left undefined.

================================ =====================================================
size                             value
================================ =====================================================
channels, dies                   1 channel, 1 real die and 1 die at or above ``DIES``
planes                           2
FTL tags (outstanding requests)  3
request-table entries            2, with ``PAGE_SHARE`` 1
die queues                       1 line, 1 page
PAGE length                      1 or 2 segments
committed commands               2
reassembly slots                 1 line, 1 page
response path                    1 word
================================ =====================================================

The model checks:

* Ownership. A unit is read from the PHY only while its plane is loaded or
  unloading, and only while the FTL has not yet received the RELEASE, after
  which it may sense a new page into the register.
* RELEASE is sent only when no request of the plane is queued or committed.
* Data. Each unit reaches the decoder with its own request's table index,
  kind, plane and segment, and the last flag on the last segment.
* Order. A PAGE's segments arrive in order, and a REJECT never follows a unit
  of the same request.
* Every used table entry belongs to a waiting request, and every slot is free,
  committed or complete.
* Deadlock freedom. No state is stuck, and from every state a state can be
  reached where every request has completed or been rejected, the table is
  empty and every unloaded plane is released.

The ``rst_n`` and ``rst_dec_n`` resets, the retry window, ``TICK_DIV``, the
other three channels and the deadline order are not in this model. A queue
of one line and one page means that a PAGE is never refused FULL by its
die's page queue (``PAGE_SHARE`` refuses it first), though the line queue
does reach FULL. The FTL sends at most one LOAD for a plane while it is still
waiting for that plane's RELEASE, and nothing else for that plane until the
answer is known.

Pipeline model
--------------

The pipeline model is cycle accurate between the tracker and the PHY. Each
die has a line window of 2 with one line queued behind it, compacted when a
line is granted and refilled from behind, and a page queue of 2 whose head
offers its next segment. The arbiter has the four registered stages of the
design: the die key, the 16-to-4 stage (here 2 to 1), the 4-to-1 stage and the
grant register. The key stage reads the window registers and the slot
credits, so a kind without a free slot is passed over there. A grant is made
when the grant register's input is valid, the spacing counter has run out and
fewer than 3 units are committed. The tracker applies a grant one or two
edges after it, which the model picks freely for every grant. A new request
can arrive on any edge, also in the same edge as a completion and as the
tracker update of its die, in which case the update is applied first. The PHY
finishes the oldest committed unit on any edge after the update of its grant,
and the unit's slot credit returns in that same edge.

============================ =========================================
size                         value
============================ =========================================
dies                         2, one plane each
line window, queue behind    2, 1
page queue                   2 (head and one behind)
request-table entries        3
deadlines                    2 values (0 and 1), compared directly
PAGE length                  1 or 2 segments
committed units              at most 3
slots                        2 line, 2 page
grant spacing                8 (design), 6, and 5 in a failure run
============================ =========================================

The model checks, at every grant, that the unit is the winner of the order of
service among the candidates that the key stage sampled (earliest deadline,
then a line before a page, then the lower die, then the oldest line in the
window), that the request's entry is in use, and that the segment is the next
one of its request, so no line is granted twice and a page's segments go in
order and exactly once. A slot credit never goes below zero or above its
reset value, and the pending count of each die equals its requests in the
table. Every request in the table is queued exactly once, or granted in full
and still committed, so no granted entry is lost. For deadlock freedom, a
candidate that could be granted (a line or a page head of a kind with a free
slot, with fewer than 3 units committed) waits no more than the spacing less
one, or 3 edges, whichever is larger, and no state is stuck. This bound is
exact: a run by hand with the bound one edge lower (not part of ``make
model``) stopped on it after 118,714 states.

The 24-bit signed difference of deadlines and its wrap are not modelled. The
testbench's wrap run covers them. Rumur's own liveness check was too slow
for this model. On an earlier version with separate slot returns it still had
1.5 million states to prove after the exploration had ended, at about 165 a
second, so the bounded wait above replaces it. The slot of a finished unit returns at once, so the
time a slot stays at the top until the decoder has taken the unit is not
modelled. Planes, the plane state machine and ``CHANNEL_ENABLE`` are in the
messages model only. A run with 3 deadline values explored 2,052,361 states in
281 s without error, which is too close to the time limit for ``make model``,
so that target uses 2.

Results
-------

These figures come from one ``make model`` run on 4 threads.

=============================== ========== ======== ==============================================
run                             states     time     result
=============================== ========== ======== ==============================================
``messages``                    4,703,523  122 s    no error
``pipeline_spacing8``           624,073    59 s     no error
``pipeline_spacing6``           436,518    41 s     no error
``messages_early_release``      12,914     0 s      stops: RELEASE before the unit left the PHY
``messages_channel_enable``     169,025    1 s      stops: deadlock
``pipeline_spacing5``           41,810     2 s      stops: unit granted twice
``pipeline_newest_on_tie``      99,163     5 s      stops: grant breaks the order of service
=============================== ========== ======== ==============================================

The smallest safe grant spacing is 6 ``clk_core`` cycles. A key sampled at
edge *e* reaches the grant register at edge *e* + 3, and the tracker applies a
grant made at edge *g* at edge *g* + 2 at the latest, which the key stage sees
from edge *g* + 3 on. The next grant therefore comes no earlier than *g* + 6.
The design's 8 leaves two cycles of margin.

Counterexamples
---------------

The traces below are the shortest that Rumur found on one thread. Each is
written as a testbench case.

Early RELEASE (``EARLY_RELEASE`` = 1)
    The tracker of this variant counts a request finished when its last unit
    is granted. The trace is LOAD (plane 1), LINE for plane 1, UNLOAD (plane 1), the
    grant of the line, and then RELEASE. The testbench case sends LOAD, one
    LINE and at once UNLOAD for one plane, so that the UNLOAD reaches the
    tracker while the line's command is still in the PHY, and checks that
    RELEASE comes only after the eighth beat of that command.

Channel disabled with the table full (``CHANNEL_CONFIG`` = 1)
    The trace is LOAD (plane 1), a LINE and a PAGE that fill both table
    entries, CONFIG ``CHANNEL_ENABLE`` = 0, and another LINE. No grant is
    made, so no entry is freed, the link waits for an entry, and the CONFIG
    that would enable the channel again cannot pass the waiting LINE. The
    testbench case clears a channel's bit, sends requests for that channel
    until the table is full and one more LINE, and then CONFIG to set the
    bit. With the specification as written, ``ftl_req_ready`` stays low for
    good. The expected outcome depends on the decision below.

Grant spacing 5
    A LINE arrives on die 0 at edge 1, is granted at edge 5 and is removed by
    a late tracker update at edge 7. The key stage sampled the window before
    edge 7, and at edge 10 the same line is granted again. The testbench case
    offers a single LINE to an idle channel and checks that it gives exactly
    one PHY command and one decoder unit, and then repeats this with a second
    LINE for the same die arriving 1 to 4 cycles after the first command.

Newest line on a tie (``NEWEST_ON_TIE`` = 1)
    The die key of this variant takes the newer of two window lines with
    equal deadlines. A LINE is granted and, while it is committed, two more LINEs with equal
    deadlines arrive on die 0. The newer one is granted first. The testbench
    case sends two LINEs of equal deadline for one die on consecutive link
    cycles while the channel is busy, and they must reach the decoder in
    arrival order.

Decisions for the specification
-------------------------------

Every item below is taken as stated in the models and must be written into
interface.rst.

#. **Order of checks for a request.** The ingress answers RANGE first, then
   FULL for ``PAGE_SHARE``, and neither takes a table entry. The partition
   then answers NO_DIE, then NOT_LOADED, then FULL for its die's queue. So a
   LINE to a plane that is not loaded gets NOT_LOADED even when the die's
   line queue is full, and a PAGE beyond ``PAGE_SHARE`` gets FULL even when
   its plane is not loaded.

#. **A PAGE when the table is full.** A PAGE within ``PAGE_SHARE`` needs an
   entry like a LINE, so the link also waits for it while the table has no
   free entry. A PAGE beyond ``PAGE_SHARE`` is refused at once and never
   waits.

#. **LOAD sent before RELEASE is received.** The tracker judges a LOAD on its
   own plane state. A LOAD judged before the plane is released gets ERROR
   LOADED, and one judged after the release is accepted. Because responses of
   one channel keep their order, the FTL can tell the two apart: an ERROR
   LOADED that arrives before the RELEASE means the LOAD was refused, and a
   RELEASE with no such ERROR before it means it was accepted. The FTL must
   still wait for RELEASE before it senses a new page into the register.

#. **"Released at once".** An UNLOAD of a plane with nothing pending is
   released as soon as the partition's event path is free. Until the RELEASE
   has been produced, the plane still counts as unloading, so a LOAD in that
   gap gets ERROR LOADED.

#. **Pending count.** The tracker counts requests per plane from acceptance
   to the eighth beat of the request's last unit. This relies on the units of
   a request leaving the PHY in grant order, with a PAGE's last segment last.

#. **CHANNEL_ENABLE and a full table.** Requests queued for a disabled channel
   keep their entries, and a LINE waiting for an entry blocks the CONFIG that
   would enable the channel again. The specification must either require the
   FTL not to send requests for a disabled channel that could fill the table,
   or let a disabled channel drain what it has accepted and stop only new
   requests. The models do not take either choice, and the channel-enable run
   stays as a failure run until one is made.

#. **Grant spacing.** The spacing between grants must be at least 6
   ``clk_core`` cycles with a four-stage arbiter and a tracker update at most
   two cycles after the grant. The design uses 8.

#. **What a grant can see.** The key stage samples the windows 3 cycles
   before the grant register loads, so a line that enters a window in the 3
   cycles before a grant is not a candidate for it. The sentence on the at
   most 3 commands ahead of an earliest line should count from the first
   grant made 4 or more ``clk_core`` cycles after the line entered the
   window. This follows from the pipeline's structure. No model run checks
   the bound itself.

#. **An arrival in the same cycle as a grant update of its die.** The update
   is applied first, so the oldest line behind the window moves in before the
   new line, which queues behind it.

#. **PHY completion.** Both models assume that the first beat of a command
   comes after the tracker has applied its grant. The PHY's latency of 4
   ``phyN_clk`` cycles (8 ``clk_core`` cycles) guarantees this.

Running
-------

``make model`` installs the Rumur package if it is missing. For each run, it
then sets the model's constants, generates the C verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads. Outputs go to ``build/model/``. A
run fails if it finds an error, or if it runs for more than 300 s. Each
failure run fails if it ends without its expected error. The whole target
takes about 4.5 minutes. Its checks were seen to fail on a wrong expected
error, on a misspelt constant and on a 2-second time limit.

Functional ECO 1 on release 1.4: a proved patch
===============================================

Release 1.4 shipped ECO 1 with a wrong netlist. The patch search
(``flow/eco/cone_patch.py``) took a routed net for a net of the patched
synthesis whenever the two had equal signatures on random patterns, and on
the gated top one such pair differed only when the table was full while a
channel was disabled. 29 page map registers of ``u_request_table`` took the
wrong next state, ``+test=full,disable`` answered REJECT FULL to a PAGE that
the table could take, and sign-off's equiv, rtl and gatesim failed on the
ECO's top (run ``release-1.4-signoff``). The patch was also ten times release
1.3's, and it missed setup by 14.2 ps at two FTL inputs. This record covers
the search as changed for release 1.4.1, the patch it writes on release
1.4's routed top, and that patch's layout. Every figure below is from build
``m14``, whose layouts are release 1.4's, unless a run is named.

Proof in the search
-------------------

Signatures now only propose. The search encodes both netlists into one
incremental SAT solver (python-sat, CaDiCaL), with every register, macro
output and port as a shared variable and ``scan_en`` and ``test_mode`` at 0.
A routed net stands in for a net of the patched synthesis only once the
solver shows the two equal as functions of those variables. A refuted match
keeps its counterexample as a pattern, later candidates that differ on a
kept pattern are dropped without a query, and the gate is copied instead. A
move of routed loads to a new net is kept only when every sink that it
reaches and that then agrees with the new netlist is proved equal. Before
the script is written, the next state of every register and every macro and
output pin of the patched netlist is proved equal to the patched
synthesis's. A proof that runs out of its conflict budget counts as
undecided and is never used.

The next state of a register is its D where every clock gate on its clock
path is open and its own value elsewhere. Comparing next states rather than
D pins matters on the gated top: the patched synthesis gates some registers
that the released top holds by a multiplexer at D, and the other way round,
so their D pins differ while the register does the same thing. 21 such
registers (the ingress's tick divider and channel enables among them) are
now left as they are.

The search's own count, from ``eco/1-change.txt``:

=========================== ======== ====== ======= =========
proof                       proposed proved refuted undecided
=========================== ======== ====== ======= =========
next state, D differs       338      21     317     0
match of a routed net       729      710    19      0
sinks after a move          6,848    6,844  4       0
every sink after the patch  16,509   16,509 0       0
=========================== ======== ====== ======= =========

Each of the 19 refuted matches had equal signatures, which was all that
release 1.4's search asked of a match. 340
counterexamples were kept, and they dropped 141 further candidates without a
query. ``tests/cases/eco_proof_bad_rare_match.py`` builds a pair of small
netlists in which a routed net agrees with the new one on every random
pattern and differs when a 32-bit key holds 0xA5A55A5A. The search must
refute that match and copy the gate. The search of release 1.4 used the
match (the case reports NOT caught on it), and ``make eco-cases`` runs the
case in CI.

The size of the patch
---------------------

Two more changes bring the patch towards the change's size. A routed net is
taken as the old form of a changed signal when it differs from the new net
in the fewest first-pass patterns, since only 22 of 65,536 patterns lie
outside every difference and thousands of nets agree there. Where moving
every load of the old form would change logic that keeps its function, only
the loads behind its buffers that reach a differing sink move. The ingress's
packet buffer is the example: the select of its 93 data multiplexers now
moves in one step (287 to 194 differing sinks), where release 1.4's patch
copied a multiplexer for each bit and fed the register from it.

=============================== =========== =========== =============
patch                           release 1.3 release 1.4 release 1.4.1
=============================== =========== =========== =============
sinks that differ               389         403         379
loads moved                     59          125         53
sinks fed from copied cones     5           279         195
cells added by the search       95          747         462
cells removed                   74          494         191
cells added with the repair     118         1,202       638
nets rerouted                   333         2,735       1,477
=============================== =========== =========== =============

The changed sinks by register group, with the reason each changes:

=================================================== ===== =====================================================
register group                                      sinks why it changes
=================================================== ===== =====================================================
``u_ftl_ingress.packet``, its valid bits, ready     96    the buffer also pops a request that is turned away
``u_ftl_ingress.credit``, ``dispatch_valid``        12    a turned-away request is not dispatched
``u_ftl_response.ingress_head``, ``_spare``         42    REJECT DISABLED and REJECT TABLE_FULL are answered
``u_request_table.write_head``, ``write_spare``     146   a turned-away request takes no entry
``u_request_table.candidate_head`` and valid bits   10    the same
``u_request_table.g_page_group`` maps and gates     62    the same, for a PAGE
``u_request_table.pages_held``                      9     the same, for a PAGE
two synthesis clock gates of the ingress            2     their enables hold the changed loads
=================================================== ===== =====================================================

The search's own list by group is in ``eco/1-change.txt``. The write queue
of the table is most of the size. The released top holds those 144
registers behind two synthesis clock gates whose enable is the queue's load,
and the patched synthesis holds them by a multiplexer at D, so no net of the
patched synthesis is the new form of the released gates' enable, and the
search feeds each bit from a copied cone (about two cells a bit). Moving the
two gates' enables to a new load would take a few cells, but the search does
not derive an enable that the patched synthesis does not have. The row
``eco-patch-size`` stays in ``signoff/pending`` with that cause.

Timing of the patched top
-------------------------

The first build of this patch missed setup at SS by 176.7 ps, at the
ingress's credit counters and the table's write queue. The new cells were
placed at the centre of every placed pin on every net they touch, so a cell
on a widely shared input net landed far from its own logic, and after
routing the router's estimate read -421.9 ps, which the repair, limited to
new cells and nets, took only to -199.1 ps. ``flow/eco/eco_route.tcl`` now
places each new cell at the centre of the drivers of its inputs and the
loads of its outputs. The same patch then routed to -319.2 ps before the
repair and +4.4 ps after it.

============== ================= ============= =============
sign-off at SS release 1.3's ECO release 1.4's release 1.4.1
============== ================= ============= =============
setup          +2.5 ps           -14.2 ps      +4.6 ps
hold           +7.7 ps           +9.25 ps      +9.25 ps
============== ================= ============= =============

(sign-off's slack on build ``m14``, ``--only slack,electrical``; the release
run's figures are in ``runs/release-1.4.1.rst``.)

What was not done
-----------------

The equivalence checker does not prove the ECO's netlist (``make
equivalence-eco1``). It ends with exit 2 and "no relation between the
registers was found" in each of five jobs on build ``m14``: the flow's job
with the patched synthesis's stages as hints, the same with the clock gates
of the netlist renamed after the patched synthesis's gates over the same
registers, the released top's stages as hints, no hints, and the resets
(``rst_n``, ``rst_dec_n``) named with four cycles, with and without clock
gates read as enables. It proves the released top in the same job
(EQUIVALENT, exit 0). Sign-off's equiv and rtl pass on the ECO's netlist,
and so does its gate-level run with ``+test=full,disable``, which failed on
release 1.4's patch. The row ``equivalence-eco1`` stays in
``signoff/pending``, and CI runs the job as a listed miss. The enables of the
write queue's clock gates were not moved by hand. The search's proofs are
combinational, with registers matched by name; that registers of the same
name hold the same state is what sign-off's equiv and rtl and the checker
show for the whole netlist.

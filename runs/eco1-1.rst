Functional ECO 1 on the released top
====================================

The change: a LINE or PAGE for a channel whose ``CHANNEL_ENABLE`` bit is 0 is
rejected at the ingress with REJECT 5 DISABLED and takes no table entry, and
while any bit is 0 a request that finds the table full is rejected with
REJECT 6 TABLE_FULL instead of holding the link (the interface change and its
review, E0 to E11, are in ``eco/3-spec.patch`` and ``doc/design_review.rst``).
The frozen sources stay as they are. ``make eco`` applies ``eco/*.patch`` to a
copy in ``build/eco1/src``, synthesizes the copy's top as the top is
synthesized, and ``flow/eco/cone_patch.py`` turns the difference between that
netlist and the released routed top (``build/cts_group/final/final.v``) into a
script on the released database. ``flow/eco/eco_route.tcl`` runs it, places the
new cells with every released cell locked, routes the new and touched nets
incrementally, repairs timing with every other cell and net held
``dont_touch``, and places fillers again; the flow's finish and GDS merge
follow. The partition is not touched: its GDS, LEF and netlist are the
released files (SHA-256 ``4c3947b8...``, ``60311a60...``, ``17d9b427...`` on
this machine), read by the ECO as by the released top.

How the patch is found
----------------------

Both netlists are simulated on the same random values at every register,
macro output and port, keyed by name (two uniform passes of 65,536 patterns,
then four passes that start from the first pass's patterns where the netlists
differ and draw a tenth of the values afresh). 388 of 17,595 compared sinks
differ: the ingress's packet buffer and credits, the response path's ingress
queue, and the request table's candidate, write buffer, page map and page
count. A routed net is taken as the old form of a changed signal when it
agrees with the new signal on every first-pass pattern where no sink differs;
its loads then move to the new signal, whose cone is copied gate by gate
until it reaches nets that match routed nets. A move is kept only when it
lowers the number of differing sinks and makes no other sink differ. What
still differs is fed from a copied cone.

The patched RTL keeps the frozen decisions as nets (``pop_checked``,
``dispatch_checked``, ``alloc_checked`` in the ingress and ``page_take`` in the
request table) and overrides them, so that the routed design already has
their old forms and each change lands as one select in front of them.

Runs
----

=================== ======== ====== ======= ======= ================ =================================================
run                 cells    cells  pins    setup   sign-off         what it showed
                    added    gone   moved   (ps)
=================== ======== ====== ======= ======= ================ =================================================
eco1-1 (cones only) 862      994    0       --      not timed        every differing sink fed from a copied cone;
                                                                     stopped after routing on a script error
eco1-2              78       49     65      -119.6  slack FAIL       moves; the copied pop logic, 12 levels of
                                                                     unsized gates, missed setup at packet[40]
eco1-3              85       52     74      +1.1    equiv, rtl,      with the frozen decisions kept as nets; but
                                                    gatesim FAIL     pages_held[4] to [8] wrong (below)
eco1-4              134      89     74      -649.7  slack FAIL       the page count from a whole copied cone: right,
                                                                     but its adder chain, placed where room was
                                                                     left, missed setup by 650 ps
eco1-5              118      87     60      +1.6    equiv, rtl,      ``page_take`` kept as a net; but the search also
                                                    gatesim FAIL     moved the table's allocation (below)
eco1-6              691      709    83      --      not signed off   biased passes; a proof by hand found
                                                                     ``page_map[78]`` still wrong
eco1-7              95       76     63      +1.6    OPEN (ir only)   ``alloc_take`` kept as a net too; a move is
                                                                     checked on later passes, and a set of roots
                                                                     that fails is tried one root at a time
=================== ======== ====== ======= ======= ================ =================================================

Setup is sign-off's worst in func at SS (``make eco-routed`` or the whole
run); the released top has +1.6 ps there and +8.1 ps of hold, the same as
eco1-7. Two more runs of the whole-cone form (one stopped on a net that the
released flow kept ``dont_touch``, one with the cones stopped at the two
sums) were judged by the router's own timing only (-510 and -669 ps) and
are not listed.

Why the moves missed
--------------------

In eco1-3 sign-off's equivalence check found five registers wrong::

    FAIL  equiv  5 of 6 items passed
      fail registers: 5 of 14156 registers' next states differ from the synthesised
      netlist: u_request_table.pages_held[4], ... pages_held[8]

and the gate-level runs failed on the same cause (``REJECT FULL for PAGE ...,
which should be served``: the page count ran high). The routed design forms
the page count with its select folded into an adder's carry (an ``AND5`` and
its inverse, ``_29970_`` and ``_29971_``, into a chain of ``FAx1``), and the
search had moved those two nets to a new net that agreed with the new select
on every simulated pattern but not in every state (``pages_freed`` at 3, in
a SAT proof of the cone with Yosys).

In eco1-5, with ``page_take`` kept, the search moved ``_29970_`` and also
``_18877_`` to it. ``_18877_`` is the table's allocation without the PAGE
condition; the two differ only when the table takes a LINE, which needs a
LINE's ``last`` at 0 (one random pattern in 256 of an 8-bit field) besides
the allocation itself, and the first pass held that once, inside the
patterns where the netlists differ. The move was kept; sign-off found 255
registers wrong (``candidate_head_valid`` and ``page_map``), and the
gate-level runs reused table entries (``LINE tag 389 ... uses table entry
16, still held by PAGE tag 221``). A proof by hand of 1,812 sinks had passed
on that run; its cause was not found, so it counts for nothing here.

The search now has biased passes, in which each register bus is mostly 0,
mostly 1 or even as a whole (so a LINE with ``last`` at 0 is common), checks
every kept move on two later passes, and tries a failing set of roots one
root at a time. eco1-6 showed that without ``alloc_take`` as a named net the
search still took a long way round (691 cells, ``page_map[78]`` wrong in a
proof by hand). In eco1-7 ``alloc_take`` is kept as well; the search moves
``_18877_`` to it and ``_29970_`` is left to the moves of the adder's sums::

    cone_patch: rewire _18877_ to the new form of u_request_table.alloc_take: 175 -> 154 differing sinks
    cone_patch: moving _18881_ _29971_ to the new form of _18920_ makes other sinks differ in later passes

The patch of eco1-7
-------------------

From ``build/eco1/patch/patch.txt`` and ``build/eco1/route/eco_report.txt``::

    signatures: 2 uniform, 6 biased and 4 focused passes of 65536 random patterns
    sinks compared: 17595; only in the routed netlist (scan and repair): 28303
    sinks that differ before the patch: 389
    rewiring points tried: 201; loads moved: 63
    sinks fed from new cones: 5
    cells added: 95
    cells removed: 76
    sinks that differ after the patch: 0
    eco: released cells moved by the placement: 0
    eco: cells added 123, removed 76, released cells moved 0

The 76 removed cells are the released gates left without loads, listed by
name under ``[frozen] except`` in ``signoff/cts_group_eco1.toml``. The patch
script took about 20 minutes, the placement, routing and repair 64 s, the
finish and GDS merge 29 s.

Sign-off of eco1-7 (run ``release-1.2-signoff``, excerpt in
``runs/cts_group-eco1-signoff-release-1.2.txt``):

==================================== ===================== =====================
figure                               released top          ECO
==================================== ===================== =====================
setup, func SS / TT / FF (ps)        +1.6 / +30.8 / +37.5  +1.6 / +30.8 / +37.5
hold, worst (ps)                     +8.1                  +8.1
cell area (um2)                      9,870.5               9,874.8
wire length (um)                     670,640               672,066
cells added / removed / moved        --                    123 / 76 / 0
nets rerouted                        --                    341
equiv, rtl, gatesim                  pass                  pass (6, 6, 24 of 24)
ir (tool row)                        2.7211% / 2.3789%     2.7211% / 2.3789%
==================================== ===================== =====================

``make equivalence-eco1`` (the equivalence checker on the ECO's netlist and
the patched RTL) gave EQUIVALENT. The patch script was seen to fail on bad
inputs (``make eco-cases``): a register of the patched netlist missing from
the routed one, and the frozen netlist given as the patched one.

Not done
--------

A formal proof inside ``make eco`` (the SAT proofs above were made by hand
on the patch script's own netlist model, and one of them passed on a wrong
netlist); sign-off's equiv and rtl checks and ``make equivalence-eco1`` are
the flow's proofs. The search's random patterns remain its weakness: a move
can still agree on every pattern and be wrong, and only those proofs catch
it. The project's own scripts (flat timing, crossing skew, clock targets,
scan shift, the four-state run, metrics, IR spread) were not run on the
ECO's layout. ``make handoff-check`` was not run on the ECO's hand-off.

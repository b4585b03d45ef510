cts_channel: placement at the derived size
==========================================

The first placement (``cts_channel-place-1``) left the core a third full, so
the outline was derived again from the first synthesis. We keep the placed
cell area of that run (5,111 um2) and the two SRAMs (722 um2), allow about 8%
growth of the cells to routing, and aim at 64% of the core as sign-off counts
it (cells, taps and macros over the core):

(5,111 x 1.08 + 722) / 0.64 = 9,750 um2

The core keeps the platform's margin of four rows inside the die. Both die
sides are whole multiples of the site, the rows and the M3 to M5 track pitches
(0.432 um across, 2.16 um up), so that a copy placed on that grid at the top
keeps its rows and pins on the top's grid, mirrored or not. That gives a die of
51.84 x 196.56 um and a core of 49.68 x 194.40 um (9,658 um2). The SRAMs stay
against the west core edge facing east, the PHY pins on the south edge, the
``unit_`` pins low on the east side with ``req_`` above them, and ``clk_core``
in the middle of the north edge, all scaled to the new outline.

The same run added one setup repair after detailed placement (the flow's
``3_6_place_repair_timing`` step), whose database then stands as the placed
one. It was added for the top, where it was needed (``cts_group-place-1``),
and runs on both levels so that they are built alike.

Results
-------

From ``place/summary.txt`` and ``flow/check_floorplan.py``, slow corner,
placement parasitics, ideal clocks:

=============================== ================ ================
figure                          place-1          place-2
=============================== ================ ================
die (um)                        72 x 226         51.84 x 196.56
core (um2)                      15,633           9,658
cell area (um2)                 5,111            5,031
utilization, sign-off's count   37.3%            59.6%
clk_core WNS (ps)               +41.6            +34.7
clk_ch WNS (ps)                 +386.4           +390.0
phy_clk WNS (ps)                +481.4           +469.8
=============================== ================ ================

Before the setup repair the new outline gave +25.2 ps on clk_core. The
floorplan check passes::

    note: utilization 59.6% (5031 um2 of cells and 722 um2 of macros in 9658 um2 of core)
    note: u_die_tracker.u_queue_even.u_macro: pin edge E (FN) faces 1051 cells
    check_floorplan cts_channel: PASS (0 misses)

The check now counts utilization as sign-off does. Before, it divided the
cells alone by the core outside the SRAMs, which read 34.3% for place-1.

Worst paths
-----------

The worst clk_core paths end in the die tracker's event FIFO
(``plane_count[80]`` to ``event_fifo[3][11]``, +34.7 ps) and in the arbiter's
key registers (``window_entry_q`` to ``die_key_q``, +38.5 ps). The clk_ch
side is led by the reset synchronizer's 400 ps bound (+390 ps) and by
``phy_cmd_ready`` into the burst sequencer (+495 ps). No path needs an RTL
change.

Not checked
-----------

Hold, the clock tree, routing and IR drop were not run. The utilization after
routing, which the 64% target is about, is still an estimate.

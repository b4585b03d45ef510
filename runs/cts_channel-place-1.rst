cts_channel: first placement
============================

The partition was synthesized from the first complete RTL (``DIES`` = 16) and
placed in the planned 72 x 226 um die with the two queue SRAMs against the
west edge of the core, mirrored so their pins face east into the logic. Setup
at the slow corner is met at placement with ideal clocks. The run decided one
thing: the partition is about half the size the floorplan was drawn for, so
the core is only a third full.

Size
----

=========================== ============== ==============
figure                      plan           this run
=========================== ============== ==============
cells after synthesis       60,000         32,659
flops                                      5,847
clock gates                                32
cell area after synthesis   8,400 um2      4,420 um2
cell area after placement                  5,111 um2
core utilization (placed)   64%            34.3%
=========================== ============== ==============

Placed utilization is the area of the standard cells (scan flops, taps and
repair buffers included) over the core less the two SRAMs, as
``flow/check_floorplan.py`` measures it. The floorplan check fails on it::

    note: utilization 34.3% (5111 um2 of cells in 14911 um2 of core outside macros)
    MISS: utilization 34.3% is outside 64 +/- 5%

For 64% with the usual 8% growth to routing, the core would be about
(5,111 x 1.08) / 0.64 + 722 + 900 (SRAM keep-outs) = 10,250 um2, for example
72 x 142 um. The outline is derived again in the specification from these
counts. Until then the die stays at 72 x 226 um.

Timing
------

Slow corner, placement parasitics, ideal clocks, from ``place/summary.txt``:

========== ======== ======== =========
clock      WNS (ps) TNS (ps) failing
========== ======== ======== =========
clk_core   +41.6    0        0
clk_ch     +386.4   0        0
phy_clk    +481.4   0        0
========== ======== ======== =========

The worst clk_core paths are the arbiter's 16-to-4 compare
(``u_deadline_arbiter.die_key_q`` to ``group_entry_q`` and ``group_key_q``,
+47 to +62 ps) and the top's slot credit input (``slot_page_free`` to
``page_credits``, +41.6 ps). No path needs an RTL change at this stage.

Not checked
-----------

Hold, clock tree, routing and IR drop were not run. Sign-off's early run on
the placed DEF passed lock, placement (taps), exceptions and constrained, and
failed sdc, because the partition's sign-off configuration has no
``[[timing.port]]`` entries for its budgets and the SDC derates the SRAMs'
early check time by 10%, which sign-off reads as a derate that helps.

cts_channel: shift hold, scan enable tree and the 64% size
==========================================================

The whole sign-off of the routed partition of the day before (run
``cts_channel-signoff-whole-0``, commit ``3f2db31``) failed five checks:

=============== =====================================================================
check           what failed
=============== =====================================================================
structure       9 lockup latches not listed, ``cfg_tick`` unread
crossings       ``rst_n`` into the reset synchronizers not listed
slack           hold in ``shift`` at SS, TT and FF, -37.4 ps at SS, 57 endpoints,
                ``phy_rd_data[16]`` to ``u_burst_sequencer.beat_data[16]``
electrical      13 ``SE`` pins at 0.3207 ns against 0.32 ns in both modes at SS
gatesim         all 24 runs: an RTL assertion of ``cts_reassembly`` fired at 0 ns
=============== =====================================================================

Shift hold
----------

In ``shift`` the divided registers take ``scan_clk`` through the divider's
bypass leg. The tree builder had hung the leg three buffers below the root,
so the divided registers came 76 ps after the core registers, and PHY read
data launched at the ports' reference (the core registers' mean arrival) met
them too early::

    clkbuf_leaf_0_clk_core/Y        0.1359
    u_clk_ch_divider.u_bypass0/Y    0.1622
    u_clk_ch_divider.u_mux/Y        0.2107
    u_burst_sequencer.beat_data[16]/CLK  0.4499   (core registers: 0.3734)
    slack -0.0374 (VIOLATED)

The fix has three parts: after the tree the divider registers and the
bypass leg are moved back onto the net that feeds the pad chain; the bypass
buffers take the cell whose pair matches the divider register and inverter
(``HB3xp67``, 110.2 ps against 111.6 ps at SS); and the partition repairs
hold in ``shift`` after ``func`` at the tree step.

Scan enable
-----------

The enable had been left to the design repair, which built a chain of
rebuffered inverters with up to 28 ``SE`` pins on a ``BUFx3``. The stitch
step now builds a tree by location, 20 flops to a ``BUFx4`` and 10 buffers a
level above (327 buffers in 3 levels), kept ``dont_touch``.

Size
----

Run ``cts_channel-route-3`` took the same flow at 51.84 x 196.56 um and
routed at 60.10% (``make metrics-utilization``). The die for 64% at that
height is 49.24 um wide, so this run is 49.248 x 196.56 um:

============================= ================== ==================
figure                        route-2 (51.84 um) route-4 (49.248 um)
============================= ================== ==================
utilization after routing     60.4%              63.98%
cells                         36,499             36,352
GRT overflow                  0                  3 tracks, 3 edges
router DRC                    0                  0
flow setup WNS, SS            +16.0 ps           -1.6 ps
sign-off setup, SS            +29.7 ps           met (42 of 42 items)
sign-off hold, shift          -37.4 ps           met
clk_core insertion, SS        401 mean, 412 max  388 mean, 409 max
clk_core spread, SS           17.9 ps            41.9 ps
============================= ================== ==================

The flow's own report reads setup 1.6 ps short at SS, and sign-off's slack
check, run on the same files (``signoff run --only slack,electrical``, run
``cts_channel-signoff-slack-4``), passes all 42 items. The spread of the
core registers grew to 41.9 ps in the narrower die, within the 60 ps limit
in a partition.

The whole sign-off of this layout (run ``cts_channel-signoff-whole-1``)
passes every check but gatesim, where the bench's PHY model judged
``phy2_cmd_valid`` against ``phy2_rst_n`` at 0 ns from a random start (12 of
24 runs, synthesized netlist only). The PHY model now judges that rule only
after the first release of the PHY reset.

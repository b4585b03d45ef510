cts_group: reset synchronizer, M8, the divider's buffer and the ECO's hold margin
==================================================================================

With the balanced partition (``cts_channel-route-9``) the partitions'
registers came 60 ps earlier, the top's tree was rebuilt around them, and
run ``cts_group-route-11`` missed setup by 13.7 ps after the routed ECO::

    u_core_reset_sync.stage2/CLK                0.7311
    5 inverters and 6 buffers of the reset tree
    u_clk_dec_divider.g_ratio4.u_state0/D       1.0008   required 0.9864

The divider is clocked at the root (152 ps), the synchronizer deep in the
tree, and the synchronizer stood in the middle of the die. A region now
keeps the synchronizer beside the divider. The whole sign-off of the top
before it (run ``cts_group-signoff-whole-2``, on ``cts_group-route-10``) had
also failed IR at both rails (VDD 2.37%, VSS 3.16% at the partitions'
centres, limit 2%): the six-row via stacks had cut the cuts under the
partitions to 60%. The M8 straps became 0.6 um every 5 um, four times the
stacks.

=============================== ============= ============= ============= =============
figure                          route-11      route-12      route-13      route-14
=============================== ============= ============= ============= =============
change                          balanced      reset region, divider       ECO hold
                                partition     M8 0.6/5 um   buffer, ECO   margin 10 ps
                                                            hold 15 ps
router setup before the ECO     -28.6 ps      -76.5 ps      -38.7 ps      -38.7 ps
router setup after the ECO      -13.7 ps      +10.9 ps      -12.8 ps      -12.0 ps
sign-off slack                  not run       hold -14.0 ps not run       met
sign-off electrical             not run       slew 0.3405   not run       met
                                              ns at the
                                              divider
=============================== ============= ============= ============= =============

In ``cts_group-signoff-slack-11`` (route-12) the FTL inputs missed hold by
2.5 ps in func and 14 ps in shift, and the clk_dec divider's clock pins had
a 340 ps edge against 320 ps, because the root net's driver stood apart
from them. The divider's registers and bypass leg now hang on a BUFx12f of
their own. A hold margin of 15 ps in the ECO then cost two FTL paths 14 ps
of setup (route-13). With 10 ps (route-14) the router's own report still
reads -12.0 ps at two FTL paths, and sign-off's slack and electrical checks
pass in both modes at SS, TT and FF (``cts_group-signoff-slack-12``).

The global route of route-14 overflows 114 tracks on 108 edges, 112 of
them on M6, with the tightest area in the centre column at (144, 49) um
(104% of what detailed routing can fill). Route-5, with M8 every 20 um,
overflowed 45 tracks. The detailed router finished without a violation.

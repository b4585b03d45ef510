cts_group: partitions on the root, and hold in shift left to sign-off
=====================================================================

Run ``cts_group-route-3`` of the day before had its registers at 816 ps mean
from the ``clk_core`` port (target 650) and one ``clk_dec`` divider register
off the root (hold -10.8 ps at FF). The partitions' clock pins had been put
behind the pad chain with the top's own registers, so the tree lifted the
top's registers to the partitions' pin arrival plus their 400 ps inside.

Run ``cts_group-route-4`` kept the partitions' pins on the root, ahead of the
pad chain, moved both divider registers and the bypass leg back to the root
after the tree, and repaired hold in ``shift`` as the partition does. Setup
then failed badly:

============================ =============== ===========================================
clock                        WNS at SS (ps)  worst path
============================ =============== ===========================================
``clk_core``                 -133.7          ``u_reassembly.g_ring[6].load_q[3]`` to
                                             ``meta_q[10]``, 912 ps of data through
                                             rebuffer and load_slew chains
``phy0_clk`` to ``phy3_clk`` -66            ``u_channel0/phy_cmd_line[6]`` to the port,
                                             through ``hold34756``
============================ =============== ===========================================

The hold repair in ``shift`` had added 2,084 buffers at the top, among them
buffers on the PHY feed-throughs, whose ``func`` budget leaves 60 ps to the
top. The global-route repair then found 868 endpoints short of hold and added
5,891 more buffers (12,663 in all), and the congestion they caused lengthened
the data paths. Run ``cts_group-route-5`` repairs hold in ``func`` only at the
top (``SHIFT_HOLD_REPAIR = 0``):

============================ ============== ==============
figure                       route-4        route-5
============================ ============== ==============
setup WNS, SS (worst clock)  -133.7 ps      +6.2 ps (``phy2_clk``)
``clk_core`` setup, SS       -133.7 ps      +33.6 ps
hold, FF (worst clock)       +7.5 ps        +7.5 ps
hold buffers, tree step      6,754          4,670
hold buffers, global route   5,891          3,715
cells                        63,278         58,867
GRT overflow                 29 tracks      45 tracks
router DRC                   0              0
============================ ============== ==============

Insertion delay from the ``clk_core`` port of the top's registers, at SS, from
``make timing-cts_group``::

    clock      sinks     corner  count     min_ps    mean_ps     max_ps  spread_ps
    clk_core   registers slow    13597      555.5      579.9      650.0       94.5
    clk_core   dividers  slow        2      127.5      127.5      127.5        0.0
    clk_core   srams     slow        9      607.0      643.9      676.2       69.3
    clk_dec    registers slow      556      519.5      526.3      536.8       17.3

The mean fell from 816 to 580 ps, and the latest register stands at the
650 ps target. The partitions' pins see ``clk_core`` at 213 to 243 ps (SS,
late), so their registers come at about 600 to 650 ps. Hold in ``shift`` at
the top is left to the whole sign-off to judge. The global-route overflow
(45 tracks on 40 edges) was cleared by the detailed router without a DRC.

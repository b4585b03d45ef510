cts_channel: clock tree, routing and GDS
========================================

The placed partition (with its scan chains stitched) was taken through the
clock tree, global and detailed routing, filler cells and the GDS merge with
``make final-cts_channel``, and its routed views were written with
``make views-cts_channel``. Each stage took 10 to 25 s on 4 threads.

Clock tree
----------

The divider's state flop stays alone on the ``clk_core`` root with the bypass
leg, and every other sink moves behind a chain of ``BUFx4`` pad stages. The
chain length comes from the delays measured in the same session, with a
40 ps edge at the flop's clock pin and the mux driving one root buffer:

====== ======================== ============== ====================
corner divider and mux (ps)     one stage (ps) five stages (ps)
====== ======================== ============== ====================
SS     140.3                    28.7           143.5
FF     71.7                     14.6           72.8
====== ======================== ============== ====================

The two bypass buffers of the divider were no longer in the placed netlist,
because the flow's buffer removal before global placement had taken them out.
The clock tree hook puts them back under their own names and keeps them with
``set_dont_touch``. The SRAM clock pins are taken off before the tree and hung
afterwards one level above the nearest register leaf, each behind a buffer of
its own, so that an SRAM stands in for a leaf buffer instead of loading one.

Insertion delay from the ``clk_core`` port, extracted, from
``final/latency_*.txt`` (``make timing-cts_channel``)::

    clock      sinks     corner  count     min_ps    mean_ps     max_ps  spread_ps
    clk_ch     registers slow      412      389.8      393.2      396.2        6.4
    clk_core   registers slow     5434      394.5      400.9      412.3       17.9
    clk_core   dividers  slow        1       40.4       40.4       40.4        0.0
    clk_core   srams     slow        2      426.6      429.3      431.9        5.3
    clk_ch     registers fast      412      205.8      211.8      217.4       11.6
    clk_core   registers fast     5434      218.5      224.8      233.5       15.0
    clk_core   dividers  fast        1       22.4       22.4       22.4        0.0
    clk_core   srams     fast        2      236.3      239.3      242.3        6.0

The divided registers therefore sit 8 ps (SS) and 13 ps (FF) ahead of the
mean of the core registers, against the 60 ps allowed at a crossing, and the
spread over both clocks' registers is 22.5 ps at SS and 27.7 ps at FF. Both
trees stay well under the 650 and 765 ps targets. The SRAMs come 17 to 29 ps
after the mean of the core registers. The offset in mode ``shift``, where the
two bypass buffers stand in for the divider, was not measured.

Routing
-------

The first global route stopped with ``DRT-0073``, because the SRAMs' M4 pins
were off the 48 nm track grid::

    [ERROR DRT-0073] No access point for u_die_tracker.u_queue_odd.u_macro/rd_out[0] (fakeram7_128x64).
    248 pins have none (... FN: 2 ...)

An SRAM's pins are on tracks only when its origin is 4 plus a multiple of 8
rows above the core edge, so the macro placement now snaps to that 2.16 um
grid (both SRAMs moved up by 1.08 um). Global routing then had no overflow,
at 34% use of M2 to M5, and found no antenna violations. Detailed routing
ended with 0 violations. The platform has no metal fill rules, so only filler
cells were placed.

Results
-------

Timing by capturing clock from ``make timing-cts_channel`` (extracted
parasitics, one corner a session, mode ``func``):

=========== ====== =========== =========== ============
clock       corner WNS (ps)    TNS (ps)    hold (ps)
=========== ====== =========== =========== ============
clk_core    SS     +18.4       0           +24.0
clk_ch      SS     +198.4      0           +41.6
phy_clk     SS     +382.8      0           +151.2
clk_core    FF     +197.2      0           +9.2
clk_ch      FF     +289.0      0           +11.9
phy_clk     FF     +654.8      0           +37.8
=========== ====== =========== =========== ============

=================== ============== ===============
figure              placed         routed
=================== ============== ===============
clk_core WNS SS     +45.7 (ideal)  +18.4
cell area (um2)     5,635          5,962
cells               about 36,600   36,499
clock buffers       0              468
hold buffers        0              726 + 480
router violations   -              0
=================== ============== ===============

The layout was then routed again with a 10% slew margin on the design
repair (see below), which moved it little:

=================== ============ ============
figure              route-1      route-2
=================== ============ ============
clk_core WNS SS     +18.4        +16.0
clk_core hold FF    +9.2         +9.4
clk_ch hold FF      +11.9        +11.4
crossing offset SS  7.7 ps       6.5 ps
crossing offset FF  13.0 ps      12.3 ps
design area (um2)   5,962        5,961
router violations   0            0
=================== ============ ============

Sign-off
--------

``signoff run signoff/cts_channel.toml --only slack,electrical`` was run
twice, first on a routed layout made before the scan chains were stitched
and then on the layout above (208 s). The second gave::

    fail hold/shift/SS: -0.038984 ns (at least 0), phy_rd_data[16] to u_burst_sequencer.beat_data[16]$_DFF_P_/D; 58 of 11846 endpoints miss, by 1.164 ns in all
    fail slew/func/SS: 3 pins over; worst u_die_tracker.g_die[1].window_entry_q[2][35]$_DFFE_PP_/SE 0.3203 ns (at most 0.32)
    figures: period_ns=0.8333 setup_slack_ns=0.027461 hold_slack_ns=-0.038984

Setup passed in both modes at every corner. The hold misses are all in mode
``shift``, on PHY inputs into the burst sequencer, which the flow never
repairs because it reads the ``func`` SDC alone. Sign-off's path shows why
they miss by this much. The tree builder hung the bypass leg three buffers
below the root, so in ``shift`` the divided registers are clocked at 447 ps
against 369 ps for the core register that the input budget refers to::

    0.2113 ^ u_clk_ch_divider.u_mux/Y (AO22x2_ASAP7_75t_SL)
    0.4475 ^ u_burst_sequencer.beat_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3693 ^ u_die_tracker.g_die[9].window_entry_q[3][30]$_DFFE_PP_/CLK

The slew misses are on leaves of the ``scan_en`` net, 0.3 ps over the
limit. Route-2 gave the design repair a 10% slew margin (``SLEW_MARGIN``),
and its sign-off run (194 s) shows that the repair does not reach that net::

    fail slew/func/SS: 13 pins over; worst u_die_tracker.g_die[1].window_entry_q[2][26]$_DFFE_PP_/SE 0.3207 ns (at most 0.32)
    fail hold/shift/SS: -0.037435 ns (at least 0), phy_rd_data[16] to u_burst_sequencer.beat_data[16]$_DFF_P_/D; 57 of 11846 endpoints miss
    figures: period_ns=0.8333 setup_slack_ns=0.029687 hold_slack_ns=-0.037435

The ``scan_en`` tree needs its own buffering, and hold in ``shift`` its own
repair. Both are open, and the whole sign-off was not run.

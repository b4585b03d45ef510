cts_group: clock tree, routing and GDS with the routed partitions
=================================================================

The top was taken from placement to GDS with ``make final-cts_group``. Its
stages after placement time the partitions by the routed partition's views
(``build/cts_channel/views``, one Liberty per corner), and the GDS merge
takes the routed partition's own GDS. The clock tree took 33 s, global route
23 s, detailed route 16 s and the finish with the merge 31 s, on 4 threads.

Clock tree
----------

The same hook as in the partition pads the core side behind the
``clk_dec`` divider. The divider and mux measured 139.1 ps at SS and 70.9 ps
at FF, so five ``BUFx4`` stages (143.5 and 72.8 ps) stand below the tap. The
nine SRAM clock pins hang on the register tree. The partitions' clock pins
are sinks whose insertion delay the tree builder reads from the views, so
the tree delivers ``clk_core`` to them early (388 ps at SS against about
816 ps at the top's registers).

Insertion delay from the ``clk_core`` port, extracted, from
``final/latency_*.txt``::

    clock      sinks     corner  count     min_ps    mean_ps     max_ps  spread_ps
    clk_core   registers slow    13602      791.5      816.3      852.9       61.4
    clk_core   dividers  slow        2      432.4      627.8      823.2      390.8
    clk_core   srams     slow        9      827.6      850.6      878.6       51.0
    clk_dec    registers slow      556      796.7      801.1      819.0       22.3
    clk_core   registers fast    13602      439.5      456.9      474.2       34.7
    clk_dec    registers fast      556      426.4      429.7      436.5       10.1

The divided registers sit 15 ps (SS) and 27 ps (FF) ahead of the mean of the
core registers, within the 60 ps allowed at a crossing. The insertion delay
misses its targets (816 ps against 650 for ``clk_core``, 801 against 765 for
``clk_dec``), because the top's registers are balanced against the
partitions' own 400 ps or so behind their pins. Only one of the two divider
flops stayed at the root (432 ps). The tree builder put the other one
(``u_state1``) on the register tree at 823 ps, which this run did not
correct. The skew across the hierarchy was not measured by flat timing.

Routing
-------

The first detailed route stopped with ``DRT-0073`` on the north-edge M5
pins of the mirrored copies::

    [ERROR DRT-0073] No access point for u_channel2/scan_out[0] (cts_channel).
    40 pins have none (cts_channel/clk_core FN: 2, cts_channel/rst_n FN: 2, ...)

The partition is a whole number of 48 nm M5 tracks wide, so mirroring puts
its M5 pins half a track off the top's tracks. P2 and P3 were first moved
24 nm east, which the layout check refused because it takes them off the
site grid, and now stand 0.216 um east of the 0.432 um grid (four sites and
four and a half tracks). Global routing then left an overflow of 38 tracks
on a few gcell edges of M2, M4 and M6 (17.9% use overall) and found no
antenna violations, and detailed routing ended with 0 violations. The drop
analysis of the final report read 10.6 mV at worst on VDD.

Results
-------

Timing from ``make timing-cts_group`` (extracted parasitics, one corner a
session, mode ``func``):

=========== ====== =========== =========== ============ =============
clock       corner WNS (ps)    TNS (ps)    hold (ps)    hold TNS (ps)
=========== ====== =========== =========== ============ =============
clk_core    SS     +26.9       0           -31.0        -270.8
clk_dec     SS     +133.1      0           +9.1         0
clk_ch0..3  SS     +66.2       0           +42.9        0
phy0..3_clk SS     +8.0        0           +22.0        0
dec_clk     SS     +1,081.3    0           +74.6        0
clk_core    FF     +191.4      0           -13.3        -107.5
clk_dec     FF     +205.4      0           +14.1        0
clk_ch0..3  FF     +89.9       0           +24.8        0
phy0..3_clk FF     +33.1       0           +7.8         0
dec_clk     FF     +1,405.5    0           +31.9        0
=========== ====== =========== =========== ============ =============

The hold misses are the FTL inputs into ``u_ftl_response.out_head``, whose
registers are clocked later than the register that the input budget refers
to (582 against 493 ps at FF at global route). Their setup leaves no room for delay, so the repair stopped at
-26.7 ps at global route with 4,413 hold buffers.

=================== ============== ===============
figure              placed         routed
=================== ============== ===============
clk_core WNS SS     +47.4 (ideal)  +26.9
clock buffers       0              872
hold buffers        0              5,102 + 4,413
design area (um2)   -              63,072 (74%)
router violations   -              0
=================== ============== ===============

Later layouts
-------------

Route-2 gave the design repair a 10% slew margin (``SLEW_MARGIN``) on both
levels, with the top on the partition's new views. Route-3 then moved P2 and
P3 from 24 nm to 0.216 um east of the grid, because the layout check refused
the first offset. Route-3 is the layout now in ``build/cts_group/final``:

=================== ============ ============ ============
figure              route-1      route-2      route-3
=================== ============ ============ ============
clk_core WNS SS     +26.9        -0.2         +11.1
clk_core WNS FF     +191.4       +200.0       +184.8
clk_core hold SS    -31.0        +5.9         +4.4
clk_core hold FF    -13.3        -10.8        -10.8
clk_dec hold SS     +9.1         -6.5         +33.8
hold TNS, worst     -270.8       -156.7       -10.8
GR overflow         38           39           21
router violations   0            0            0
design area (um2)   63,072       62,923       62,701
=================== ============ ============ ============

Route-3 meets setup at both corners and misses hold at one endpoint, the
divider's own second state flop::

    u_clk_dec_divider.g_ratio4.u_state1/D (DFFHQNx1_ASAP7_75t_R)  446.43  435.66  -10.77 (VIOLATED)

The tree builder moved that flop off the root onto the register tree, so it
is clocked about 370 ps after ``u_state0``, which feeds it. Its insertion
delay in route-3 (``final/latency_*.txt``)::

    clock      sinks     corner  count     min_ps    mean_ps     max_ps  spread_ps
    clk_core   registers slow    13602      765.5      793.9      818.7       53.2
    clk_core   dividers  slow        2      449.7      635.0      820.3      370.5
    clk_dec    registers slow      556      786.5      799.8      811.0       24.5
    clk_core   registers fast    13602      430.9      450.9      470.8       39.8
    clk_dec    registers fast      556      425.1      433.6      441.0       15.9

The divided registers sit 6 ps after (SS) and 17 ps before (FF) the mean of
the core registers. Keeping both divider flops at the root is open, and the
top was not taken to sign-off.

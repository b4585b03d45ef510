Integration notes
=================

``cts_group`` goes into the controller as one hard block of 395.712 x 212 um
(the outline fixed at RTL freeze, ``spec.rst``). It holds the channel-group
top, its four ``cts_channel`` partitions and 17 SRAMs, and it shows the chip
one functional clock input, one supply pair on M9, and every wide interface
on its south edge. What the ports do is specified in ``interface.rst``, and
the derivation of every budget is in ``constraints.rst``.

Figures that depend on the layout stand in tables that name their run. They
come from the final layouts of runs ``cts_channel-route-12`` and
``cts_group-route-34``, built from commit ``6f7dbe6``, and they will change
when a later run replaces those layouts. Coordinates are in um from the
block's south-west corner, in the block's own R0 orientation.

Release 1.2 carries Functional ECO 1 on the top (``eco/``). Its interface is
``interface.rst`` with ``eco/3-spec.patch`` applied: a LINE or PAGE for a
channel whose ``CHANNEL_ENABLE`` bit is 0 is answered with REJECT 5
(DISABLED), and while any bit is 0 a request that finds the request table
full is answered with REJECT 6 (TABLE_FULL) instead of holding the link. The
firmware rule of release 1.1, to enable a channel again before its requests
fill the table, is gone; the FTL must instead count its answers by host tag,
since an ingress REJECT may come after the RELEASE of its register. The
ECO changes no pin, no partition and no clock, so the notes below hold for
both releases.

Release 1.3 widens each partition's M5 supply straps, which are its supply
pins, from 0.12 to 0.312 um, on the same 5.4 um pitch, and carries ECO 1 on
the new top (run ``release-1.3-signoff-2``). The partition's other pins, its
outline, the top's outline, pins and grid are unchanged.

Release 1.4 gates the clocks of the SRAMs and of most register banks and
carries ECO 1 on the new top (run ``release-1.4-signoff``). The pins, the
outlines, the supply grid and the clocks seen at the ports are unchanged.

Release 1.4.1 keeps release 1.4's layouts of both levels byte for byte and
replaces ECO 1's patch with one whose every change is proved, signed off in
run ``release-1.4.1-signoff`` (``runs/eco1-2.rst``). Its hand-off SDCs of
mode shift hold the clock gates' test pins at 0 (below).

Outline and pins
----------------

Each signal pin is a 0.024 x 0.084 um rectangle on M5 that touches the
edge (y = 0 to 0.084 on the south edge, 211.916 to 212 on the north edge).
Within a group the pins sit 0.096 um apart, two M5 pitches, so the chip
reaches each of them on M5 straight from outside the outline. The east and
west edges carry no pins. The south edge holds 1,047 pins in the order of the
back-end strip: PHY0, PHY1, decoder bus, PHY2, PHY3, FTL link.

Pin centres in run ``cts_group-route-34``:

=========== ====== ======== ============================== ============================
group       edge   out / in first pin, x                   last pin, x
=========== ====== ======== ============================== ============================
PHY0        south  17 / 66  ``phy0_clk`` 39.852            ``phy0_rd_valid`` 47.724
PHY1        south  17 / 66  ``phy1_clk`` 99.468            ``phy1_rd_valid`` 107.340
decoder bus south  550 / 1  ``dec_clk`` 145.068            ``dec_data[511]`` 197.868
PHY2        south  17 / 66  ``phy2_clk`` 240.012           ``phy2_rd_valid`` 247.884
PHY3        south  17 / 66  ``phy3_clk`` 299.148           ``phy3_rd_valid`` 307.020
FTL link    south  34 / 130 ``ftl_req_valid`` 354.060      ``ftl_rsp_data[31]`` 369.708
reset, test north  0 / 13   ``rst_n`` 191.820              ``scan_in[7]`` 192.972
clock       north  0 / 1    ``clk_core`` 197.484
scan out    north  8 / 0    ``scan_out[0]`` 230.316        ``scan_out[7]`` 230.988
=========== ====== ======== ============================== ============================

Within each group the pins run from west to east in this order:

* PHY n: ``phyN_clk``, ``phyN_rst_n``, ``phyN_cmd_die[0:3]``,
  ``phyN_cmd_line[0:7]``, ``phyN_cmd_plane[0:1]``, ``phyN_cmd_ready``,
  ``phyN_cmd_valid``, ``phyN_rd_data[0:63]``, ``phyN_rd_valid``.
* decoder bus: ``dec_clk``, ``dec_valid``, ``dec_credit``, ``dec_tag[0:35]``,
  ``dec_data[0:511]``.
* FTL link: ``ftl_req_valid``, ``ftl_req_ready``, ``ftl_req_data[0:127]``,
  ``ftl_rsp_valid``, ``ftl_rsp_ready``, ``ftl_rsp_data[0:31]``.
* reset and test: ``rst_n``, ``rst_dec_n``, ``test_mode``, ``scan_en``,
  ``scan_clk``, ``scan_in[0:7]``.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

Inside the outline the top routes signals on M2 to M7 (clock nets from M4),
has its cell rails on M1 and M2 and straps on M5, and keeps M8 and M9 for the
power mesh. The partitions route and strap up to M5. The block therefore uses
every metal layer of the kit up to M9, and its LEF obstructs M1 to M9 over
the whole outline, so no chip wire can cross it. Only the kit's Pad layer
above M9 is left free. The cells stand in a core inset by about 1.1 um from
each edge (``CORE_AREA`` in ``flow/cts_group/config.mk``). The DEF has no
placement or routing blockage and the LEF no halo, and the specification sets
no keep-out outside the outline, so the spacing to neighbouring blocks
follows the chip's own rules.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical M9 straps of the top's mesh, and the chip's grid lands on them.
Under M9 the mesh has horizontal M8 straps, which drop through via stacks
onto the top's M5 straps, the SRAMs' straps and each partition's M5 straps
(``flow/cts_group/pdn.tcl``). Each VSS strap has a VDD strap 2.6 um east of
it (1.6 um straps with 1.0 um between them), and the pairs repeat every
20 um. Each M9 strap is a pin in the LEF and the DEF, and the chip's grid
should reach all of them.

Straps in run ``cts_group-route-34``:

===== ===== ===== ========== ========================= ======= ====================
net   layer count width (um) centres (um)              pitch   use
===== ===== ===== ========== ========================= ======= ====================
VSS   M9    20    1.6        x = 5.08 to 385.08        20      pins, y = 1.071 to
                                                               210.879
VDD   M9    20    1.6        x = 7.68 to 387.68        20      pins, as VSS
VSS   M8    42    0.6        y = 3.08 to 208.08        5       inside, not pins
VDD   M8    42    0.6        y = 4.68 to 209.68        5       inside, not pins
===== ===== ===== ========== ========================= ======= ====================

The specification allows a static drop of 3% per rail and shares it between
the levels, because their drops add: 2.0% for the top, from the M9 straps to
the top's cells and to each partition's M5 supply pins, and 1.0% for a
partition, from those pins to its cells. That split uses the whole 3% inside
the block, so whatever the chip's grid drops before the M9 straps is outside
it and must be budgeted by the chip. Both levels meet their share in
sign-off from release 1.3 on, and the project's own check ``make ir-spread``
adds the two levels' drops; the figures stand in the README's table of
targets.

Power
-----

Power is sign-off's, on the final netlists with extracted wires, at TT and
the signed-off period, with the activity of the testbench's sustained
workload (``+test=workload``, 8.29 us). Leakage at SS comes from
``flow/common/leakage_report.tcl`` on the same netlists. Figures of run
``release-1.4-signoff``:

=================================== ================ ===================
figure                              ``cts_channel``  ``cts_group``, with
                                                     the four partitions
=================================== ================ ===================
total at the workload, TT           6.57 mW          69.5 mW
cells (logic, registers, tree)      3.28 mW          9.56 mW (the top's
                                                     own)
SRAMs, from their abstract model    0.29 mW          7.71 mW
SRAMs, the specification's figures  3.0 mW           26.0 mW
leakage at SS                       0.41 mW          3.39 mW
=================================== ================ ===================

The SRAMs' dynamic power rests on their abstract model, which charges clock
energy at every edge of the macro's clock pin; each SRAM's clock is gated by
its access, so the model's figure follows the access rate of the workload,
and another workload gives another figure. The specification's fixed
figures per SRAM (1.5 mW for ``fakeram7_128x64``, 3.0 mW for
``fakeram_256x128``, 2.0 mW for ``fakeram_256x64``) are added on top and
stand in the IR figures too. Leakage at SS is about seven times that at TT
for the cells; the SRAMs' views give one leakage figure at every corner.

Clocks
------

``clk_core`` is the only functional clock input. The SDC defines it at the
pin with a period of 833.3 ps, and its 25 ps of setup and 8 ps of hold
uncertainty are the only allowance for jitter in the block's timing. The SDC
gives no source latency and no clock transition, so the block's timing starts
at its own pin. Like every input, the pin is timed as driven by a
``BUFx4_ASAP7_75t_L``, so the chip should deliver an edge at least that sharp
into the pin's load, with pulses no narrower than the limits of the timing
view. In the SS view of run ``cts_group-route-34`` (the pulse limits over the
view's range of input edges):

=================== ======================
``clk_core`` pin    value
=================== ======================
capacitance         7.81 fF
minimum high pulse  158.1 to 180.1 ps
minimum low pulse   230.1 to 263.4 ps
minimum period      800.5 ps
=================== ======================

The block's registers see ``clk_core`` after the block's own insertion
delay, and the FTL and test port budgets count from the mean clock arrival of
the top's registers, not from the pin. The registers at the far end of the
FTL link must therefore be clocked at the same moment as the block's
registers, so the chip's tree should deliver ``clk_core`` to the pin early
by the block's insertion delay. The timing views carry it on ``clk_core`` as
``min_clock_tree_path`` and ``max_clock_tree_path`` for each corner. The
insertion delay at SS and FF and the skew across the hierarchy are in the
README's table of targets (from ``make clock-targets``). Both meet their
targets at SS and FF: at SS ``clk_core`` reaches its latest register
577.2 ps after the pin (650 allowed) and the skew across the hierarchy is
84.4 ps (120 allowed).

``scan_clk`` (10 ns) is used only with ``test_mode`` at 1, where a clock mux
at the top puts it on the core root in place of ``clk_core``. It is not
defined in func.

Forwarded clocks
~~~~~~~~~~~~~~~~

========== ============================ =========== ===================================
clock      made from                    period (ps) data timed against it
========== ============================ =========== ===================================
phyN_clk   ``clk_core`` / 2 in          1,666.6     ``phyN_rst_n``, ``phyN_cmd_*`` out;
           ``u_channelN``, across the               ``phyN_cmd_ready``, ``phyN_rd_*`` in
           south strip
dec_clk    ``clk_core`` / 4 at the top  3,333.2     ``dec_valid``, ``dec_data``,
                                                    ``dec_tag`` out; ``dec_credit`` in
========== ============================ =========== ===================================

Both come out of the block's own dividers, which start on a ``clk_core``
edge when ``rst_n`` is released and stop low when it is asserted. Their phase
against ``clk_core`` is therefore set inside the block, and the PHY slices
and the decoder must take their clocks, or at least their phase, from these
pins and not from their own division of ``clk_core``. The block launches its
outputs on a rising edge of the forwarded clock and the far side samples them
at the next rising edge. The block samples its inputs at a rising edge. The
budgets below count from the forwarded clock's edge at the block's own pin,
so the far side's share covers both its wires, the clock's included.

Port budgets
------------

The table gives the share of each period that lies outside the block, as the
SDCs of ``constraints/cts_group/`` set it. For an input it covers the far
side's clock-to-output and the wire, and for an output the wire and the far
side's setup. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L`` and
outputs with a 10 fF load, so a chip that drives the pins more weakly
or loads them more must time them again.

=========================================== ========== ==================== ======== ======
ports                                       clock      outside, max / min   of the   mode
                                                       (ps)                 period
=========================================== ========== ==================== ======== ======
``phyN_*``, in and out                      phyN_clk   670 / 0              0.402    func
``dec_*``, in and out                       dec_clk    1,500 / 0            0.450    func
``ftl_*``, in and out                       clk_core   415 / 0              0.498    func
``scan_in``, ``test_mode``, ``scan_en``     clk_core   416.7 / 0            0.500    func
``scan_out``                                           not timed in func
every data port                             scan_clk   4,000 / 0            0.400    shift
``rst_n``, ``rst_dec_n``                               at most 400 to the            both
                                                       reset synchronizers,
                                                       no hold check
=========================================== ========== ==================== ======== ======

For example, ``phy0_cmd_valid`` settles at the pin no later than
1,666.6 - 670 - 50 = 946.6 ps after a rising edge of ``phy0_clk`` there, the
50 ps being the clock's setup uncertainty. The resets are asserted
asynchronously and reach only two-stage reset synchronizers, so their wires
are bounded instead of timed against a clock.

Resets
------

====================== ======================================== ==================
reset                  clears                                   minimum length
====================== ======================================== ==================
``rst_n``              everything but the credit counter:       4 ``clk_core``
                       dividers, time counters, queues,         cycles
                       tables, slots, configuration, and each
                       PHY slice through ``phyN_rst_n``
``rst_dec_n``          the decoder bus alone: ``dec_valid``     4 ``clk_core``
                       and the credit counter, and the          cycles
                       reassembly rewinds
====================== ======================================== ==================

The specification sets no order between the two resets. When both are
asserted, ``rst_n`` wins, and while a reset is asserted no port behind it
accepts a transfer. ``clk_core`` must run while ``rst_n`` is asserted,
because the dividers stop on a ``clk_core`` edge. After ``rst_n`` rises, ``ftl_req_ready`` rises no earlier than
3 ``clk_core`` cycles later, and each ``phyN_rst_n`` stays low until
``phyN_clk`` has run 8 cycles. In the RTL each domain releases ``rst_n``
through a ``cts_reset_sync`` of its own, and each divider takes the core
synchronizer's output through a run register of its own, so that its state
register sees it change only just after a ``clk_core`` edge. ``rst_dec_n`` is
combined with ``rst_n`` before its synchronizer into ``clk_core``, and has a
synchronizer of its own on ``dec_clk`` that clears ``dec_valid`` and sets the
credit counter. The ``dec_clk`` synchronizer of ``rst_n`` clears ``dec_valid``
as well, except in the ``clk_core`` cycle before a rising ``dec_clk`` edge.
There the divider's run register keeps the unit on the bus up to the edge, so
the decoder and the credit counter see the same unit.

The decoder must be reset by the same ``rst_dec_n`` that the block sees, and
it must accept a repeated unit after its reset, because the block sends again
each unit that the reset may have caught (``interface.rst``, *Resets*).
``rst_dec_n`` must be asserted at power-up with ``rst_n``, because only
``rst_dec_n`` sets the credit counter. Across ``rst_n`` alone the decoder
keeps its units and returns their credits when it likes, and the block counts
them, a unit that it takes at the edge just after ``rst_n`` falls included.

Scan
----

Each level has 8 chains, stitched by location after the first placement. A
top chain k runs through the top's own flops and then through chain k of
``u_channel0`` to ``u_channel3`` in turn, from ``scan_in[k]`` to
``scan_out[k]``. A lockup latch (``DLLx1``, open while its clock is low)
stands wherever a chain changes clock tree and where it leaves a level, so
``scan_out`` changes after the falling edge of ``scan_clk``. It is clocked
from the ungated root of the tree that it leaves, since every clock gate is
open in shift. The flops chain
through their ``QN`` output, so a chain with an odd number of flops delivers
its pattern inverted.

Chains in the scan reports of runs ``cts_group-route-34`` and
``cts_channel-route-12`` (``scan_chains.txt`` of each level's results):

===== ========== ============= ======= ================ ========
chain top flops  partition     length  lockup latches   inverted
                 flops (each)          (top + 4 x part)
===== ========== ============= ======= ================ ========
0     1,768      730           4,688   1 + 4 x 1        no
1     1,768      730           4,688   1 + 4 x 1        no
2     1,769      730           4,689   1 + 4 x 1        yes
3     1,768      731           4,692   1 + 4 x 1        no
4     1,768      730           4,688   1 + 4 x 1        no
5     1,769      730           4,689   1 + 4 x 1        yes
6     1,768      730           4,688   1 + 4 x 1        no
7     1,769      731           4,693   2 + 4 x 2        yes
===== ========== ============= ======= ================ ========

Shift mode has ``test_mode`` and ``scan_en`` at 1. ``test_mode`` puts
``scan_clk`` on the core root and each divider on its bypass leg, so every
register shifts on ``scan_clk``, and ``scan_en`` selects the scan input of
the scan flops through a buffer tree of its own. Both must be 0 in func. The SDCs
hold both as constants in each mode, so ``scan_en`` is a static control: no
capture or at-speed mode is constrained, and its change between shift and
capture is not timed by any delivered SDC. ``make scan-shift`` shifts a
pattern through all chains of the final netlists of both levels with
``clk_core``, ``rst_n`` and ``rst_dec_n`` held at 0, and sees it leave after
exactly the chain's length.

Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/<level>/``. The chip needs the top's set and, for the
partition's netlist and parasitics, the partition's. The table describes the
views of the layouts named above, read from the files that the rule copies
(``build/<level>/final/`` and ``build/<level>/views/``), since the hand-off
folder itself was not built from them. The corners are SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

============== ========================================== ==========================================
view           what it models                             what it leaves out
============== ========================================== ==========================================
GDS            the top, merged with the partition's own   The SRAMs (``fakeram_256x128``,
               GDS and the kit's L, R and SL cell         ``fakeram_256x64``, ``fakeram7_128x64``)
               layouts                                    are empty cells, because the kit has no
                                                          layout for them. The chip must merge its
                                                          own SRAM layouts.
LEF            outline, signal pins on M5, supply pins    no halo and no antenna data
               on M9, obstruction of M1 to M9 over the
               whole outline
Liberty        a timing model of func mode after the      No power tables.
               tree, from the routed parasitics:          No arcs at any PHY pin, because the top's
               ``clk_core`` with its clock tree paths,    SDC cuts the partitions' PHY arcs, so the
               checks and arcs at the FTL, decoder,       PHY interfaces must be timed with the SDC.
               ``scan_in`` and reset pins                 The decoder pins are related to
                                                          ``clk_core``, not ``dec_clk``, and
                                                          ``dec_clk`` has no arc. No shift mode.
                                                          Paths through an SRAM rest on its typical
                                                          view at every corner, so at SS and FF
                                                          their figures are estimates.
netlist        logic, clock trees, scan chains, lockup    Taps, fillers, decaps and the supply
               latches and repair buffers; the top's      pins are left out. These layouts have no
               netlist instantiates ``cts_channel``,      netlist with the physical-only cells
               whose netlist is the partition's           (the DEF and database hold them).
SPEF           extracted wires of each level; the         One extraction with the kit's rules,
               partition's is read once per instance      used at SS, TT and FF alike. These
                                                          layouts have no SPEF per extraction
                                                          corner.
SDC            ``func`` and ``shift`` of each corner,     No helper, script or Tcl control, so
               read from ``constraints/`` on the final    each loads in a plain ``sta``. The port
               layout with the tree built and written     budgets name their reference register.
               out resolved                               In shift the clock gates' ``SE`` pins
                                                          are held at 0 (below).
crossing skew  every ``clk_core`` to divided-clock        In the top's folder only, copied from
               register pair, func and shift, at SS and   the flat reports of the same layouts.
               FF, from ``make crossing-skew``
============== ========================================== ==========================================

Shift mode and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 has 687 clock gates at the top and 165 in each partition, all
ICG cells of the kit. In shift, ``scan_en`` drives the ``SE`` pin of every
gate to 1, and the gate passes the clock. The kit's Liberty puts a condition
(``ENA + !ENA * SE``) on the gate's falling arc from ``CLK`` to ``GCLK`` and
none on its rising arc. OpenSTA drops an arc without a condition once a
conditional arc between the same pins is true, so with ``SE`` at 1 no rising
edge reaches the registers behind the gates. Their paths are then not timed,
without an error, and the mean clock arrival leaves them out. Sign-off
removes that condition in its own copy of the Liberty and times every
register (``runs/shift-timing-1.rst``).

The hand-off shift SDCs therefore end with ``set_case_analysis 0`` on the
``SE`` pin of every gate, and their port budgets were resolved with the same
hold. At 0 neither condition of the gate is decided, so the timer keeps both
arcs, with the delays that it takes at 1. It warns once per pin that the
value propagated from ``scan_en`` differs from the constraint (OpenSTA
message 1521), which is expected. The gates' ``ENA`` checks are then taken
from the kit's ``!SE`` tables. With the hold, the integrator's timing agrees
with sign-off within 0.1 ps at both levels (``runs/handoff-shift-1.rst``).

When the chip times shift mode from its own SDC, it must hold the same pins
at 0, or use a Liberty or timer that passes both edges through a gate whose
test pin is 1. A quick test is that every register clock pin has an arrival
for its active edge. With the kit's Liberty and ``SE`` at 1, 4,984 of the
partition's 5,858 register clock pins have none in shift.

Known limits
------------

The open items of ``signoff/pending`` at this layout, each with the key it
stands under there:

``global-route-overflow``
    The top's global route overflows 41 tracks, 39 of them on M6 over the
    centre column's SRAMs and over the partitions (runs ``straps-c`` and
    ``release-1.3-signoff-2``). The detailed router leaves no violation,
    so the GDS is clean; the item matters only to a later change that adds
    routing there.

``top-insertion-margin``
    The core clock's insertion at SS is 612.5 ps from ``clk_core`` to the
    latest register, within the specification's 650 ps; the chip's clock
    plan can count on 650 ps, but the margin below it is 37.5 ps, not the
    62.8 ps of release 1.1. The latest registers are 77 of the top's own,
    below two weak branch buffers of the tree.

``partition-clock-latency``, ``hold-margins``
    The partition's mean register latency in its SS view is 392.0 ps
    (389.4 ps in release 1.2), its hold +11.64 ps, and the ECO's top's hold
    +7.65 ps in shift at FF; every figure meets its limit, and they are
    listed because release 1.3 was to keep release 1.2's.

The hand-off check (``make handoff-check``) compares an integrator's timing
of the hand-off files with sign-off's. It also fails when a register clock
pin gets no arrival for its active edge. On the layouts of release 1.3 and
on that ECO's top it matched within 4.7 ps (``runs/release-1.3.rst``). On
those of release 1.4 it matches within 0.1 ps in both modes at SS, TT and FF
at both levels (``runs/handoff-shift-1.rst``).

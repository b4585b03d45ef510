cts_group: IR drop at the partitions, with their current fed along their straps
================================================================================

The whole sign-off of the top (run ``cts_group-signoff-whole-3``, on
``cts_group-route-14``) fails its ir check alone::

    FAIL  ir           0 of 2 items passed, 692 s
            fail drop/VDD: 2.7226 % (at most 2), 19.1 mV at u_channel3 (320.484, 106.92)
            fail drop/VSS: 2.3804 % (at most 2), 16.7 mV at u_channel2 (261.492, 106.92)

The limit of the top is 2.0% per rail and that of the partition 1.0%, which
add up to the specification's 3%. The partition's own sign-off
(``cts_channel-signoff-whole-3``) drops 0.335% (VDD) and 0.330% (VSS) from its
M5 pins, at its queue SRAMs.

Where the partition's current enters the top's grid
---------------------------------------------------

Each partition has nine VDD pin shapes in its LEF, M5 straps 0.12 um wide
from y = 1.071 to 195.489 um. The top reaches them with a via stack (V5, V6
and V7, six cuts each) wherever one of its M8 straps crosses, every 5 um. In
sign-off's voltage file every partition has a single terminal, at the centre
of its pin box::

    u_channel3,VDD,M1,320.4840,106.9200,0.680942

Its current file shows the whole 21.308 mA of u_channel3 (14.915 mW at
0.7 V) entering the straps at nine nodes, one at y = 106.92 on each strap.
These are the 18 M5 pieces that touch those nodes, and they add up to
exactly 0.021308 A (2.18 to 2.61 mA per strap)::

    M5,298.8840,104.6800,M5,298.8840,106.9200,1.236e-03
    M5,298.8840,106.9200,M5,298.8840,109.6800,1.094e-03
    M5,304.2840,104.6800,M5,304.2840,106.9200,1.327e-03
    M5,304.2840,106.9200,M5,304.2840,109.6800,1.164e-03
    M5,309.6840,104.6800,M5,309.6840,106.9200,1.362e-03
    M5,309.6840,106.9200,M5,309.6840,109.6800,1.190e-03
    M5,315.0840,104.6800,M5,315.0840,106.9200,1.163e-03
    M5,315.0840,106.9200,M5,315.0840,109.6800,1.037e-03
    M5,320.4840,104.6800,M5,320.4840,106.9200,1.173e-03
    M5,320.4840,106.9200,M5,320.4840,109.6800,1.045e-03
    M5,325.8840,104.6800,M5,325.8840,106.9200,1.393e-03
    M5,325.8840,106.9200,M5,325.8840,109.6800,1.214e-03
    M5,331.2840,104.6800,M5,331.2840,106.9200,1.282e-03
    M5,331.2840,106.9200,M5,331.2840,109.6800,1.129e-03
    M5,336.6840,104.6800,M5,336.6840,106.9200,1.153e-03
    M5,336.6840,106.9200,M5,336.6840,109.6800,1.029e-03
    M5,342.0840,104.6800,M5,342.0840,106.9200,1.229e-03
    M5,342.0840,106.9200,M5,342.0840,109.6800,1.088e-03

No other current enters along the 194 um straps. Of the 540 M5 nodes on
u_channel3's VDD straps, only those nine fail to balance their pieces'
currents, and all the others balance within the file's four digits. VSS at
u_channel2 is the same (558 nodes, nine draw the 21.308 mA, all at
y = 106.92). A real grid sees no such current: the partition's cells draw
through its own M1 and M2 rails and the stacks from M2 to M5, so the current
enters the straps at its 3,040 vias from M4 to M5 (VDD, every 0.54 um, fewer
over the SRAMs), and its own ir check reports how much at each.

The drop along the worst path follows from the current file, with each piece's
resistance from its length and width (M5 0.463 ohm a square at 0.12 um, M8
0.401 at 0.6 um, vias per cut over six cuts):

=========================== ============= ============= =============
level                       current       VDD (mV)      VSS (mV)
=========================== ============= ============= =============
M5, terminal to the stack   1.173 mA      10.14         7.08
V5                          0.839 mA      1.65          2.37
V6                          0.839 mA      1.15          1.65
V7                          0.839 mA      1.15          1.65
M8 to the M9 strap          0.876, 1.983  4.56          3.51
V8 and M8 under the array   rest          0.41          0.41
total                                     19.06         16.66
=========================== ============= ============= =============

The VDD path runs from (320.484, 106.92) down 2.24 um of M5 to the stack at
y = 104.68, then along M8 to the M9 strap at x = 327.68. The VSS path runs
from (261.492, 106.92) up 1.16 um to y = 108.08 and along M8 to x = 265.08.
The rest after M8 matches the V8 array's 70 cuts (0.31 and 0.38 mV), and
walking the other way along each strap closes to within 0.4 mV. About half
of the drop lies in the few microns of M5 next to the one node where
sign-off feeds the partition.

Own check
---------

``make ir-spread`` (flow/ir.mk, flow/common/ir_spread.tcl and
ir_spread.py) solves the top's grid for each rail with OpenROAD's power grid
solver, the one sign-off runs, on ``build/cts_group/final/final.def`` and the
same LEFs. It takes the same inputs as sign-off:

- Power of every instance comes from sign-off's ``power/instances.tsv``,
  plus ``power.macro_mw`` for the top's SRAMs and the partition's own run
  (14.915 mW, from its ``report.json``) for each partition, because the
  report gives the partitions 0.0. The 65,500 non-zero powers agree with
  sign-off's to the digit.
- Layer resistances come from the platform's ``setRC.tcl``. A wire's kohm
  per um times the layer's minimum width gives ohms a square, a via's
  figure is per cut, and M8 and M9 take M7's value as in sign-off. Sign-off
  rounds them to three digits, so M1 is 1.2675 ohm here against its 1.268.
- The sources are the net's block pins on their highest layer (the 20 M9
  straps of each rail), because ``signoff/cts_group.toml`` gives no
  ``power.sources``.

Only the feed of the partitions differs. The solver joins all shapes of one
instance pin into one terminal, so splitting the LEF's straps into segments is
not enough. A probe with a scratch LEF, whose nine VDD straps were cut at the via rows
into 3,040 segments of one pin, put u_channel3's terminal at 0.69946 V
(0.08%), with the current drawn straight out of the stacks and none left in
the straps (the probe's LEF was not kept). The
check therefore writes the straps as plain wires, takes the partition's pin
off the net, and places a small feed cell (``ir_feed_VDD`` and ``ir_feed_VSS``,
a 0.12 x 0.048 um M5 pin) at each via from M4 to M5 of the partition's own ir
run, mapped through the instance's orientation. Each draws that via's share
of the partition's power. 65% of the partition's VDD current enters at the
168 vias over its two queue SRAMs. The check fails when the LEF's pin shapes
are not one strap each, when the power report and the layout do not list the
same instances, or when any input is missing or cannot be read. It exits 1
when a rail is over the top's limit, or over both levels' 3% with the
partition's own drop added at its feed points.

Results
-------

Run ``ir-1`` is ``make ir-spread IR_FINAL_DEPS=`` on the final layouts of
``cts_group-route-14`` and ``cts_channel-route-9`` and the outputs of the two
whole-3 sign-off runs. The other columns ran the same target with
``IR_FEED=lumped`` and ``IR_SHARES=uniform``.

============================== ============= ============= ============= =============
figure                         sign-off      own, lumped   own, spread   own, uniform
============================== ============= ============= ============= =============
VDD at the partitions          2.72%         2.723%        **1.207%**    0.202%
                               19.06 mV      19.06 mV      8.45 mV       1.41 mV
VSS at the partitions          2.38%         2.381%        **1.146%**    0.162%
                               16.66 mV      16.67 mV      8.02 mV       1.13 mV
VDD, the top's own cells       0.73%         0.731%        0.731%        0.731%
VSS, the top's own cells       0.63%         0.633%        0.634%        0.638%
VDD with the partition's own   3.06%         3.059%        **1.543%**    0.537%
VSS with the partition's own   2.71%         2.711%        **1.476%**    0.492%
verdict                        FAIL          FAIL          PASS          PASS
============================== ============= ============= ============= =============

The lumped column feeds each partition at one terminal as sign-off does and
reproduces its figures, so the check's other inputs match. The spread column
is the check as it runs (``ir-spread: PASS``): the worst VDD point is over
u_channel2's odd queue SRAM (partition (6.972, 113.472)), the worst VSS point
over u_channel3's. The uniform column gives every via an equal share and is
shown only to bound how much the SRAMs' concentration matters. Each rail
took about 50 s and 1.4 GB.

At the worst spread point the 8.45 mV (VDD) splits into 1.8 mV of M5,
3.2 mV in the stack from M5 to M8 and 3.2 mV of M8, by the same walk on the
check's current file. The top stays 0.79% under its limit with the current
spread, so no change to the grid is proposed.

The router's own solver, run on the flow's database by the same script
(``IR_LAYOUT=odb``), reads 1.253% (VDD) and 1.180% (VSS) with the spread
feed, close to the above. On the lumped feed it reads 0.19% at the
partitions and 1.01% at the top's cells, where sign-off reads 2.72% and
0.73%. Its network has 299,821 resistors against 856,249, and its handling
of a block's pin was not examined, so it does not stand in for sign-off.

The check fails on each bad input in ``tests/cases`` (``make
ir-spread-cases``):

=================================== ================================================= ======
case                                what the check prints                             exit
=================================== ================================================= ======
ir_spread_bad_partition_power       VDD 4.745% at u_channel3, ``ir-spread: FAIL``     1
ir_spread_bad_merged_pins           the pin shape covers 9 via columns                2
ir_spread_bad_power_cut             line 150000: 4 fields                             2
ir_spread_bad_power_missing_row     the power report lacks 1 of the layout's          2
                                    instances
=================================== ================================================= ======

A missing power report stops make before the check runs.

What was not checked
--------------------

The feed shares come from the partition's own run, which holds its M5 pins
at the supply, so the small shift of current that the straps' own drop
would cause is not included. The partition's worst drop is added to the
top's worst, which lies at a different place in the partition, so the sum
is an upper bound. The SRAM power rests on typical-only models and
``power.macro_mw``, so all figures are estimates. Current density was not
judged. The check reads sign-off's outputs of one run (power report,
partition report and current files), so after a change to the partition's
grid or power it needs a new whole sign-off of the partition first. The
router's solver was not investigated further, and sign-off itself was not
run here.

Run ir-2, on cts_group-route-35
-------------------------------

``make ir-spread IR_FINAL_DEPS= IR_THREADS=2`` on the final layouts, with the
power report of ``cts_group-signoff-whole-8`` and the partition's own run
``cts_channel-signoff-whole-9`` (signoff 1.6d, which still reads 2.7193% and
2.3773% at the lumped partition nodes)::

    rail terminals    top %  top mV  worst node                                    own %  sum %  status
    VDD  top cells    1.385    9.70  u_request_table.u_table.u_macro (382.904, 120.528)                PASS
    VDD  partitions   1.207    8.45  ir_feed_u_channel2_505 (277.5, 122.112)       0.335  1.543  PASS
    VSS  top cells    1.514   10.60  u_request_table.u_table.u_macro (382.904, 120.144)                PASS
    VSS  partitions   1.146    8.02  ir_feed_u_channel3_508 (336.876, 120.192)     0.330  1.476  PASS
    ir-spread: PASS

The partitions' figures are those of ir-1. The top's own cells now drop most
at the request table's SRAM, 1.385% and 1.514% against 0.73% in ir-1: the
SRAM straps were thinned to every 10.8 um with two-row stacks to free M6
for routing (``runs/cts_group-route-35.rst``). Both stay under the top's 2.0%.

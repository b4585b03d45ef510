cts_channel: wider M5 supply straps, one attempt
================================================

The tool row ``cts_group:ir:drop/*`` rests on sign-off's solver, which joins
each partition's nine M5 pin straps into one terminal and draws the whole
partition current there; ``runs/ir-1.rst`` walks that drop: 10.1 of its
19.06 mV lie in 2.24 um of the 0.12 um M5 between the terminal and the next
via stack, and 3.9 mV in the six-cut stacks from V5 to V7. One attempt was
made to widen the straps, judged at the partition's global route and then
carried to GDS at both levels.

The change
----------

M5 straps of 0.312 um (a width in the layer's width table, 0.12, 0.216,
0.312, ...) at the same 5.4 um pitch and 0.072 um spacing, so that the M5
walk above falls by 0.12/0.312 (10.1 to about 3.9 mV) and the top's stacks
can take three cuts across instead of one. The stacks from the rails up to
M5 were kept to two cuts across (``add_pdn_connect -max_columns 2``): with
the full width they grew M3 pads of 0.27 um at every rail crossing.

Global route of the partition
-----------------------------

=============================== ============ ============ ============ ============
figure                          release 1.0  0.312 um,    0.312 um,    0.216 um,
                                             3 cuts       2 cuts       2 cuts
=============================== ============ ============ ============ ============
M5 resource (tracks)            240,167      221,015      221,015      229,907
M3 resource (tracks)            310,590      304,345      309,457      311,758
overflow after global route     0            3            1            2
worst setup, hold (after GRT)   all met      all met      all met      all met
=============================== ============ ============ ============ ============

The wider strap costs 8.0% of the partition's M5 tracks at 0.312 um (4.3% at
0.216). The overflow left each time lay on single gcell edges (M2 and M3),
which the router reported as over the adjusted capacity with free tracks
left; the detailed router left no violation.

To GDS (runs cts_channel-route-13 and cts_group-route-36, -37)
--------------------------------------------------------------

The 0.312 um, two-cut version was built to GDS and passed the partition's
whole sign-off (``cts_channel-signoff-whole-10``: SIGNOFF PASS, 29 checks,
IR 0.280% against 0.335% before, setup +21.4 ps, hold +11.2 ps, utilization
65.58%). But its placement moved, and with it the clock tree: 532 clock
buffers against 359, depth 7 to 16 against 6 to 15, and the mean register
latency of the partition's slow view rose from 388.8 to 447.6 ps. The top,
whose trunk balances its registers against that latency, then stood at a
mean clock arrival of 681 ps in func at SS against 518 ps in release 1.0
(the mean that sign-off's port budgets count from), 163 ps later, where
release 1.0 had 72.6 ps of room under the 650 ps insertion target
(577.4 ps). A top register path from a partition output missed setup by
20 ps there (``cts_group-route-36``, with ``HB4xp67`` on the PHY
feed-throughs); ``cts_group-route-37`` is the same partition with the top's
flow of ``cts_group-route-38``.

IR figures of that layout (``cts_group-route-37``): a partial sign-off run
(``--only power,ir``) gave 1.51%, but drew the partitions at their Liberty
power only (71.6 mW in all against 131.1 mW in a whole run), so it is no
figure for the partitions. ``make ir-spread`` (run ``ir-3``) on the same layout, with that
run's power report and the partition's own run (``cts_channel-signoff-whole-10``,
15.15 mW a partition, 132.2 mW in all):

=============================== ============== ============== ============== ==============
figure                          release 1.0    0.312 um       release 1.0    0.312 um
                                VDD            VDD            VSS            VSS
=============================== ============== ============== ============== ==============
partitions, lumped feed (as     2.723%         **1.290%**     2.381%         **1.219%**
sign-off's solver feeds them)
partitions, spread feed         1.207%         0.771%         1.146%         0.701%
with the partition's own drop   1.543%         1.048%         1.476%         0.981%
top's own cells                 1.385%         1.385%         1.514%         1.514%
=============================== ============== ============== ============== ==============

The release 1.0 columns are run ``ir-2`` (``runs/ir-1.rst``) for the spread
feed and ``ir-1`` for the lumped one. The lumped feed reproduced sign-off's
figures to the third digit in ``ir-1``, so at 0.312 um sign-off's solver
would read about 1.29% and 1.22% at the partitions, and the top's worst,
1.51% at ``u_request_table``, would pass the 2.0% limit. The real drop at
the partitions, with their current at their own vias, falls by 0.44 points.
What the wider strap costs: 8.0% of the partition's M5 tracks (19,152 of
240,167 after global route), and in that layout its clock tree.

Not taken
---------

The release keeps the 0.12 um straps: the wider straps moved the partition's
clock tree far enough to break the top's insertion target, and closing that
again was not attempted in this release. The tool row stays, with the
release's own figures.

cts_channel: wider M5 supply straps, with the placement held
============================================================

The partition's M5 straps are its supply pins, and at 0.12 um the top's IR
drop in sign-off read 2.72% (VDD) and 2.38% (VSS) against 2.0%
(``runs/ir-1.rst``). Straps of 0.312 um brought that figure to 1.29% and
1.22% in ``make ir-spread IR_FEED=lumped``, but in that attempt
(``runs/partition-straps-1.rst``) the partition's clock tree grew from 359 to
532 buffers and its mean register latency at SS from 388.8 to 447.6 ps, which
took the top past its insertion target. This record finds why and keeps the
wider straps without it.

Why the tree moved
------------------

We rebuilt the partition twice from release 1.2's synthesized netlist, once
as released and once with 0.312 um straps (runs ``straps-base``,
``straps-a``), and compared the stages.

- The floorplan, the macros, the taps and the first 150 iterations of
  global placement are the same. At its first routing estimate
  (``GPL-0047``), which counts the M5 straps as blockages, the placer sees
  the top 1% of gcells at 1.051 of the target against 1.044, inflates other
  cells, and from there every cell lands elsewhere: 31,458 of 35,027 cells
  moved, by 0.43 um in the median.
- On that placement the tree builder made a deeper tree (depth 7 to 16
  against 6 to 15). Its divided branch (``clk_ch``, 413 registers) came out
  45 ps later (452.8 against 407.8 ps in the placed estimate), and the pad
  chain that ``cts_finish.tcl`` trims so that the core registers arrive with
  the divided ones kept three stages instead of two. The core registers'
  mean rose by 48 ps (465.2 against 417.0 ps).
- The tree does not depend on the grid itself. Release 1.2's placement with
  the grid rebuilt at 0.312 um gave the same tree as released (359 buffers,
  mean 417.4 ps), and the moved placement with the grid rebuilt at 0.12 um
  gave the moved tree (532 buffers, 465.3 ps).
- With fixed leaf limits (``-sink_clustering_size 32
  -sink_clustering_max_diameter 20``) both placements gave about the same
  number of buffers (465 and 474), but the moved placement stayed 42 ps
  later, and ``-max_slew`` of 45 or 50 ps swung the count between 311 and
  472 the other way round. These settings were not taken.

So the cause is that global placement reads the straps' width, and the tree
that follows any placement change can move by tens of picoseconds. The
straps take 8% of the M5 tracks and have no bearing on where a cell goes.

Fix
---

Global placement sees the straps at 0.12 um, and once the cells are placed
the grid is built again at 0.312 um (``flow/common/regrid.tcl``, called by
the place rule of ``flow/flow.mk`` with ``PLACED_GRID_cts_channel``). The
stacks from the rails to M5 keep two cuts across (``-max_columns 2``, only
in the rebuilt grid, since it changed the 0.12 um grid's vias and with them
the placement). Everything after placement, the partition's LEF and views
included, has the wide straps. The top's floorplan now reruns when the
partition's LEF changes, because its grid drops onto those pins; before this
it reran only on a new netlist.

Results
-------

========================================= =============== ================ ================
figure                                    release 1.2     0.312 um,        0.312 um,
                                          (rebuilt here)  placement moved  placement held
========================================= =============== ================ ================
cells moved against release 1.2           0               31,458           0
clock buffers, depth                      359, 6 to 15    532, 7 to 16     359, 6 to 15
mean register latency, SS view            389.4 ps        447.6 ps         392.0 ps
global-route overflow (tracks)            3               2                3
worst setup, hold (sign-off)              +17.5, +11.7    +21.4, +11.2     +18.4, +11.6
IR drop (sign-off)                        0.335%          0.280%           0.280%
whole sign-off                            PASS            PASS             PASS, 29 checks
========================================= =============== ================ ================

The held placement is release 1.2's to the cell, and the tree is the same
359 buffers. The views' mean latency is 2.6 ps later (392.0 against
389.4 ps), all of it in wire delay: the same tree is routed beside the
wider straps, and its trunk nets arrive 1 to 3 ps later. The same goes for
hold: 11.64 ps against 11.70 ps. The moved column is run
``cts_channel-route-13`` of ``runs/partition-straps-1.rst``; the held column
is ``straps-a`` (``cts_channel-signoff-straps-a``).

What stays open: the tree's sensitivity to small placement changes is the
tree builder's, and any later change to placement can move it again. The
top's insertion targets are checked by ``make clock-targets`` on every
release.

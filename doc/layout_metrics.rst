Layout metrics
==============

Three targets of ``spec.rst`` are not measured by sign-off: the SLVT share
(at most 32% of cells), the partition's utilization (64%) and the channels
between partitions (at most 12 um). ``flow/layout_metrics.py`` measures them
from the routed DEFs and the LEFs, and ``flow/metrics.mk`` runs it:

======================== ======================================================
target                   reads
======================== ======================================================
``metrics-slvt``         ``build/cts_channel/final/final.def``,
                         ``build/cts_group/final/final.def``
``metrics-utilization``  ``build/cts_channel/final/final.def`` (judged) and
                         ``build/cts_channel/place/placed.def`` (printed)
``metrics-channels``     ``build/cts_group/final/final.def``
``metrics``              all three, each run even when one before it fails
``metrics-cases``        the bad inputs ``tests/cases/metrics_bad_*.sed``
======================== ======================================================

Each target waits for the level's ``final/done`` (``flow/route.mk``), unless
the DEF is given: ``METRICS_PARTITION_DEF``, ``METRICS_PLACED_DEF``,
``METRICS_TOP_DEF`` and ``METRICS_PARTITION_LEF`` name other files, and then
nothing is built. Sizes and classes come from the ASAP7 cell LEFs
``asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``, the SRAM LEFs
``fakeram7_128x64.lef``, ``fakeram_256x64.lef``, ``fakeram_256x128.lef`` and
the partition's routed view ``build/cts_channel/views/cts_channel.lef``. Each
check prints ``metrics <name>: PASS|FAIL figure (limit)``, keeps its output
in ``build/metrics/<name>.log`` and exits non-zero on a miss (1) or when it
cannot judge (2). The reader fails on a DEF without ``END DESIGN``, on a
``COMPONENTS`` count that differs from the components read, on a component
keyword other than ``SOURCE``, ``PLACED``, ``FIXED``, ``COVER``, ``FIRM``,
``HALO``, ``WEIGHT``, ``REGION`` and ``EEQMASTER``, on an unplaced component,
an unknown orientation, and on a master that is in no LEF.

Definitions
-----------

SLVT share
  Logic cells whose master ends in ``_SL`` over all logic cells. Logic cells
  are the LEF class ``CORE`` cells, less the physical-only ones: class
  ``CORE SPACER`` or ``CORE WELLTAP``, or a name beginning ``TAPCELL``,
  ``FILLER`` or ``DECAP``. Tie cells count as logic. The share is taken for
  the partition, for the top's own cells, and for the whole design: the top's
  cells plus the partition's times the number of its instances in the top
  DEF (4). Each of the three must be at most 32%. The share by area is
  printed for information. LVT is not limited.

Partition utilization
  Area of the cells and taps (fillers and decaps left out) over the core less
  the area that the macros block. The core is ``CORE_AREA`` of
  ``flow/cts_channel/config.mk``. The DEFs give no halo, so a macro blocks its
  own box grown by the flow's row keep-out (``MACRO_ROWS_HALO_X`` = 3 um on
  the east and west, ``MACRO_ROWS_HALO_Y`` = 1.62 um on the north and south),
  clipped to the core; overlapping boxes are counted once. A ``HALO`` in the
  DEF would be used instead. The rows of the DEF hold the same area within
  3 um2, and that figure is printed too. The check passes within 64 +/- 2
  points on the routed DEF. It also prints the die that gives exactly 64% at
  the same height-to-width ratio, margins, macros and keep-outs, and the
  nearest die on the 0.432 x 2.16 um grid of ``config.mk``. This rule leaves
  the macros out of both sides. The sizing table of ``spec.rst`` and the
  comment in ``config.mk`` count cells, taps and macros over the whole core,
  which reads about 1.4 points higher; that figure and its 64% die are
  printed for information.

Channel
  For each partition instance and each of its four sides, the script takes
  the nearest hard object (another partition or a macro) whose projection on
  the other axis overlaps the partition's and which lies wholly beyond that
  side. The strip between the partition's edge and that object is a channel
  and is judged against 12 um. A pair met from both sides is counted once. A
  side with nothing hard facing it runs to the die edge: that is a margin, not
  a channel, and it is printed only. The centre column is a region of top
  logic and SRAMs, so a partition beside it is measured to the column's
  nearest SRAM. The east column has no hard object at its west edge: its
  logic comes first and its only macro, the request table, stands at its east
  edge. Its west edge is therefore taken from the floorplan table of
  ``spec.rst`` (x = 352.2 um, ``METRICS_REGIONS`` in ``flow/metrics.mk``), and
  the distance to the request table is printed for information. No
  partitions are stacked, so every channel runs along x, but y is measured the
  same way.

Figures
-------

From ``make metrics`` on the routed layouts of runs ``cts_channel-route-12``
and ``cts_group-route-35`` (the SLVT share of route-35; utilization and
channels read on ``cts_group-route-34``, whose partition and macro placement
are the same):

============================ ==================================== =============
check                        figure                               limit
============================ ==================================== =============
SLVT share                   partition 5.5%, top 5.0%, whole 5.4% at most 32%
partition utilization        64.53% after routing                 64 +/- 2%
widest channel               10.368 um (``u_channel0`` to          at most 12 um
                             ``u_channel1``)
============================ ==================================== =============

The other channels are 9.936 um (``u_channel2`` to ``u_channel3``), 7.344 and
7.688 um (the inner partitions to the centre column's SRAMs) and 8.544 um
(``u_channel3`` to the east column). ``make metrics-cases`` shows every bad
input failing: partition cells moved to SLVT (85.8%), ``u_channel1`` moved
5 um east (15.368 um), the scan flops turned into fillers (37.91%), a DEF cut
at ``END COMPONENTS`` and an unknown component keyword.

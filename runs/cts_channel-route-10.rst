cts_channel: bypass leg of two cells, routed ECO off the clock tree
===================================================================

Two changes of the shared clock scripts reach the partition.

The bypass leg of the clk_ch divider was a pair of one cell kind, chosen
from five. The nearest, HB3xp67, missed the divider register's
clock-to-output and inverter by 1.8 ps. The two cells may now differ, and
the pair comes from seven kinds::

    bypass leg cells HB2xp67_ASAP7_75t_L + HB4xp67_ASAP7_75t_L: 112.0 ps slow, 56.3 ps fast,
      against 111.6 and 56.9, worse miss 0.6 ps

The routed ECO (``route_eco.tcl``) used to be free to move and resize clock
cells at the finish of its setup repair. It now keeps every cell that drives
a clock net (``clock cells kept by the repair: 398``) and runs with
``-skip_last_gasp``, so the routed tree is the one that the tree step built
and balanced. The router's setup slack after the ECO stayed where it was.

The partition's views now also write the mean clk_core register latency of
each corner (``cts_channel_latency_slow.txt``: 5,445 registers, 388.8 ps at SS
with the 5% late derate), which the top's tree step reads.

============================ ============== ==============
figure                       route-9        route-10
============================ ============== ==============
bypass leg miss (worse)      1.8 ps         0.6 ps
setup, router after the ECO  +11.4 ps       +11.5 ps
hold, router after the ECO   +11.0 ps       +10.9 ps
global route overflow        2 tracks       0 tracks
router DRC                   clean          clean
sign-off setup / hold        +14.5 / +10.9  +19.2 / +10.9 ps
============================ ============== ==============

The whole sign-off on this layout passed (``cts_channel-signoff-whole-4``,
SIGNOFF PASS, 28 checks, at commit babd5ec; the layout is the same DEF,
byte for byte, at c2e65a8). That run predates the deadline-wrap run of the
bench, which reaches the partition's sign-off through its coverage and
mutants checks; the sign-off of the release repeats it.

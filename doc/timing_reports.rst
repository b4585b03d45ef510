Flat timing and clock reports
=============================

Three reports that the sign-off command does not make, from one flat
session of OpenSTA's ``sta`` per mode and corner: the top's and the
partition's final netlists linked together, so that ``u_channel0..3`` are
the real partition netlist and not its timing view.

========================== ====================================================
make target                what it measures
========================== ====================================================
``flat-timing``            setup and hold of the whole design: WNS, TNS and the
                           endpoints that miss, the worst paths, the paths at
                           the top's ``phyN_`` ports and the paths through the
                           partitions' pins
``crossing-skew``          skew at every register pair between clk_core and a
                           divided clock, inside each level and across the
                           hierarchy
``clock-targets``          insertion delay of each clock tree from its root
                           port and its skew in each level and across
``timing-report-cases``    each of the three fails on the bad inputs in
                           ``tests/cases``
========================== ====================================================

Running
-------

``make -j4 flat-timing crossing-skew clock-targets`` (the Makefile includes
``flow/reports.mk``). Four sessions, func and shift at slow (SS) and fast (FF),
each writing all three reports into ``build/reports/<mode>_<corner>/``; a
target reads its part of each and exits non-zero when any run misses or could
not be read. ``FLAT_THREADS`` (1) sets the threads of a session, so ``-j4``
stays within four threads. A run waits for both levels' final layout, like
``timing-<level>``; ``FLAT_FINAL_DEPS=`` reports on the final files as they
are. The scripts are ``flow/common/flat_session.tcl`` (reading, linking and
constraints), ``flat_timing.tcl`` (the session and the timing report),
``crossing_skew.tcl`` and ``clock_targets.tcl``.

========================================= ==============================================
file                                      holds
========================================= ==============================================
``build/reports/flat_timing.txt``         one line per run
``build/reports/crossing_skew.txt``       one line per run and scope
``build/reports/crossing_skew_slow.txt``, the crossing-skew report of each corner (func
``..._fast.txt``                          and shift), the deliverable
``build/reports/clock_targets.txt``       insertion and skew per run, tree and level
``<run>/timing.txt``, ``timing_paths``    summary, and the full worst paths
``<run>/crossing.txt``, ``..._pairs``     summary, and every pair with its skew
``<run>/targets.txt``                     insertion and skew with the registers
``<run>/flat_<mode>.sdc``                 the top SDC as the session read it
``<run>/*.status``, ``session.log``       PASS or the reasons, and the session's log
========================================= ==============================================

The flat session
----------------

Cells are the ASAP7 NLDM Liberty of the L, R and SL flavours at the corner
(``asap7_libs`` of ``tools/tools.mk``), and the SRAMs' views
``fakeram7_128x64``, ``fakeram_256x64`` and ``fakeram_256x128``, which are
typical only: every figure that rests on an SRAM is an estimate, and is
marked so in the path lists. The partition's timing view is not read. The
top's ``final.spef`` is read for the top, the partition's once per instance
with ``read_spef -path u_channelN``.

The session stops, and every report of the run fails, when a leaf instance
has no Liberty cell, a partition instance is not the partition's netlist, a
SPEF does not parse, or a driven net with loads has no parasitics
(``UNANNOTATED_MAX``, 0). Unused outputs without loads (the SRAMs' spare
read bits, spare tie cells) are counted apart and do not fail.

The top's SDC was written for the partition's timing view, which has no arc
from clk_core to ``phy_clk``. It has two branches for that
(``phy_arcs_in_view``): without the arc a clock ``clk_chN`` stands at each
partition's ``phy_clk`` pin, with the PHY data arcs cut and the pins
budgeted; with the arc ``phyN_clk`` is a divided clk_core at the top's pin.
The linked netlist has the arc, so the session reads the top SDC with
``phy_arcs_in_view`` 1; in shift, where the SDC has no branch, the stand-in
at the partition pin is dropped and ``phyN_clk`` follows the partition's
forwarded clock. The edited copy is ``<run>/flat_<mode>.sdc``. Right after
the top's clocks, and before its port budgets ask ``at_mean_arrival``, the
partition's SDC is evaluated once per instance: its clocks (``clk_ch`` at the
divider's output, ``phy_clk`` at the leaf that drives the port) become
``clk_chN`` and ``phy_clkN``, found by the SDC's own queries in the
instance, with its uncertainties, its cut of the divider's bypass leg and its
SRAM derates. A clock it defines at its ``clk_core`` port is the top's clock
of that name that reaches the port, which the session checks. Its port
budgets, drivers, loads and port exceptions belong to a boundary that is an
inner net here and are left out; ``timing.txt`` lists them.

In shift, ``scan_en`` holds each clock gate's test pin at 1, where the gate
passes the clock. The kit's ICG keeps its rising arc only in the
unconditional timing group, and the timer drops that group once a conditional
arc (the falling one, when ENA + SE) holds, so no rising edge reaches the
registers behind the gates and their paths are not timed (25,560 registers
on the build below). The session holds the gates' ``SE`` pins at 0 instead,
so both arcs stay, and says so in every report; ``FLAT_SHIFT_GATES=as-read``
keeps the hole, and ``flat-timing`` then fails on it. Sign-off runs that time
shift mode with the same SDC have the same hole.

What the reports take
---------------------

Latency of a register is the propagated clock arrival at its clock pin for
its active edge, less the clock's ideal edge, midway between the early and
late arrivals (the OCV derates are ±5%), as the SDC helper takes it; the late
figure is shown beside it. Registers are the flops and latches; SRAMs are
listed apart, and the dividers' own flops, which sit at the root on purpose,
are left out. A register is on the divided tree when it is reached from a
divider's clock mux (``*_divider?u_mux``, the cells the SDCs name) through
the clock network, otherwise on the core tree; in func the session checks
that these are clk_chN or clk_dec, and clk_core.

Crossing pairs are found from the netlist: the fan-in of every divided
register's data pins and the fan-out of its outputs, through arcs that the
mode's constants leave enabled, to a pin with a timing check. A pair is in a
level when both registers are, and across otherwise. Skew is the capture
latency less the launch latency (a lockup latch launches on its falling
edge); limits 60 ps in a level and 120 ps across, in either sign.

Insertion is the latest register latency of each tree, from clk_core's port
in func (a partition register's includes the top's tree and the divider):
650 ps for clk_core, 765 ps for the divided clocks. Skew is the spread of a
tree's latencies inside each level (60 ps, the top counted as a level) and
over all levels (120 ps). Func is judged; shift is reported for information.

Bad inputs
----------

``make timing-report-cases`` runs one session per case on a ``sed`` copy of
one input, with only the named report, and needs that report to fail with
words that the build itself does not produce at that run (so the crossing
and clock cases run at FF, where the build passes what they break):

======================================== ========= ============ ==============================================
case (``tests/cases/<case>.sed``)        run       fails        because
======================================== ========= ============ ==============================================
flat_timing_bad_spef_instance            func SS   flat-timing  u_channel2's SPEF holds one net: 37,502
                                                                driven nets without parasitics
flat_timing_bad_unlinked                 func SS   flat-timing  a top clock buffer's cell is in no library
flat_timing_bad_spef_truncated           func SS   flat-timing  the top's SPEF cut off mid-net: syntax error
flat_timing_bad_phy_wire                 func SS   flat-timing  400 kOhm on the wire to ``phy0_cmd_valid``:
                                                                the PHY path misses setup
crossing_skew_bad_slow_dec_tree          func FF   crossing     clk_dec's root buffers made the weakest
                                                                cells: the top's pairs go over 60 ps
clock_targets_bad_slow_leaf              func FF   clock-targ.  one clk_core leaf buffer of the partition
                                                                made the weakest: its skew goes over 60 ps
======================================== ========= ============ ==============================================

Each case writes ``build/reports/cases/<case>/verdict``; the target prints
them and fails if any case is not caught.

Figures of the last run
-----------------------

Run of 23 December 2026, 02:54 to 03:08 UTC, on the top's final netlist and
SPEF of 02:36 UTC (``build/cts_group/final/final.v``, 7,359,532 bytes;
``final.spef``, 91,413,123 bytes) and the partition's of 02:31 UTC
(``build/cts_channel/final/final.v``, 4,888,092 bytes; ``final.spef``,
47,746,804 bytes, read for each of ``u_channel0..3``), with
``constraints/cts_group/{func,shift}.sdc`` and
``constraints/cts_channel/{func,shift}.sdc`` as in the work tree then. Each
report's head names the files it read, with their dates and sizes. Figures
in ps.

``make -j4 flat-timing crossing-skew clock-targets`` took 13 min 38 s
(sessions: func SS 13:38, shift SS 11:41, func FF 8:16, shift FF 8:31, one
thread each, 4.9 to 6.7 GB each), and the three targets then only read the
results, so any one of them alone takes the same. Of a session, about 30 s
go to reading Liberty, netlists and SPEF, 2.5 to 4 min to the SDCs (the
``at_mean_arrival`` calls each update the whole timing), 1.5 min in shift to
the clock gates, 1 to 3 min each to the three reports.
``make -j4 timing-report-cases`` took 9 min 29 s (the three that stop at reading,
under 40 s each; the other three 3 min 48 s to 9 min 28 s).

Flat timing (``build/reports/flat_timing.txt``):

===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ======== ======
mode  corner setup WNS setup TNS miss hold WNS hold TNS miss PHY setup PHY hold bnd setup bnd hold result
===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ======== ======
func  SS     -32.7     -56.0     2    12.1     0        0    405.8     80.6     -32.7     80.6     FAIL
func  FF     178.1     0         0    9.9      0        0    671.0     38.3     178.1     38.3     PASS
shift SS     -32.7     -56.0     2    -20.6    -20.6    1    5,325.6   57.3     -32.7     57.3     FAIL
shift FF     178.1     0         0    -0.7     -0.9     2    5,604.1   20.6     178.1     20.6     FAIL
===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ======== ======

The two setup misses at SS are ``rst_n`` to ``u_channel0``'s
``u_core_reset_sync`` (-32.7 and -23.3): the top's ``set_max_delay 400
-from rst_n``, written to end at the partition's pin, here spans the top's
buffer chain (336 ps) and the partition's path to its synchronizers as well,
which the partition budgets with another 400 ps of its own. The shift hold
misses are paths from top input ports, whose minimum input delay is 0
against scan_clk's mean arrival (``ftl_rsp_ready`` to
``u_ftl_response.out_head_valid``, -20.6 at SS; ``phy3_rd_data`` into
``u_channel3``, -0.7 at FF). The worst clk_core path inside a partition has
12.6 at SS.

Crossing skew (``build/reports/crossing_skew_slow.txt``, ``..._fast.txt``):

===== ====== ================ =========================== ============= ======
mode  corner top (556 pairs)  each partition (362 pairs)  across        result
===== ====== ================ =========================== ============= ======
func  SS     -58.4, 0 over    -105.0 to -109.5, all over  0 pairs       FAIL
func  FF     -45.5, 0 over    -63.1 to -64.5, 202 over    0 pairs       FAIL
shift SS     -129.9, 556 over -111.7 to -116.2, all over  4 pairs, 62.6 FAIL
shift FF     -73.6, 38 over   -59.9 to -61.3, 0 or 1 over 4 pairs, 47.7 FAIL
===== ====== ================ =========================== ============= ======

In every partition the divided tree arrives about 90 ps before the core tree
at SS (clk_ch 546 against clk_core 640 mean in func), so each of the 322
clk_ch to clk_core pairs has +86 to +90 and the worst pairs, from the lockup
latch ``scan_lockup_7_0`` on its falling edge, about -107. The partition's
own single-level latencies say the same (clk_ch 356, clk_core 448). No pair
crosses the hierarchy in func, as planned; in shift 4 scan links do (a
partition's divided-tree lockup latch to the next partition's chain).

Insertion delay and skew, func (``build/reports/clock_targets.txt``):

====== ========== ================ ======================= =========== ======
corner tree       insertion (max)  skew in each level      skew across result
====== ========== ================ ======================= =========== ======
SS     clk_core   731.2 (over 650) top 68.5 (over 60),     106.1       FAIL
                                   partitions 25.7 to 30.2
SS     clk_ch0..3 555.3            6.8                     16.6        ok
SS     clk_dec    675.2            24.5                    -           ok
FF     clk_core   393.9            top 30.1,               50.9        ok
                                   partitions 18.6
FF     clk_ch0..3 313.0            14.0                    26.1        ok
FF     clk_dec    350.2            8.8                     -           ok
====== ========== ================ ======================= =========== ======

The latest clk_core register is ``u_ftl_response.g_channel[1].head[8]`` at
731.2 (780.9 late); a partition's clk_core registers sit at 625 to 662,
which includes about 190 ps of the top's tree to the partition's pin. The
SRAM clock pins reach 760.5 at the top (estimate). In shift (information)
the core tree reaches 753.4 at SS and the divided trees 608.0 and 638.0.

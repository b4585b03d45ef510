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
``crossing_skew_<mode>_<corner>.txt``     in ``build/reports/``, the hand-off's report of
                                          one mode and corner: its commit and inputs, and
                                          every pair with its skew and target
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
keeps the hole, and ``flat-timing`` then fails on it. Sign-off times each
level with its own copy of the kit's Liberty, in which that condition is
removed, so its shift timing has no such hole (``runs/shift-timing-1.rst``).
The hand-off SDCs of mode shift hold the same pins at 0 for an integrator's
timer (``runs/handoff-shift-1.rst``).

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

``make -k -j3 clock-targets flat-timing crossing-skew FLAT_FINAL_DEPS=
FLAT_THREADS=2`` on 23 December 2026 on the final layouts of runs
``cts_channel-route-12`` and ``cts_group-route-35`` (commit ``98f578e``),
with sign-off and CI runs sharing the machine; the four sessions took 19 to
41 minutes each. The per-corner crossing-skew reports and the timing and
target summaries are committed as ``runs/crossing-skew-slow.txt``,
``runs/crossing-skew-fast.txt`` and ``runs/flat-timing-and-clock-targets.txt``.
Figures in ps.

===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ========
mode  corner setup WNS setup TNS miss hold WNS hold TNS miss PHY setup PHY hold bnd setup bnd hold
===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ========
func  SS     11.1      0         0    28.0     0        0    432.6     140.3    12.8      49.4
func  FF     185.6     0         0    9.4      0        0    687.8     64.3     365.1     23.7
shift SS     271.0     0         0    28.0     0        0    5,378.1   42.7     366.7     42.7
shift FF     331.8     0         0    4.6      0        0    5,631.0   4.6      614.4     4.6
===== ====== ========= ========= ==== ======== ======== ==== ========= ======== ========= ========

Every mode and corner passes. Flat, the FTL and test port budgets count from
the mean arrival of all clk_core registers, the partitions' included; with
the partitions balanced against the top's registers (513.6 against 535 to
545 ps mean at SS) the FTL inputs keep 11.1 ps of setup. The top's whole
sign-off times its ports against its own registers and the partitions by
their views; it misses hold in shift at the PHY feed-throughs, which flat
timing passes (``runs/cts_group-route-35.rst``).

Crossing skew: every pair passes in both modes at both corners. The worst
are -53.0 ps at the top in func at SS (clk_dec registers after the
clk_core registers that launch into them) and -75.2 ps on the four scan
links across the hierarchy in shift at SS, against 60 and 120.

============ ============= =================== =============== ==========
corner       clock         insertion (limit)   skew in a level across
============ ============= =================== =============== ==========
SS           clk_core      577.4 (650)         20.9 partition  84.0
                                               84.0 top
SS           clk_ch0..3    533.0 (765)         9.1             18.5
SS           clk_dec       565.5 (765)         32.2            -
FF           clk_core      321.3               17.8 partition  49.6
                                               35.9 top
FF           clk_ch0..3    302.5               12.1            20.5
FF           clk_dec       308.8               18.3            -
============ ============= =================== =============== ==========

The partitions' registers stand at 526 to 557 ps and the top's at 493 to
577 ps at SS (``runs/cts_group-route-35.rst`` has the earlier runs).

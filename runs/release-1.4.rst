Release 1.4: one clean-checkout make signoff
============================================

One run of ``make signoff``, from 01:13:21 to 03:27:17 UTC (2 h 14 min,
exit 2), in a fresh clone of main at ``780dfe9``, with
``build/`` linked to an empty folder and an environment of ``PATH``, ``HOME``
and ``TERM`` only (signoff 1.6d, ``THREADS`` of 4 as committed), on this
machine (15 cores, 47 GB), run ``release-1.4-signoff``. Beside it ran
sign-off and equivalence runs on the same layouts in the working clone's
build (``m14``), and for a while an attempt at the ECO's search (below).

An earlier run at ``aa5a949`` (``release-1.4-signoff-0``) was stopped after
the partition's sign-off: it failed only the record check, since
``runs/signoff.csv`` still held release 1.3's power (14.9 mW against 6.57 mW)
and wire length, and had no figure for the new power goal. The record was
renewed from ``--record`` runs of every configuration on the same layouts
(build ``m14``, byte-identical netlists and DEFs), and the ECO's search was
corrected in the same commit (below).

=============================== ======== ==================================================
step                            ended    result
=============================== ======== ==================================================
layouts of both levels, ECO     01:28    GDS of ``cts_channel``, ``cts_group``, ``eco1``
sign-off ``cts_channel``        01:32    SIGNOFF PASS, 29 checks
sign-off ``cts_group``          01:55    SIGNOFF PASS, 30 checks
sign-off ``cts_group-eco1``     02:22    SIGNOFF FAIL: gatesim, equiv, rtl; slack open
flat sessions (4)               02:40    func and shift at SS and FF
own checks, released layouts    02:45    four failed, below
own checks, ECO's top           03:20    flat timing, four-state runs, IR cases failed
hand-off checks, stage hashes   03:27    partition and top differ in shift, below
=============================== ======== ==================================================

Sign-off figures (excerpts ``runs/cts_channel-signoff-release-1.4.txt``,
``runs/cts_group-signoff-release-1.4.txt``,
``runs/cts_group-eco1-signoff-release-1.4.txt``):

================== ========= ========= ========= ======== ========= ==========================
configuration      checks    setup     hold      IR       util.     power at the workload
================== ========= ========= ========= ======== ========= ==========================
``cts_channel``    29 PASS   +22.0 ps  +12.15 ps 0.208%   65.4%     6.57 mW, cells 3.28 mW
``cts_group``      30 PASS   +4.6 ps   +9.25 ps  0.857%   74.0%     69.54 mW, top's cells 9.56
``cts_group-eco1`` 27 PASS,  -14.2 ps  +9.25 ps  0.857%   74.0%     69.58 mW
                   3 FAIL
================== ========= ========= ========= ======== ========= ==========================

The ECO's top
-------------

The patched RTL (``eco/``) is synthesized with the same clock gating as the
top. Synthesis numbers its gates afresh in the patched netlist, so the name
``clockgate$_19`` gates other registers there than in the routed top, and
the first search (``aa5a949``) fed the routed gates' enables with the wrong
functions: its netlist failed the workload at gate level. The search now
pairs the gates of synthesis by the registers behind them
(``flow/eco/cone_patch.py``), and the workload passes on the ECO's netlist.

Three faults remain on the ECO's top of this run:

- ``gatesim``, ``equiv`` and ``rtl``: 29 page map registers of the request
  table take another next state than the patched RTL gives, and
  ``+test=full,disable`` gets REJECT FULL for a PAGE that the table can take.
  The search matches the copied cones to routed nets by their signatures on
  random patterns, and a table full beside a disabled channel is too rare in
  them. ``make equivalence-eco1`` ends with the checker's exit 2 after its
  budget. A search that copies whole cones for the table's and the
  ingress's sinks was started and stopped for lack of time.
- ``slack``: two FTL inputs into ``u_ftl_ingress.packet`` miss setup at SS by
  14.2 ps; the patch feeds the register from a copied cone, and the routed
  repair may not move a released cell.

All are in ``signoff/pending``, and CI runs ``equivalence-eco1`` as a listed
miss.

Own checks
----------

On the released layouts: ``flat-timing`` (func SS +1.1 ps, FF +173.6 ps; shift
+198.1 and +298.1 ps; hold +31.0 and +12.4 ps), ``crossing-skew`` (worst
30.3 ps in func and 40.3 ps in shift at SS, 36.9 ps across), ``clock-targets``
(core 598.4 ps, ``clk_ch`` 567.8 ps, ``clk_dec`` 557.7 ps at SS), the layout
metrics (SLVT 2.1%, 5.8% and 3.2%; utilization 64.42%; widest channel
10.368 um) and ``ir-spread`` passed. Four failed:

==================== ================================================ ============================
check                cause                                            after the fix ``ce7fd4a``
==================== ================================================ ============================
``xsim``             the gate enable check failed every run in which  ``make xsim`` passes on
                     a gate saw no edge; 336 slot gates behind shut   build ``m14`` (the same
                     group gates see none in ``reset_core``           netlists)
``ir-spread-cases``  the bad case of a partition's power added 45 mW, all four cases fail as they
                     which exceeds no limit at 69.5 mW                must (``m14``)
``scan-shift``       the top's model did not compile: the disk filled passes on ``m14``, 8 chains
                     while other builds of this session stood on it
``handoff-check``    hand-off and sign-off differ by 5.4 to 11.1 ps   not fixed; in
                     in mode shift (hold, ``scan_clk`` arrival), at   ``signoff/pending``
                     both levels; func and FF agree
==================== ================================================ ============================

On the ECO's top the same checks ran: flat timing failed at the FTL inputs
that sign-off's slack shows, and the four-state runs and IR cases failed as
on the released layouts.

Power
-----

=============================== =========== =========== ==========
figure (mW, TT, workload)       partition   top's own   group
=============================== =========== =========== ==========
total                           6.570       (43.26)     69.544
cells (total less macros)       3.284       9.557
clock tree and gates            1.754       3.165
registers                       1.124       3.135
other logic                     0.405       3.257
leakage                         0.280       1.240
macros                          3.286       59.987      (with four
                                                        partitions)
=============================== =========== =========== ==========

Stage hashes
------------

SHA-256 of each stage's result (``make stage-hashes``), first 12 digits.
The final DEFs of both levels and of the ECO are byte-identical to those of
build ``m14`` (the working clone's build of the same commit at 4 threads),
on which the record, the ECO search and the reruns above were made.

=========== ======== ============
level       stage    hash
=========== ======== ============
cts_channel synth    ed9b938fcc86
cts_channel placed   556ed42553d1
cts_channel cts      db0a91466997
cts_channel routed   c944514add70
cts_channel netlist  a893913be49b
cts_channel final    9ef40850b1c6
cts_channel gds      7e175b5e4447
cts_group   synth    55cffcb947e0
cts_group   placed   62c2d0c206bb
cts_group   cts      2638ca5e3d68
cts_group   routed   ee54e7012a03
cts_group   netlist  677a4eb40c85
cts_group   final    4bcfb6afe7a5
cts_group   gds      7c95c45fd02a
eco1        synth    6c5dbc45ccad
eco1        netlist  11ca80691c6d
eco1        final    9fa4e53ba5ea
eco1        gds      fbc8161d2f3c
=========== ======== ============



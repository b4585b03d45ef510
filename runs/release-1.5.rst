Release 1.5: one clean-checkout make signoff with the record renewed
====================================================================

One run of ``make signoff SIGNOFF_FLAGS=--record``, started at 22:46:17 UTC,
in a fresh clone of main at ``a761ae5``, with ``build/`` linked to an empty
folder (signoff 1.6d, ``THREADS`` of 4 as committed), on this machine (15
cores, 47 GB), run ``release-1.5-signoff``. From 23:22 a CI trial of the same
sources ran beside it at a lower priority (``nice`` 10), so its times are not
those of a machine to itself. ``--record`` renews ``runs/signoff.csv`` from
each sign-off run's own figures, because the new layouts move them; the
record check of each run therefore compared nothing (N/A).

=============================== ======== ==================================================
step                            ended    result
=============================== ======== ==================================================
layout of ``cts_channel``       22:54    GDS
layouts of ``cts_group``, ECO   23:14    GDS of ``cts_group`` and ``eco1``
sign-off ``cts_channel``        23:31    SIGNOFF PASS, 28 checks
sign-off ``cts_group``          00:14    SIGNOFF PASS, 29 checks
sign-off ``cts_group-eco1``     01:21    SIGNOFF FAIL, 28 passed; electrical, slack
flat sessions, own checks,      not yet  see build ``m15`` below
hand-off checks, stage hashes
=============================== ======== ==================================================

The sign-off of each level took about 40 minutes, against 3 to 17 minutes in
release 1.4.1. Most of it was sign-off's exceptions audit, 20 to 25 minutes a
mode at SS; its cause was not looked into. This file was written while the
run was in its flat sessions and own checks.

Sign-off figures (excerpts ``runs/cts_channel-signoff-release-1.5.txt``,
``runs/cts_group-signoff-release-1.5.txt``,
``runs/cts_group-eco1-signoff-release-1.5.txt``):

================== ========= ========= ========= ======== ========= ==========================
configuration      checks    setup     hold      IR       util.     power at the workload
================== ========= ========= ========= ======== ========= ==========================
``cts_channel``    28 PASS   +19.6 ps  +10.04 ps 0.193%   66.2%     6.569 mW, cells 3.284 mW
``cts_group``      29 PASS   +9.3 ps   +10.72 ps 0.857%   75.0%     71.017 mW, top's cells 11.016
``cts_group-eco1`` FAIL      -856.2 ps +10.72 ps 0.858%   75.1%     71.016 mW
================== ========= ========= ========= ======== ========= ==========================

Both levels' final DEFs and netlists are byte-identical to those of build
``m15`` in the working tree, on which the own checks below were first run,
so the figures of those checks on build ``m15`` are the release layouts'.

Functional ECO 1
----------------

The ECO's sign-off fails electrical and slack; its 28 other checks pass,
goals among them (289 cells added, 108 removed, none moved, 837 nets
rerouted). Its patch takes the routed inverter ``_49503_`` (INVxp67),
whose net ``_31843_`` the search proved equal to the write queue's load
condition, and hangs 81 cells on it: 57.4 fF against 23.04 fF, slews up to
1.324 ns, and setup -856.2 ps at SS (301 endpoints) and -261.0 ps at TT. The
ECO's routed repair inserts 139 buffers and takes them back in each pass
(after the patch -350.4 ps, after the repair -907.4 ps on build ``m15``). One
attempt, letting the repair buffer every routed net that the patch loads,
gave the same -907.4 ps and was not kept. The fix belongs in the search: no
match onto a routed net whose driver cannot take the new loads. The misses
are in ``signoff/pending`` (``cts_group-eco1:*``).

Own checks on the release layouts
---------------------------------

On build ``m15`` (the same final DEFs and netlists):

=========================== ================================================================
check                       result
=========================== ================================================================
``make flat-timing``        PASS: func setup +1.9 ps (SS), +183.4 ps (FF); hold +29.7 and
                            +10.1 ps; shift setup +264.0 and +341.2 ps
``make clock-targets``      PASS: core insertion 527.3 ps (SS), skew 29.8 ps in a partition,
                            84.3 ps across (func SS); 80.6 ps across in shift
``make crossing-skew``      PASS: func 40.7 ps (top, SS); shift 41.3 ps (partition, SS)
``make metrics``            PASS: SLVT 3.1%, 5.7%, 3.9%; utilization 65.32%; widest channel
                            10.368 um
``make divider-run``        PASS at every divider, synthesized and final netlists
``make check-floorplan``    PASS at both levels (after ``10934c3``)
=========================== ================================================================

Not run on release 1.5 when this file was written: the hand-off checks, the
IR spread, the own checks on the ECO's top and the stage hashes. The scan
shift and four-state runs are part of CI.

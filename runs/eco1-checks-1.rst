Own checks and the integrator's check on the ECO's top
======================================================

Functional ECO 1 changes the top's ingress and request table in the routed
top of release 1.2 and leaves the partition as released. Until this run none
of the project's own scripts had been run on the ECO's layout, and
``make handoff-check`` had been run on no layout since release 1.0. Two new
targets run them on the ECO (``flow/eco_checks.mk``), and the hand-off check
was also run on both released levels.

How the checks run on the ECO
-----------------------------

The own checks read ``build/cts_group/final`` and ``build/cts_channel``, so
they run again in the ECO's view folder ``build/eco1/view_build``, as
``make eco-handoff`` does. There ``cts_group/final`` is a link to
``build/eco1/final``, ``cts_channel`` to the released partition, and
``cts_group/place`` to the released top's place folder, whose
``scan_chains.txt`` describes the ECO's chains as well (the patch moves and
removes no register). ``make eco-handoff`` now removes only the views and the
hand-off in that folder, so the checks' results stay.

====================== ===============================================================
target                 what it runs in the view folder
====================== ===============================================================
``own-checks-eco1``    the four flat sessions once, then one after the other:
                       flat-timing, crossing-skew, clock-targets,
                       scan-shift-cts_group, xsim-rtl, xsim-netlist, metrics-slvt,
                       metrics-utilization, metrics-channels, ir-spread,
                       ir-spread-cases. It prints one PASS or FAIL line per check
                       and fails if any check fails.
``handoff-check-eco1`` ``handoff-check-cts_group`` against
                       ``build/signoff/cts_group-eco1/report.json``, with the
                       released partition's hand-off
                       (``view_build/handoff/cts_channel`` is a link to it)
====================== ===============================================================

The four-state runs take the RTL and bench of the patched copy
(``build/eco1/src``). Their file lists are written into
``view_build/checks`` from ``tests/xsim/*.f``, each file taken from the copy
where it holds one. ``ir-spread`` reads the ECO's sign-off power report, the
released partition's sign-off and ``signoff/cts_group_eco1.toml``
(``IR_CONFIG``). The hand-off check takes sign-off's inputs from the build
folder and the ECO's layout by sign-off's name for it
(``build/eco1/final/final.def``), and it now fails unless the hand-off's
layout equals that file by SHA-256.

The run
-------

The build folder was a copy of the release build (``release-1.2-signoff``
layouts and sign-off outputs of both levels and of the ECO). Every
``final/done`` and ``views/done`` of the released levels and the ECO's
``final/done`` and ``src/done`` were held with ``make -o``, and ``make -n``
showed no layout or synthesis step. The commands below ran at commit
``8feeaf7``, with ``$HOLD`` standing for those ``-o`` options and
``THREADS`` at most 4 in all:

.. code-block:: sh

   make $HOLD THREADS=2 own-checks-eco1
   make $HOLD THREADS=1 FLAT_THREADS=1 FLAT_FINAL_DEPS= -j4 handoff-check
   make $HOLD THREADS=1 -j4 handoff-check-eco1

The ECO's flat sessions ran first at ``-j4`` with one thread each (func and
shift at SS 14.7 and 14.1 minutes, at FF 7.7 and 7.8). After them
``own-checks-eco1`` took 8.2 minutes (scan shift's model build 237 s of it).
``handoff-check`` took 11.0 minutes at ``-j4``, with the released layouts'
flat sessions at FF for the top's crossing-skew reports (the sessions at SS,
15.4 and 14.8 minutes, had run before). ``handoff-check-eco1`` took
4.6 minutes, including the ECO top's views and hand-off files, which it
wrote again because the scripts were newer than the copied ones.

Results
-------

::

    flat-timing: FAIL
    crossing-skew: PASS
    clock-targets: PASS
    scan-shift-cts_group: PASS
    xsim-rtl: PASS
    xsim-netlist: PASS
    metrics-slvt: PASS
    metrics-utilization: PASS
    metrics-channels: PASS
    ir-spread: PASS
    ir-spread-cases: PASS
    own-checks-eco1: FAIL

    handoff-check-cts_channel: PASS
    handoff-check-cts_group: PASS
    handoff-check-eco1: PASS

The ECO's figures in the passing checks:

- Crossing skew: the same per-scope worst figures as the released top's
  (worst 25.3 ps at the top in func at SS, -53.9 ps across in shift at SS).
- Clock targets: clk_core 575.9 ps, clk_ch 540.4 ps and clk_dec 551.7 ps at
  SS against 650 and 765 ps. Skew is 21.7 ps in each partition and 77.3 ps at
  the top and across. Only one mean differs from the released top's, by
  0.1 ps.
- Scan shift: all 8 chains of the ECO's netlist shift, 0 wrong bits.
- Four-state runs: ``reset_both`` and ``reset_core`` pass on the patched RTL
  and on the ECO's netlist with the partition's (76 control signals known in
  all 26,366 and 6,304 samples).
- Metrics: SLVT 4.3% partition, 8.3% top, 5.5% whole. Utilization 64.71%.
  Channels 10.368 um widest.
- IR spread on the ECO's power report (131.243 mW): 1.386% (VDD) and 1.515%
  (VSS) at the top's cells, 1.207% and 1.146% at the partitions, 1.543% and
  1.476% with the partition's own drop. Every ``ir_spread_bad_*`` case fails
  as it must.

Flat timing misses setup in func at SS, on the ECO and on release 1.2's
layouts alike. Hold and every other mode and corner pass.

=========== ========= ========= ========= ========= ========= ==========
layout      setup WNS setup TNS endpoints hold WNS  PHY setup bnd setup
=========== ========= ========= ========= ========= ========= ==========
release 1.2 -8.0      -166.3    48        30.5      391.3     5.6
ECO 1       -11.0     -341.8    67        30.5      391.3     5.6
=========== ========= ========= ========= ========= ========= ==========

Figures in ps, func at SS. Every missing endpoint is an FTL input into the
ingress, the paths of the ``flat-timing`` row in ``signoff/pending``
(-12.7 ps at 17 inputs in ``release-1.1-signoff``). The data path of the
worst one, ``ftl_req_data[53]`` to ``u_ftl_ingress.packet[14]``, is 0.3 ps
longer on the ECO. The rest of the 3.0 ps comes from the port budget, which
the flat session counts from the clk_core register nearest the mean arrival
of all registers. On release 1.2 that is a partition register with a late
arrival of 579.2 ps. On the ECO it is a top register with 582.1 ps, while the
means agree to 0.1 ps. The pending row is keyed to the released top and
covers the ECO only if it is read that way. No row for the ECO was added.

Hand-off check
--------------

Sign-off's figure and the hand-off session's, in ps, at each mode and
corner. The partition's session reads its own hand-off. The top's and the
ECO's read the partition's hand-off Liberty.

===== ======= =========== =========== =========== =========== =========== ===========
mode  corner  partition   partition   top setup   top hold    ECO setup   ECO hold
              setup       hold
===== ======= =========== =========== =========== =========== =========== ===========
func  SS      17.5 / 17.5 27.4 / 27.4 1.6 / 1.6   19.5 / 19.5 1.6 / 1.6   19.5 / 19.5
func  TT      138.4/138.4 19.3 / 19.3 30.8 / 30.8 12.4 / 12.4 30.8 / 30.8 12.4 / 12.4
func  FF      196.3/196.3 11.7 / 11.7 37.5 / 37.5 8.1 / 8.1   37.5 / 37.5 8.1 / 8.1
shift SS      128.7/128.7 26.5 / 25.4 220.1/220.1 31.4 / 31.4 220.1/220.1 31.4 / 31.4
shift TT      217.7/217.7 19.3 / 19.3 297.8/297.8 19.0 / 19.0 297.8/297.8 19.0 / 19.0
shift FF      266.2/266.2 11.7 / 11.7 336.8/336.8 13.0 / 13.0 336.8/336.8 13.0 / 13.0
===== ======= =========== =========== =========== =========== =========== ===========

Every slack agrees within 0.05 ps except the partition's shift hold at SS
(-1.1 ps). The mean clock arrivals agree within 0.05 ps in func. In shift the
scan_clk arrival differs as follows, inside the 5 ps tolerance:

========= ========= ======== ========
corner    partition top      ECO
========= ========= ======== ========
SS        -4.4      +2.1     +2.1
TT        -3.3      +3.0     +3.0
FF        -2.9      +2.8     +2.9
========= ========= ======== ========

The ECO's figures match the released top's to 0.1 ps because the patch does
not touch the worst paths. The sessions still read the ECO's files: its
hand-off netlist holds 424 ``eco1_`` names, and its worst setup in func at
SS is 1.6074 ps against the released top's 1.5623 ps. Release 1.0's
differences at the top (up to 29 ps, ``runs/handoff-1.rst``) do not appear
on these layouts.

Bad inputs
----------

Three probes were run once:

- ``own-checks-eco1`` with the power report missing (``ECO_SIGNOFF_DIR``
  pointing at no folder) printed ``ir-spread: FAIL`` and
  ``own-checks-eco1: FAIL`` and exited 2.
- ``handoff-check-eco1`` against the released top's sign-off report failed
  (``does not say that it read build/eco1/final/final.def``). Run again
  as it stands, it passed.
- ``handoff_compare.py`` on the released top's layout against the ECO's
  report, and on the ECO's against the released name, gave
  ``the hand-off's layout ... is not the ... that sign-off read``.

Open and not run
----------------

- Flat timing in func at SS misses on the ECO (-11.0 ps, 67 FTL inputs), for
  the cause above. It is not listed for the ECO in ``signoff/pending``.
- ``build/signoff/cts_group-eco1/report.json`` holds the verdict FAIL of the
  whole run, from before the ECO's ir row was added. The check compares its
  figures, which are the same in either case.
- The scan-shift runs of the partition and ``scan-shift-case-cts_channel``
  were not run again, because the partition is the released one. The bad-input
  cases of the timing reports, the four-state runs and the hand-off were not
  run on the ECO.
- The ECO's scan chains are taken from the released top's ``scan_chains.txt``.
  The shift passes through them, but they are not checked against the ECO's
  own DEF.
- ``make eco-handoff`` was not run after its change. The ECO's hand-off
  views in the view folder were written by ``handoff-check-eco1`` at
  ``8feeaf7``, and its ``manifest.txt`` is now the hand-off rule's, with the
  crossing-skew reports.

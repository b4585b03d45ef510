Release 1.3: one clean-checkout make signoff
============================================

Two one-go runs of ``make signoff``, each in a fresh clone of main with
``build/`` linked to an empty folder, started with an environment of
nothing but ``PATH`` and ``HOME`` (signoff 1.6d, ``THREADS`` of 4 as
committed), on this machine (15 cores, 47 GB). Beside the second ran one
build, one sign-off slack run and one flat session of run ``branches-a``
(``runs/top-insertion-1.rst``), in folders of their own.

========================== =========== ========== ==== ===========================================
run                        commit      time       exit verdicts
========================== =========== ========== ==== ===========================================
``release-1.3-signoff``    ``f2385e3`` 2 h 02 min 2    three SIGNOFF PASS; three own checks failed
``release-1.3-signoff-2``  ``efd5a7f`` 1 h 44 min 0    three SIGNOFF PASS; every own check passed
========================== =========== ========== ==== ===========================================

Release 1.3 is ``efd5a7f`` and its run ``release-1.3-signoff-2``.

release-1.3-signoff (f2385e3)
-----------------------------

Both levels and the ECO reached GDS in 10 minutes. Sign-off gave
SIGNOFF PASS at ``cts_channel`` (29 checks), ``cts_group`` (30) and
``cts_group-eco1`` (31). Three own checks failed::

    ir_spread_bad_merged_pins: NOT caught (exit 2; ir-spread: cannot judge: .../input: cts_channel has supply pins ['VDD', 'VSS'], not ['VDD', '...
    ir-spread-cases: FAIL, not listed in signoff/pending
    shift_slow: no crossing.txt (see .../reports/shift_slow/session.log)
    crossing-skew: FAIL, not listed in signoff/pending
    clock-targets: FAIL, not listed in signoff/pending

- ``ir-spread-cases``: the bad case that merges the partition's VDD pins
  into one (``tests/cases/ir_spread_bad_merged_pins.sed``) named the 0.12 um
  strap's coordinates. With the 0.312 um pins it matched nothing useful,
  deleted every shape, and the check refused the input for another reason
  than the one the case exists to show, so the case counted as not caught.
  Fix ``8706f8f``: the case merges the VDD straps by layer and net, whatever
  their width. It failed the same way on the ECO's top.
- ``crossing-skew`` and ``clock-targets``: ``make signoff`` asked ``make -j4
  -k own-checks`` for three reports that read the same four flat sessions.
  Each report's make started the sessions it lacked, so a session could run
  up to three times at once into one folder (``shift_fast`` is logged three
  times), and a report read files that another start had just emptied. Fix
  ``efd5a7f``: ``make signoff`` runs the four sessions once, four at a
  time, before the own checks. The sessions themselves passed: crossing skew
  in func (2,004 pairs) and in shift at FF, clock targets at 612.5 ps.

=============================== ======================== ==========================
own check                       ``release-1.3-signoff``  ``release-1.3-signoff-2``
=============================== ======================== ==========================
``ir-spread-cases``, released   FAIL (1 of 4 not caught) PASS (4 of 4 caught)
``ir-spread-cases``, ECO's top  FAIL (1 of 4 not caught) PASS (4 of 4 caught)
``crossing-skew``               FAIL (no report)         PASS (2,004 and 2,008 pairs)
``clock-targets``               FAIL (no report)         PASS
=============================== ======================== ==========================

release-1.3-signoff-2 (efd5a7f)
-------------------------------

Started 14:45:29, ended 16:29:23 UTC (1 h 43 min 54 s, 12.9 GB at most).

================================ ======== ================================================
step                             ended    result
================================ ======== ================================================
layouts of both levels, ECO      14:56    GDS of ``cts_channel``, ``cts_group``, ``eco1``
sign-off ``cts_channel``         15:03    SIGNOFF PASS, 29 checks
sign-off ``cts_group``           15:23    SIGNOFF PASS, 30 checks
sign-off ``cts_group-eco1``      15:44    SIGNOFF PASS, 31 checks
flat sessions (4)                15:55    func and shift at SS and FF
own checks, released layouts     15:59    all pass
own checks, ECO's top            16:15    all pass (``own-checks-eco1: PASS``)
hand-off checks, stage hashes    16:29    all pass
================================ ======== ================================================

Sign-off figures (excerpts ``runs/cts_channel-signoff-release-1.3.txt``,
``runs/cts_group-signoff-release-1.3.txt``,
``runs/cts_group-eco1-signoff-release-1.3.txt``):

================== ========= ========= ======== ======== ========= ============
configuration      checks    setup     hold     IR       util.     other
================== ========= ========= ======== ======== ========= ============
``cts_channel``    29 PASS   +18.4 ps  +11.6 ps 0.280%   65.6%     clock latency 380.8 ps
``cts_group``      30 PASS   +2.5 ps   +9.1 ps  1.515%   73.8%     IR VDD 1.386%
``cts_group-eco1`` 31 PASS   +2.5 ps   +7.7 ps  1.515%   73.8%     118 added, 74 removed, 0 moved, 333 nets
================== ========= ========= ======== ======== ========= ============

Own checks, released layouts and ECO's top: flat timing (func SS +5.9 ps,
+4.4 ps on the ECO's top; func FF +186.5 ps; hold +24.8 and +12.0 ps; shift
+212.9 and +310.2 ps), crossing skew (worst 33.5 ps in a level, 31.3 ps
across, limits 60 and 120 ps), clock targets (612.5 ps core, 565.4 ps
``clk_ch``, 560.3 ps ``clk_dec`` at SS; limits 650 and 765 ps), scan shift
at both levels and on the ECO's top, the four-state runs of the RTL and the
netlists (the ECO's with its patched bench), the layout metrics (SLVT 4.6%,
6.9% and 5.3%; 7.0% at the ECO's top; utilization 64.64%; widest channel
10.368 um), the IR spread (1.386% and 1.515% at the top's cells, 1.047% and
0.981% to a partition's cells) and its four bad cases: all PASS.

Hand-off against sign-off (``make handoff-check``, ``make
handoff-check-eco1``; worst setup and hold slack and mean clock arrival at
the registers, both modes, three corners, tolerance 5 ps). Only rows that
differ by 0.5 ps or more are shown; every other row differs by less than
0.1 ps:

=============== ===== ======= ======== ======== ======== ====
level           mode  corner  kind     hand-off sign-off diff
=============== ===== ======= ======== ======== ======== ====
``cts_channel`` shift slow    hold     28.5     30.0     -1.5
``cts_channel`` shift slow    scan_clk 374.1    378.7    -4.7
``cts_channel`` shift typical scan_clk 271.9    275.3    -3.4
``cts_channel`` shift fast    scan_clk 213.0    215.8    -2.8
``cts_group``   shift slow    scan_clk 562.6    559.5    +3.1
``cts_group``   shift typical scan_clk 404.0    402.4    +1.6
``cts_group``   shift fast    hold     9.6      9.1      +0.6
``cts_group``   shift fast    scan_clk 312.8    312.2    +0.6
ECO's top       shift slow    scan_clk 562.7    559.5    +3.2
ECO's top       shift typical scan_clk 404.0    402.4    +1.6
ECO's top       shift fast    hold     9.6      7.7      +2.0
ECO's top       shift fast    scan_clk 312.9    312.3    +0.6
=============== ===== ======= ======== ======== ======== ====

The GDS check found the same cells, boxes and layers in the hand-off as in
the final layouts at both levels and on the ECO's top.

Stage hashes
------------

SHA-256 of each stage's result (``make stage-hashes``; the GDS with its
dates zeroed), first 12 digits. ``straps-c`` was built from an empty folder
in the working clone at ``f2385e3``'s layout inputs; the two release runs in
fresh clones:

=============== ========= ============== ============================ ==========
level           stage     ``straps-c``   ``release-1.3-signoff``      ``-2``
=============== ========= ============== ============================ ==========
``cts_channel`` synth     80accf10b0c1   80accf10b0c1                 same
``cts_channel`` placed    544feeaeb14e   544feeaeb14e                 same
``cts_channel`` cts       aa6937da909f   aa6937da909f                 same
``cts_channel`` routed    de713393c923   de713393c923                 same
``cts_channel`` netlist   9e6a8628fd45   9e6a8628fd45                 same
``cts_channel`` final     0ea94f9e7ee1   0ea94f9e7ee1                 same
``cts_channel`` gds       7e69a9b11d21   7e69a9b11d21                 same
``cts_group``   synth     35c5138d4ddc   35c5138d4ddc                 same
``cts_group``   placed    895c6e07a274   895c6e07a274                 same
``cts_group``   cts       4f4bb727e83b   4f4bb727e83b                 same
``cts_group``   routed    33c25f42d3d2   33c25f42d3d2                 same
``cts_group``   netlist   490558bc94b9   490558bc94b9                 same
``cts_group``   final     ba29f611bbf5   ba29f611bbf5                 same
``cts_group``   gds       47c6c278b408   47c6c278b408                 same
``eco1``        synth     c972237ee313   c972237ee313                 same
``eco1``        netlist   1bab6f509b16   1bab6f509b16                 same
``eco1``        final     87697209555e   87697209555e                 same
``eco1``        gds       9a0f6a1a51ff   9a0f6a1a51ff                 same
=============== ========= ============== ============================ ==========

Every stage repeats exactly on this machine. No second machine was at hand,
so the cause of release 1.1's -4.5 ps on another machine
(``runs/determinism-1.rst``) was not found; the verdicts of this release
rest on +2.5 ps of setup at the top.

Stamps seen changing
--------------------

During the own checks the log shows, four times::

    mv: cannot stat '.../cts_channel/place/inputs.sha.new': No such file or directory
    stamp: inputs of .../cts_channel/place changed

Several makes asked for the same content stamps at once and shared one
scratch file, so one make found it removed by another and printed a change
that did not happen. The stamps' dates did not move (placement and tree
stamps of 14:45 to 14:48) and no stage ran again; the hashes above are of
the layouts the checks read. Fix ``f56bac6`` (``tools/tools.mk``): each make
writes its own scratch file. Eight makes side by side on one stamp printed
seven such pairs of lines before the fix and none after. ``tools/tools.mk``
is not an input of any stage, so the release's layouts are the same at
``f56bac6``.

Against the asks of release 1.3
-------------------------------

==================================================== ====================== =========================
ask                                                  release 1.2            release 1.3
==================================================== ====================== =========================
SIGNOFF PASS, three configurations, one go           no (ir open)           yes
every own script on released and ECO layouts         not run on the ECO     PASS
hand-off within 5 ps                                 not run                4.7 ps at worst
IR at the top in sign-off (2.0%)                     2.72% / 2.38%          1.386% / 1.515%
flat timing, func SS                                 -12.7 ps               +5.9 ps
top setup, hold (keep +1.6, +8.1 ps)                 +1.6, +8.1 ps          +2.5, +9.1 ps
partition setup, hold (keep +17.5, +11.7 ps)         +17.5, +11.7 ps        **+18.4, +11.64 ps**
ECO's top hold                                       +8.1 ps                **+7.65 ps**
partition mean latency, SS view (release 1.2's)      389.4 ps               **392.0 ps**
core insertion, SS (margin of 587.2 ps)              587.2 ps (1.1)         **612.5 ps**
stage hashes repeat                                  not recorded           yes, three builds
CI time                                              58.6 min (shared)      17.5, 17.9 min (ci-7, -8)
==================================================== ====================== =========================

The bold rows are open and stand in ``signoff/pending`` with their causes:
the partition's latency and hold are the same tree and placement routed
beside the wider straps (``runs/partition-straps-2.rst``); the top's
insertion is set by two weak branch buffers of the tree
(``runs/top-insertion-1.rst``); the ECO's hold is at the PHY inputs in
shift at FF, whose budget in the ECO's top counts from another register
(``u_reassembly.g_meta[0].g_slot[10].meta_q[3]`` in place of
``u_ftl_ingress.channel_enable[3]``), 1.4 ps earlier.

Release 1.4.1: one clean-checkout make signoff
==============================================

One run of ``make signoff``, from 06:24:01 to 08:05:19 UTC (1 h 41 min,
exit 0), in a fresh clone of main at ``027d104``, with ``build/`` linked to
an empty folder (signoff 1.6d, ``THREADS`` of 4 as committed), on this
machine (15 cores, 47 GB), run ``release-1.4.1-signoff``. No other build
ran on the machine during it. The pictures of the README were drawn from
its build afterwards (``make picture-routed-cts_group``, ``make
picture-eco``).

=============================== ======== ==================================================
step                            ended    result
=============================== ======== ==================================================
layouts of both levels, ECO     06:35    GDS of ``cts_channel``, ``cts_group``, ``eco1``
sign-off ``cts_channel``        06:38    SIGNOFF PASS, 29 checks
sign-off ``cts_group``          06:55    SIGNOFF PASS, 30 checks
sign-off ``cts_group-eco1``     07:15    SIGNOFF PASS, 31 checks
flat sessions (4)               07:22    func and shift at SS and FF
flat sessions of the ECO (4)    07:37    the same on the ECO's top
own checks of both              07:49    every check PASS, every bad case caught
hand-off checks, stage hashes   08:05    both levels and the ECO PASS; hashes below
=============================== ======== ==================================================

Sign-off figures (excerpts ``runs/cts_channel-signoff-release-1.4.1.txt``,
``runs/cts_group-signoff-release-1.4.1.txt``,
``runs/cts_group-eco1-signoff-release-1.4.1.txt``):

================== ========= ========= ========= ======== ========= ==========================
configuration      checks    setup     hold      IR       util.     power at the workload
================== ========= ========= ========= ======== ========= ==========================
``cts_channel``    29 PASS   +22.0 ps  +12.15 ps 0.208%   65.4%     6.570 mW, cells 3.284 mW
``cts_group``      30 PASS   +4.6 ps   +9.25 ps  0.857%   74.0%     69.544 mW, top's cells 9.557
``cts_group-eco1`` 31 PASS   +4.6 ps   +9.25 ps  0.857%   74.0%     69.565 mW
================== ========= ========= ========= ======== ========= ==========================

The ECO's top adds 638 cells (462 from the patch, 176 from its repair),
removes 191, moves none and reroutes 1,477 nets, within the goals of 650,
195, 0 and 1,500. Its worst setup at SS is the top's own (+4.6 ps at the
output ``phy2_rst_n``); release 1.4's ECO missed setup by 14.2 ps. Its
gate-level runs pass 24 of 24, ``+test=full,disable`` among them, and equiv
and rtl pass (``runs/eco1-2.rst`` has the patch and its proofs).

Own checks
----------

Every own check passed on the released layouts and on the ECO's top, and
every bad case failed as it must. Flat timing in func at SS reads +1.1 ps on
the released top (FF +173.6 ps; shift +198.1 and +298.1 ps; hold +31.0 and
+12.4 ps) and +0.1 ps on the ECO's top. The hand-off checks agree with
sign-off within 0.1 ps in every row (setup, hold and mean clock arrival in
both modes at SS, TT and FF) at both levels and on the ECO's top, where
release 1.4 differed by 5.4 to 11.1 ps in shift (``runs/handoff-shift-1.rst``).
Clock targets, crossing skew, the layout metrics (SLVT 2.1%, 5.8% and 3.2%,
3.3% with the ECO's cells; utilization 64.42%; widest channel 10.368 um),
scan shift (8 chains at each level), the four-state runs and the IR spread
give release 1.4's figures on the released layouts.

Not part of ``make signoff`` and run elsewhere: the equivalence checker on
the ECO (``make equivalence-eco1``, exit 2 on build ``m14``, which has the
same ECO netlist; ``signoff/pending``) and on the released top (EQUIVALENT
on build ``m14``).

Stage hashes
------------

SHA-256 of each stage's result (``make stage-hashes``), first 12 digits.
Every stage of both levels equals run ``release-1.4-signoff``'s, so the
layouts are release 1.4's. The ECO's synthesis is unchanged; its netlist,
layout and GDS are the new patch's. The final DEFs of the three are
byte-identical to those of build ``m14``, on which the patch was searched
and its checks were first run.

=========== ======== ============ =======================
level       stage    hash         release 1.4
=========== ======== ============ =======================
cts_channel synth    ed9b938fcc86 equal
cts_channel placed   556ed42553d1 equal
cts_channel cts      db0a91466997 equal
cts_channel routed   c944514add70 equal
cts_channel netlist  a893913be49b equal
cts_channel final    9ef40850b1c6 equal
cts_channel gds      7e175b5e4447 equal
cts_group   synth    55cffcb947e0 equal
cts_group   placed   62c2d0c206bb equal
cts_group   cts      2638ca5e3d68 equal
cts_group   routed   ee54e7012a03 equal
cts_group   netlist  677a4eb40c85 equal
cts_group   final    4bcfb6afe7a5 equal
cts_group   gds      7c95c45fd02a equal
eco1        synth    6c5dbc45ccad equal
eco1        netlist  a45751d97432 new patch (11ca80691c6d)
eco1        final    64558bd88e50 new patch (9fa4e53ba5ea)
eco1        gds      3e8de0f4850c new patch (fbc8161d2f3c)
=========== ======== ============ =======================

CI
--

``.ci/run`` from a clean clone of ``027d104``, started at 08:18:56 UTC once
the release run had ended, with nothing else of the project running: exit 0
in 1,417 s (23 min 37 s). Equivalence proved both levels, the proof's bad
case and the ECO's other bad cases failed as they must, and
``equivalence-eco1`` ended with the checker's exit 2, a listed miss
(``signoff/pending``). The commits after ``027d104`` change documents and
run records only.

Release 1.6, second sign-off: one clean-checkout make signoff
=============================================================

One run of ``make signoff`` (no flags), started at 12:29:54 UTC, in a fresh
clone of main at ``0a7ba83``, with ``build/`` linked to an empty folder
(signoff 1.6d, ``THREADS`` of 4 as committed), on this machine (15 cores,
47 GB), run ``release-1.6-signoff-2``. Nothing was started by hand in the
clone while it ran. Beside it ran, in other folders, the sign-off trials
listed at the end and one CI trial.

``0a7ba83`` differs from release 1.6's first run (``105b983``, run
``release-1.6-signoff``, ``runs/release-1.6.rst``) in the specification
testbench only, as the lock now holds it (``tb/cts_scoreboard.sv``,
``tb/cts_tb.sv``, ``tb/cts_decoder_model.sv``), in the decoder-bus bench,
which connects the scoreboard's ``rst_dec_n``, ``dec_clk`` and
``dec_valid``, and in ``signoff/pending``, where the thirteen rows of the
former ``rst_n`` check are gone (bench, coverage, mutants and gate-level runs
of ``cts_channel``, ``cts_group`` and ``cts_group-eco1``, and the ECO's
``full,disable``); besides, ``make test`` waits for the ECO's layout before
the ECO's equivalence, a paragraph of ``doc/interface.rst`` is wrapped
again, and the README and records changed. No input of a layout
changed: the final DEFs of both levels and of the ECO's top are
byte-identical to run ``release-1.6-signoff``'s, and so are the flat timing,
clock-target and crossing-skew reports.

=============================== ======== ==================================================
step                            ended    result
=============================== ======== ==================================================
layout of ``cts_channel``       12:38    GDS; final DEF byte-identical to release 1.6's
                                         first run
layouts of ``cts_group``, ECO   13:03    GDS of ``cts_group`` and ``eco1``; final DEFs
                                         byte-identical to release 1.6's first run
sign-off ``cts_channel``        13:24    SIGNOFF PASS, 29 checks
sign-off ``cts_group``          14:11    SIGNOFF PASS, 30 checks
sign-off ``cts_group-eco1``     14:50    SIGNOFF PASS, 31 checks
flat sessions, own checks       15:28    every own check passes (below)
own checks of the ECO's top     16:12    PASS
hand-off checks, both levels    16:27    PASS, within 0.1 ps
ECO hand-off check, hashes      16:56    PASS, within 0.1 ps; stage hashes written;
                                         ``make signoff`` exit 0
=============================== ======== ==================================================

Sign-off figures (the logs of the three sign-off runs, whole:
``runs/cts_channel-signoff-release-1.6-2.txt``,
``runs/cts_group-signoff-release-1.6-2.txt``,
``runs/cts_group-eco1-signoff-release-1.6-2.txt``):

================== ========= ========= ========= ======== ===================== ==========================
configuration      checks    setup     hold      IR       coverage, mutants     power at the workload
================== ========= ========= ========= ======== ===================== ==========================
``cts_channel``    29 pass   +19.6 ps  +10.04 ps 0.193%   100% / 99.58%; 29, 19 6.569 mW, cells 3.284 mW
``cts_group``      30 pass   +8.9 ps   +9.51 ps  0.857%   100% / 99.81%; 29, 19 70.907 mW
``cts_group-eco1`` 31 pass   +8.9 ps   +9.51 ps  0.857%   100% / 99.82%; 29, 19 70.911 mW
================== ========= ========= ========= ======== ===================== ==========================

Coverage is lines / branches; mutants are those caught of 30 drawn over all
modules and of 20 in control logic (bars 26 and 14). Without the extra
benches (the wrap run and the decoder-bus bench), sign-off's notes give 29
and 19 in the partition, 28 and 18 at the top, and 29 and 18 on the ECO's
top. The survivors, as sign-off prints them:

* ``cts_channel``: a constant bit 0 inverted in ``key_j - key_i`` of the
  arbiter's compare (``die_entry_d``), and ``command_send`` stuck at 1 in the
  burst sequencer's PHY command die register;
* ``cts_group`` and ``cts_group-eco1``: the core reset synchronizer's
  ``stage2`` stuck at 1 as the condition of the arbiter's group valid reset,
  and ``grant_next`` stuck at 1 at the arbiter's grant die register.

These are at the lines of the four survivors that ``doc/verification.rst``
(Known misses) explains; which compare instance the partition's key-compare
mutant hits was not traced.

The gate-level runs pass from every start at each level and on the ECO's top
(24 of 24: twelve runs on the synthesized and on the final netlist), the
two runs of ``reset_min`` and the ECO's ``full,disable`` among them. Every
figure that sign-off records lies within its 2% of ``runs/signoff.csv``
(written by run ``release-1.6-signoff`` on the same layouts): 17 figures at
each level and 16 on the ECO's top, all equal to that run's; the only other
figures that moved are the new coverage and mutant figures and the
simulation time.

Own checks on the release layouts
---------------------------------

The reports of the flat sessions are byte-identical to release 1.6's first
run, so the figures are those of ``runs/release-1.6.rst``:

=========================== ================================================================
check                       result
=========================== ================================================================
``make flat-timing``        PASS: func setup +10.8 ps (SS), +186.4 ps (FF); hold +28.0 and
                            +7.2 ps; shift setup +248.9 and +327.8 ps, hold +28.0 and +1.4 ps
``make clock-targets``      PASS: core insertion 582.3 ps (SS), skew 32.6 ps in a partition,
                            82.0 ps across (func SS); 78.4 ps across in shift
``make crossing-skew``      PASS: func 31.1 ps (top, FF); shift 41.3 ps (partition, SS)
``make metrics``            PASS: SLVT 3.1%, 6.5%, 4.2%; utilization 65.32%; widest channel
                            10.368 um
``make divider-run``        PASS at every divider, synthesized and final netlists
``make scan-shift``         PASS at both levels, 8 chains each
``make xsim``               PASS, RTL and netlists
``make ir-spread``          PASS: top cells 0.857%, partitions 0.238% of VSS (worst rail)
=========================== ================================================================

Functional ECO 1
----------------

The ECO's change script is the one committed for release 1.6
(``eco/1-change.tcl``); its sign-off counts 437 cells added, 157 removed,
none moved, 48 released cells resized and 1,063 nets rerouted, and its
frozen check and goals pass. The ECO's own checks (``make own-checks-eco1``)
pass, with reports byte-identical to release 1.6's first run: flat timing in
func at SS +9.9 ps setup and +28.0 ps hold, core insertion 582.3 ps, skew
across 81.9 ps, crossing skew 41.3 ps in the partition in shift, IR spread
and its bad cases, scan shift, the four-state runs and the layout metrics
(SLVT 6.6% at the top).

Hand-off
--------

``make handoff-check`` built the hand-off views of both levels from this run
and timed them in a plain timer: every figure (setup, hold and clock arrival,
both modes, SS, TT and FF) within 0.1 ps of sign-off's, and the hand-off GDS
equal to the final layout, at both levels (excerpt of the top's below).
``make handoff-check-eco1`` did the same for the ECO's top, also within
0.1 ps. The stage hashes (``build/stage_hashes.txt``) equal those of run
``release-1.6-signoff`` at every stage of both levels and of the ECO.
``make signoff`` ended at 16:56:11 with exit 0, after 4 h 26 min.

.. code-block:: text

   func   slow    setup          8.9       8.9    -0.0  ok
   func   fast    hold           9.5       9.5    +0.0  ok
   shift  slow    setup        255.7     255.7    -0.0  ok
   shift  fast    hold          10.9      10.9    +0.0  ok
   handoff timing cts_group: PASS
   handoff GDS cts_group: PASS
   handoff-check-cts_group: PASS

Beside the run
--------------

Before the run, in other folders, sign-off runs with ``--only`` on main's
sources: ``design,bench`` for ``cts_group`` and ``cts_group-eco1`` (16 of 16
each), ``coverage`` for ``cts_group`` (5 of 5, the decoder-bus bench's six
runs among them with the scoreboard's inputs connected) and ``mutants`` for
``cts_group`` (29 of 30 and 19 of 20). During it, on the netlists of release
1.6's first run (byte-identical layouts): ``gatesim`` of ``cts_group`` and
``cts_channel`` (24 of 24 each), ``coverage,mutants`` of ``cts_channel`` and
``coverage,mutants,gatesim`` of ``cts_group-eco1``, all passing. A CI trial
(``.ci/run`` in a clean clone of ``72a8303``, documents only beyond
``0a7ba83``) exited 0 in 60 min 24 s, beside the release run.

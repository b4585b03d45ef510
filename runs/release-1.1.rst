Release 1.1: make signoff from a clean checkout
===============================================

Run ``release-1.1-signoff``: a fresh clone of commit ``de2a08e`` with an
empty ``build/`` (a link to a new folder), ``make signoff`` in one go,
default ``THREADS`` (4), started 21:13:16 UTC. Other runs of this session
(``cts_group-route-41`` checks and the wider-strap IR runs) shared the machine
for its first minutes; from 22:00 a second checkout (below) ran beside it.

======================================== ===========================================
step                                     ended (UTC), from the start
======================================== ===========================================
both levels to GDS and the partition's   21:24:59, 11.7 min
routed views
``cts_channel`` whole sign-off           21:42:14, 29.0 min: **SIGNOFF PASS**
``cts_group`` whole sign-off             22:03:33, 50.3 min: **SIGNOFF FAIL**
own checks                               see below
======================================== ===========================================

``cts_channel``: SIGNOFF PASS, 29 checks passed (record 16 of 16). Setup
+17.5 ps, hold +11.7 ps (both modes, SS, TT, FF), IR 0.335%, coverage 100%
of lines and 99.57% of branches, mutants 29 of 30 and 19 of 20, gate-level
runs 24 of 24, power 14.91 mW, utilization 65.67% in sign-off's count.

``cts_group``: SIGNOFF FAIL, 26 passed::

    FAIL  exceptions   2 of 3 items passed, 860 s
            fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at constraints/cts_group/func.sdc:188 from constraints/cts_group/func.sdc:159
    OPEN  ir           0 of 2 items passed, 686 s
            fail drop/VDD: 2.7211 % (at most 2), 19 mV at u_channel3 (320.484, 106.92) [open: tool: ...]
            fail drop/VSS: 2.379 % (at most 2), 16.7 mV at u_channel2 (261.492, 106.92) [open: tool: ...]
    OPEN  slack        41 of 42 items passed, 241 s
            fail setup/func/SS: -0.004522 ns (at least 0), u_channel3/event_valid to u_ftl_response.g_channel[3].near_credit[1]$_DFF_P_/D; 1 of 30535 endpoints miss [open: ...]
    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 15, recorded as 14 (within 0.02)
            fail hold_slack_ns: 0.006355, recorded as -0.013292 (within 0.0167)
    SIGNOFF FAIL cts_group (not signed off): 26 passed; failed: exceptions, record; open: ir, slack

Setup -4.5 ps (func SS, one endpoint), +31.0 ps at TT, +37.8 ps at FF; hold
+6.4 ps (func FF), +8.2 ps in shift at FF, +18.1 ps in shift at TT; coverage
100% and 99.81%; mutants 29 of 30 and 19 of 20; gate-level runs 24 of 24;
DRC, LVS and routing clean; power 131.63 mW.

The two failures and their fixes:

* ``exceptions``: the false path that commit ``e401d48`` put beside the
  strip's bounds matched no path, because bounds that start at the
  partitions' PHY output pins already make those pins the start of every path
  through them. Commit ``9ad988c`` drops it. Its effect was checked on a
  second fresh clone of ``9ad988c``, which took the partition's build from
  this run (its inputs were unchanged) and rebuilt the top from synthesis:
  synthesis output and final DEF equal this run's byte for byte, and
  ``signoff run signoff/cts_group.toml --only sdc,exceptions,constrained,slack,electrical``
  gave exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21, electrical 13
  of 13, and slack as above (``OPEN``, the one pending endpoint).
* ``record``: ``runs/signoff.csv`` still held release 1.0's figures; it now
  holds this run's (exceptions as after ``9ad988c``). The record check was not
  run again.

So, at commit ``9ad988c`` and later, the top's whole sign-off is expected to
read SIGNOFF OPEN with ``ir`` (tool row) and ``slack`` (one endpoint) open;
that whole run was not made.

Own checks
----------

``make -k own-checks`` ran after the two sign-offs in the same call:

====================== ==========================================================================
check                  result
====================== ==========================================================================
scan-shift             PASS at both levels, 8 chains each
xsim                   PASS, RTL and netlists (76 control signals known in every sample)
metrics-slvt           PASS: 4.3% partition, 6.1% top, 4.8% whole
metrics-utilization    PASS: 64.71% (64 +/- 2%)
metrics-channels       PASS: 10.368 um widest
flat-timing            func SS **FAIL**: setup -12.7 ps at 17 FTL inputs (hold +30.2 ps); func FF
                       PASS (setup +178.4, hold +12.1 ps); shift: the sessions stopped (below)
clock-targets          func PASS: insertion 587.2 ps core, 536.3 ps ``clk_ch``, 516.4 ps
                       ``clk_dec`` at SS (321.9 ps core at FF); skew 21.7 ps in each partition,
                       98.1 ps at the top and across at SS, 54.5 ps across at FF
crossing-skew          func PASS: worst -11.8 ps at the top and +17.4 ps in the partitions at SS,
                       -14.4 and -18.4 ps at FF (60 ps in a level)
ir-spread              PASS (run ``ir-4``, the same target with ``IR_FINAL_DEPS=`` and its own
                       ``IR_DIR`` beside the run, on its sign-off outputs): top cells 1.386% VDD,
                       1.515% VSS; partitions 1.207% and 1.146%, 1.543% and 1.476% with their own
====================== ==========================================================================

The shift sessions stopped at once::

    flat session failed: Error: flat_shift.sdc, 92 flat: the partition SDC makes no clock phy_clk

The flat session puts the partitions' clocks into the top SDC right after its
``set_propagated_clock`` block, which ``e401d48`` moved behind the PHY clocks
that use them. Commit ``42f2c4a`` puts them ahead of shift's case analysis
instead; the shift sessions then passed (below). The FTL inputs' flat miss stands in
``signoff/pending`` (``flat-timing``): the flat session counts their budget
from the register nearest the mean of all registers, the partitions'
included, about 17 ps later than the top's own, and the top's FTL inputs keep
3.6 ps in sign-off (27.1 ps in release 1.0).

On the second checkout, pulled to ``42f2c4a`` (the same layouts), ``make -k
own-checks`` ran the shift sessions to the end: flat timing in shift passes
(setup +215.2 ps at SS, +332.2 ps at FF; hold +30.2 and +12.1 ps), crossing
skew passes (shift: -10.4 ps at the top and 21.1 ps in the partitions at SS,
18.1 and -15.2 ps at FF), clock targets and ir-spread pass, and flat timing
stays open only on func SS's FTL inputs (listed in ``signoff/pending``).

``make equivalence`` on the second checkout (``9ad988c``, the same final
netlists): EQUIVALENT (exit 0) at both levels.

Not run for this release: ``make handoff-check`` (a second checkout at
``9ad988c`` started ``make handoff``, whose flat sessions stopped the same
way), and a CI trial.

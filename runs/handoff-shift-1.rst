Hand-off shift 1: the clock gates in the integrator's shift timing
==================================================================

In run ``release-1.4-signoff`` the integrator's check (``make handoff-check``)
agreed with sign-off in func at every corner but differed in shift by up to
11.1 ps at both levels. Release 1.3, which had no synthesis clock gates,
agreed in shift too. This record gives the cause, the fix in the hand-off
scripts and the figures before and after it, on the layouts of build
``m14``. Its final DEFs are those of run ``release-1.4-signoff`` (same
SHA-256), and the checks compare with ``build/signoff/<level>/report.json``
of that build.

Cause
-----

Sign-off's worst hold path of the partition in shift at SS runs between two
registers that sit behind clock gates (``hold.rpt``)::

    Startpoint: u_deadline_arbiter.grant_die_q[0]$_DFFE_PP_
    Endpoint: u_die_tracker.issue_die_q[0]$_DFFE_PP_
     7    4.9326    0.0253    0.0266    0.3868 ^ clockgate$_106/GCLK (ICGx3_ASAP7_75t_L)
    32   20.8044    0.0364    0.0329    0.4498 ^ clockgate$_105/GCLK (ICGx8DC_ASAP7_75t_L)
                                        0.0310   slack (MET)

The hand-off session never timed that path. Its worst hold was an input
path (``event_ready`` to ``u_die_tracker.event_read[0]``, 42.0 ps). In shift
``scan_en`` drives every gate's ``SE`` pin to 1. The kit's ICG cells have a
condition (``ENA + !ENA * SE``) on their falling arc from ``CLK`` to ``GCLK``
and none on the rising arc, and OpenSTA drops the arc without a condition
once a conditional arc between the same pins is true. So no rising edge
reaches the registers behind the gates. Sign-off times with its own copy of
the kit's sequential Liberty, in which that condition is removed
(``runs/shift-timing-1.rst``), and so it times them. With the fix's new
check on the hand-off SDCs as they were, 4,984 of the partition's 5,858
register clock pins and 12,484 of the top's 14,177 had no arrival for their
active edge at SS.

The same hole moved the port budgets. The hand-off SDC is written from a
session that reads ``constraints/<level>/shift.sdc``, whose
``at_mean_arrival`` picks the register nearest the mean clock arrival as
the budgets' reference. Without the gated registers the mean at the top at
SS was 565.2 ps instead of 575.8 ps, and the written SDC counted every
shift budget from ``u_reassembly.u_decoder_port.data_q[81]`` instead of
sign-off's ``u_reassembly.g_meta[3].g_slot[27].meta_q[5]``. The top's worst
hold in the hand-off was then an FTL input, 8.5 ps worse than sign-off's::

    Startpoint: ftl_req_valid (input port clocked by scan_clk)
    Endpoint: u_ftl_ingress.packet[90]$_DFFE_PP_
     518.6  518.6   clock network delay (propagated)
              23.4   slack (MET)

Sign-off's own worst hold at the top at SS is a register pair behind
``clockgate$_41`` (31.8 ps). The other two suspects were ruled out. The
partition's Liberty views are written in func mode, one corner a session
(``flow/common/views.tcl``), and the top's shift timing uses them, but
sign-off reads the very same files, so they cannot make the two differ.
The written shift SDCs differ from those before the fix only in the
reference register and the added holds, so the way they resolve the scan
clock and the budgets is not a cause of its own.

Fix
---

``flow/common/handoff_sdc.tcl`` holds the ``SE`` pins of every clock gate
at 0 in shift before it reads the SDC, so the reference registers are
picked from all registers, and it ends the written shift SDC with those
holds and a comment on why (165 pins in the partition, 687 at the top). At
0 neither of the gate's conditions is decided, and the timer keeps both
arcs with the delays that it takes at 1. This is the hold that the flat
timing session already makes. ``flow/common/handoff_check.tcl`` now fails
when a register clock pin has no arrival for its active edge, and
``tests/cases/handoff_bad_sdc_gates_shut.sed`` removes the holds from the
partition's shift SDC at SS to see that it does::

    FAIL: shift slow: 4984 of 5858 register clock pin(s) get no active clock edge, e.g. ...
    handoff_bad_sdc_gates_shut: fails as it must ('register clock pin\(s\) get no active clock edge')

The other five bad cases still fail as they must. The shift SDCs now name
sign-off's reference register at every corner at both levels, and the func
SDCs are unchanged.

Figures
-------

Shift mode, hand-off against sign-off (ps). Setup did not move at any
corner (differences within 0.1 ps before and after).

=========== ======= ======== ======== ======== ======= ======== =======
level       corner  figure   sign-off before   diff    after    diff
=========== ======= ======== ======== ======== ======= ======== =======
cts_channel SS      hold     31.0     42.0     +11.1   31.0     +0.0
cts_channel SS      scan_clk 414.1    409.4    -4.7    414.0    -0.0
cts_channel TT      hold     20.3     25.6     +5.4    20.3     +0.0
cts_channel TT      scan_clk 299.5    297.6    -1.9    299.5    -0.0
cts_channel FF      hold     12.1     13.1     +1.0    12.1     -0.0
cts_channel FF      scan_clk 233.8    233.4    -0.4    233.8    +0.0
cts_group   SS      hold     31.8     23.4     -8.5    31.8     -0.0
cts_group   SS      scan_clk 575.8    565.2    -10.6   575.7    -0.0
cts_group   TT      hold     19.1     23.3     +4.2    19.1     -0.0
cts_group   TT      scan_clk 412.8    407.2    -5.7    412.8    -0.0
cts_group   FF      hold     12.4     15.1     +2.7    12.4     +0.0
cts_group   FF      scan_clk 320.1    316.7    -3.5    320.1    -0.0
=========== ======= ======== ======== ======== ======= ======== =======

Func gave the same figures before and after, within 0.1 ps of sign-off at
every corner. After the fix ``handoff-check-cts_channel`` and
``handoff-check-cts_group`` both PASS. The ECO's top, timed by hand in
shift with the new scripts against the ECO's sign-off report of run
``release-1.4-signoff``, also agrees within 0.1 ps at SS, TT and FF (hold
31.8, 19.1 and 12.4 ps, ``scan_clk`` arrival 576.3, 413.2 and 320.4 ps).

How it was run
--------------

``make -n handoff-check`` in the working tree listed every layout stage,
since the stamps of the stage inputs are remade under ``-n``. The hand-off
was therefore built in a cache folder of its own, with ``HANDOFF_DIR``,
``HANDOFF_CHECK_DIR`` and the logs set there and ``-o`` on both levels'
``final/done`` and ``views/done`` and on the crossing-skew reports. Then
``make -n`` showed no layout stage. Build ``m14`` has no views of the top
and no ``crossing_skew_shift_fast.txt``, so those five files were copied
from run ``release-1.4-signoff``, whose top ``final.odb`` and
``final.spef`` are byte-identical. The timing check reads none of them. The
same build of the hand-off, with the scripts before the fix, gave the
figures of the release run exactly. The SDCs and checks took about 6
minutes at ``-j4``. The stage hashes, computed with ``flow/stage_hashes.py``
on stage DEFs written to the same cache folder, equal all 22 of
``runs/release-1.4.rst``.

Not checked
-----------

- ``make handoff-check`` was not run into ``build/handoff``, and ``make
  stage-hashes`` was not run, for the reason above.
- ``make handoff-check-eco1`` was not run. The ECO's shift figures above
  come from the ECO's netlist and SPEF of run ``release-1.4-signoff``'s
  hand-off, with the SDCs written again. The ECO's func was not timed again.
- With ``SE`` at 0 the timer takes the gates' ``ENA`` checks from the
  kit's ``!SE`` tables, and both conditional falling arcs of a gate, where
  sign-off takes the unconditional tables and one falling arc. The worst
  setup and hold agree, but these checks and the falling-edge latencies
  behind the gates were not compared with sign-off one by one.
- The top's shift timing, in sign-off and in the hand-off alike, rests on
  the partition's func views. A shift view of the partition would change
  what the top's layout flow reads, so it is left for the next base
  release.

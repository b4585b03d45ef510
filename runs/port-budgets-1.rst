Port budgets and modes in the flow's repairs; hold in shift at the PHY feed-throughs
===================================================================================

Release 1.0 left the top at SIGNOFF OPEN on hold in shift at the 264 PHY
inputs that the top passes straight to the partitions (``phyN_cmd_ready``,
``phyN_rd_valid``, ``phyN_rd_data``). This record covers the cause in the
flow, the fixes and the runs that judged them: ``cts_group-route-36`` to
``-41`` and ``cts_channel-route-13`` to ``-17``, made from the layouts of
release 1.0 (``cts_group-route-35``, ``cts_channel-route-12``).

Failing lines
-------------

``signoff run signoff/cts_group.toml --only slack,electrical`` on a rebuild of
commit ``2f00cbb`` (the layouts of ``cts_group-route-35``, the same figures as
``cts_group-signoff-whole-8``)::

    fail hold/shift/TT: -0.005267 ns (at least 0), phy1_cmd_ready to u_channel1/phy_cmd_ready; 73 of 30563 endpoints miss
    fail hold/shift/FF: -0.013292 ns (at least 0), phy0_cmd_ready to u_channel0/phy_cmd_ready; 130 of 30563 endpoints miss

Sign-off's path at FF: the input's budget counts from its reference register
``u_reassembly.g_meta[3].g_slot[60].meta_q[5]$_DFF_P_/CLK`` (early clock
arrival 292.7 ps), the data reaches ``u_channel0/phy_cmd_ready`` at 303.8 ps,
and the partition's view asks 158.5 ps of hold after its ``clk_core`` pin,
which the clock reaches at 149.2 ps.

What the router's session saw
-----------------------------

The same layout, timed in the router with the flow's two corners (slow,
fast) and the shift SDC, path ``phy0_cmd_ready`` to ``u_channel0/phy_cmd_ready``
at the fast corner (ps):

============================================== ===================== ============= ========
session                                        reference register    partition     slack
                                               (early arrival)       clock pin
============================================== ===================== ============= ========
sign-off (its own extraction, FF alone)        292.7                 149.2         -13.29
router, its own extraction (as the ECO times)  289.9 (another reg.)  141.3         -7.96
router, sign-off's SPEF                        289.9 (same as above) 149.0         -15.93
router, sign-off's SPEF, fast corner's own     294.7                 149.0         -11.15
pick (``port_reference`` below)
router, sign-off's SPEF, sign-off's register   292.7                 149.0         -13.12
============================================== ===================== ============= ========

Three causes stand out:

1. **Modes without scenes.** The router times a mode only through its
   scenes. The routed ECO read func first, which took over the session's
   two scenes, and then shift, which got none: its hold repair in shift
   timed func only, so ``ECO_SHIFT_HOLD = 1`` never saw a shift path. The
   clock-tree step read shift first, so its shift repair was real, and func
   was left without scenes after it. The router says so only in warnings;
   the excerpts are in ``tools/logs/flow-modes.txt``.
2. **Extraction.** On the same wires the router's own extraction put the
   partitions' clock pins 7.9 ps earlier at FF than sign-off's OpenROAD
   extraction does (``clock_partition_west`` drives its 19.9 fF net in
   45.4 ps against 53.9 ps; total R and C of the net agree within 3%, the
   RC networks differ). With sign-off's SPEF the router's clock pin is
   within 0.2 ps of sign-off's.
3. **Reference registers.** With both corners loaded, ``at_mean_arrival``
   picks the register nearest the mean at both corners at once (early
   arrival 289.9 ps at FF), where sign-off picks the one nearest the mean at
   FF (292.7 ps). Even the fast corner's own pick in the router (294.7 ps)
   is not sign-off's register: about as many registers lie within 0.03 ps of
   the mean as the two timers differ by, and their early arrivals spread over
   a few ps, so the pick itself moves the budget by up to about 2 ps between
   timers.

Fixes
-----

* ``flow/common/read_mode.tcl``: func always takes over the session's
  scenes; shift gets a scene a corner of its own (``shift_slow``,
  ``shift_fast``), with its parasitics before its SDC is read; the mode read
  becomes the mode of the repairs. Used by the clock-tree step
  (``cts_finish.tcl``) and the routed ECO (``route_eco.tcl``).
* The SDCs of both levels count ``-max`` budgets from the register nearest
  the slow corner's mean and ``-min`` budgets from the one nearest the fast
  corner's when the session holds both corners (``port_reference``); in a
  session of one corner, as in sign-off, it is ``at_mean_arrival`` itself.
* The routed ECO ends on sign-off's extraction: the routed design is written
  out, extracted by OpenROAD as sign-off extracts it, hold in each mode is
  repaired where it misses at the fast corner and func setup where it misses
  at the slow one, and the worst slack of each interface is written to
  ``build/<level>/route/signoff_parasitics.txt``.
* At the top, one ``HB2xp67`` on each of the 264 feed-throughs before global
  routing (``flow/cts_group/route_phy_hold.tcl``), sized from both ends of
  the window: hold in shift at FF needs at least 13.3 ps more, and the
  feed-throughs had only 64.6 ps of setup in func at SS (the strip's share of
  the PHY budget; ``signoff/pending`` of release 1.0 had wrongly given 479 ps).
  A first try with ``HB4xp67`` (``cts_group-route-36``) took 110.7 ps at SS in
  place and missed func setup by 43 ps at 265 endpoints.
* Two faults that the working shift repair brought out, each found by
  sign-off's electrical check at the top: the hold repair in shift sized port
  buffers down, and each partition's ``scan_out[0]``, driven over 156 um to
  its pin, reached 353 ps (``cts_group-route-38``) and 332 ps (``-39``)
  against the pin's 320 ps. The repairs in shift now keep port buffers, and
  the partition's routed repairs hold its output ports to 288 ps
  (``ECO_PORT_MAX_TRANSITION``); its ``scan_out[0]`` then had 202 ps at its
  own 10 fF.

Runs
----

================================ ===================================================================
run                              what changed, and what sign-off's slack and electrical checks gave
================================ ===================================================================
``cts_channel-route-13``,        partition M5 straps of 0.312 um (``runs/partition-straps-1.rst``),
``cts_group-route-36``           scenes per mode, per-corner references, ``HB4xp67`` on the
                                 feed-throughs: hold in shift met, func setup -43.1 ps at 265 PHY
                                 inputs and -20.1 ps at a top register
``cts_group-route-37``           the same partition, ``HB2xp67``: built for the IR figures only
``cts_channel-route-14``,        release 1.0's straps, ``HB2xp67``: setup +2.5, hold +4.4 ps, but
``cts_group-route-38``           each partition's ``scan_out[0]`` at 353 ps against 320 ps
``cts_channel-route-15``,        port buffers kept in the repairs in shift: ``scan_out[0]`` 332 ps
``cts_group-route-39``
``cts_channel-route-16``,        the partition's output ports held to 288 ps in its routed repairs:
``cts_group-route-40``           electrical passes; setup -4.5 ps at one top register
``cts_channel-route-17``,        func setup repaired on sign-off's extraction as well: no move found
``cts_group-route-41``           on that path, the same -4.5 ps
================================ ===================================================================

The partition's own sign-off slack passed in each of runs 14 to 17
(``cts_channel-route-16``: setup +17.5 ps, hold +11.7 ps). Run 15's partition
was built by two make calls at once, which raced on its clock-tree step;
run 16 rebuilt it alone.

After
-----

Sign-off's slack check on ``cts_group-route-41`` (``signoff run
signoff/cts_group.toml --only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 210 s
    FAIL  slack        41 of 43 items passed, 211 s
            fail setup/func/SS: -0.004522 ns (at least 0), u_channel3/event_valid to u_ftl_response.g_channel[3].near_credit[1]$_DFF_P_/D; 1 of 30535 endpoints miss, by 0.004522 ns in all
            fail pending/hold/shift/*: nothing fails under the pending row cts_group:slack:hold/shift/*: remove the row
    figures: period_ns=0.8333 setup_slack_ns=-0.004522 hold_slack_ns=0.006355

====================================== ============= ================
figure (sign-off, ps)                  route-35      route-41
====================================== ============= ================
hold in shift, FF, worst               -13.3         +6.4 (all modes)
hold in shift, FF, PHY inputs          -13.3         +8.2
hold in shift, TT                      -5.3          +18.1
setup in func, SS, PHY inputs          +64.6         +3.3 (phy2)
setup in func, SS, worst               +11.7         **-4.5** (one endpoint)
endpoints missing                      130 (FF)      1
====================================== ============= ================

The setup miss is a path that crosses the die from partition 3's
``event_valid`` through 12 repeaters to the FTL response; in release 1.0 it
had +16.2 ps. The partition's routed repairs now close its outputs 12 ps
later (``clk_core`` to ``event_valid`` 513 against 501 ps in its slow view),
the ECO on its own extraction saw +2.7 ps there, and its repair on sign-off's
extraction found no move. It stands in ``signoff/pending``
(``cts_group:slack:setup/func/SS``).

The router's session against sign-off
-------------------------------------

``python3 flow/common/port_budget_table.py --router
build/cts_group/route/signoff_parasitics.txt --signoff <sign-off folder>``
groups sign-off's endpoint slacks (``timing/MODE/CORNER/sta.tsv``) as the
ECO's table groups its own: by the input port where an endpoint's worst path
starts, by the output port where it ends, or as registers. It exits 1 when a
group differs by more than 2 ps and 2 on an unreadable or missing file (seen
with a one-line file and a missing folder). Worst hold in shift at FF on
``cts_group-route-41``, the ECO's table against the sign-off run above (ps):

==================== ========= ========= ==========
interface            router    sign-off  difference
==================== ========= ========= ==========
input ftl            30.69     30.64     +0.05
input phy0           8.72      8.24      +0.48
input phy1           9.65      9.17      +0.48
input phy2           18.79     18.32     +0.47
input phy3           19.04     18.57     +0.47
input scan           32.25     31.86     +0.39
registers            12.19     12.19     0.00
output dec           26.77     61.11     -34.34
output ftl           47.84     61.79     -13.95
output phy0 to phy3  106.69    147.50    -40.81 (phy3; -40.8 to -40.8)
output scan          5074.02   5116.77   -42.75
==================== ========= ========= ==========

Every input interface and the registers agree within 0.5 ps. The output
groups do not: the router counts an output's ``-min`` budget from the late
clock arrival of its reference register, sign-off from the early one, so the
router's output hold is lower by about the spread between the two (35 to
43 ps here), on the safe side. This part of the requirement, within 2 ps at
every interface, is not met for the outputs; their hold has 26 ps or more
in the router and 61 ps or more in sign-off. In func at FF the FTL and scan
inputs differ by -2.0 and -1.7 ps and the PHY, strip and register groups by
0.0 ps; in func at SS (setup) every input group and the registers agree
within 0.5 ps, and the FTL outputs differ by -40.0 ps for the reason above. The partition's own table
(``cts_channel-route-16``) agrees within 1.1 ps on its inputs and registers;
its outputs differ by 17 to 24 ps for the same reason. The flow repairs hold
only at the fast corner and setup only at the slow one, so the other side at
each corner counts from the other corner's register.

Not done
--------

* The placement stage has no reference registers to match: before the
  clock tree the budgets count from the ideal clock edge in both timers.
* The hold repair on sign-off's extraction found nothing to repair in these
  runs, so that branch of ``route_eco.tcl`` has run only with the setup
  repair of run 41, which changed nothing.
* Crossing skew and flat timing were judged again only in the release run
  (``runs/release-1.1.rst``).

FTL input margin at the top, and the routed hold repair in shift
================================================================

The top's FTL inputs (``ftl_req_*`` into ``u_ftl_ingress``) kept 27.1 ps of
setup in func at SS in release 1.0 (``cts_group-route-35``) and 3.6 ps in
release 1.1, and flat timing missed them. This record covers the cause, the
fix in the top's routed ECO, and what the router does with func's setup
while it repairs hold in shift. Runs ``cts_group-route-ftl0`` to ``-ftl2``
rebuilt the top from its clock tree to GDS on a copy of the release 1.2 build
folder, with the release 1.2 partition (``cts_channel-route-16``) left as it
was.

Failing lines
-------------

``make flat-timing`` in run ``release-1.1-signoff`` (``signoff/pending``)::

    flat-timing  flat timing in func at SS misses setup by 12.7 ps at 17 FTL input paths,
      ftl_req_data[76] to u_ftl_ingress.spare[37]

Sign-off's slack check on the release 1.2 layout (the same DEF as
``cts_group-route-ftl0``), worst FTL endpoints read from its
``timing/MODE/CORNER/sta.tsv``::

    func SS  setup  +4.75 ps  ftl_req_data[48] to u_ftl_ingress.packet[9]
    func FF  hold  +21.19 ps  ftl_req_data[76] to u_ftl_ingress.spare[37]

Every one of the 175 FTL input paths carries three or four hold buffers,
136 ps at SS on average, and sign-off still finds 21 ps of hold in hand at FF.

Cause
-----

The SDC picks each port budget's reference register (``port_reference``,
commit ``e401d48`` of release 1.1) from the clock arrivals that the session
holds when the SDC is read. The routed ECO reads ``func.sdc`` before it
extracts anything, so the pick is made on the unrouted tree. With the
per-corner pick of ``e401d48`` the FTL inputs' ``-min`` budget then counted
from ``u_reassembly.g_meta[0].g_slot[103].meta_q[0]``, which the routed tree
clocks at 254.5 ps at FF (early), against 273.5 ps for the register that
sign-off picks on the same layout. The ECO's first func pass thus saw the FTL
inputs 19 ps short of hold that sign-off does not see, and padded them until
its 10 ps setup margin stopped it: the router reported -23.0 ps of setup and
-10.4 ps of hold after routing, inserted 2,534 hold buffers, and kept
2.1 ps where more hold margin would have cost the setup margin (its log
lines are in ``tools/logs/ftl-margin-1.txt``).

The register that release 1.0's ``at_mean_arrival`` picked for both corners
on the same unrouted arrivals lies near the routed mean at FF. A timing
session on the release 1.2 layout (the router, slow and fast corners, the
SDC read before the extraction, as the ECO reads it) shows the difference:

=================================== ===================== ==================
SDC                                 FTL setup, slow (ps)  FTL hold, fast (ps)
=================================== ===================== ==================
release 1.1 (``port_reference``)    4.16                  4.16
release 1.0 (``at_mean_arrival``)   4.44                  24.58
release 1.1, read after extraction  3.44                  21.49
=================================== ===================== ==================

None of the other changes of release 1.1 touches these paths: the clock tree
and the hold repairs before routing are the same, the delay cells of
``route_phy_hold.tcl`` sit on the PHY feed-throughs, and the repairs in
shift and on sign-off's extraction added no lasting hold buffer in the runs
below.

Fix
---

The top's ECO (``flow/cts_group/route_timing.tcl``) extracts the routed
wires before ``flow/common/route_eco.tcl`` reads the SDC, so the reference
registers are picked on the routed tree as sign-off picks them. The budgets
and their reference rule are unchanged. The first func pass then starts at
hold slack +6.0 ps instead of -10.4 ps, and the ECO puts 31 hold buffers
into the FTL inputs' fan-out cones instead of 62.

Hold repair in shift
--------------------

The routed ECO repairs hold in shift with func's scenes still loaded (four
scenes: ``slow``, ``fast``, ``shift_slow``, ``shift_fast``). A session on
the release 1.2 layout asked the router's ``repair_timing -hold`` in shift
for 30 ps of hold margin:

===================================== ============ ========== ================ =============
repair in shift                       func setup,  FTL setup, shift hold, fast hold buffers
                                      slow (ps)    slow (ps)  (ps)             added
===================================== ============ ========== ================ =============
none                                  1.16         4.16       12.99            0
``-hold_margin 30``                   0.10         1.60       18.02            16,442
``-hold_margin 30 -setup_margin 10``  1.16         4.16       18.02            16,432
===================================== ============ ========== ================ =============

So the router's hold repair times setup in every scene, func's included,
and keeps it at the setup margin it is given, which is 0 when none is
given. The router's routed repair also takes back a whole round that loses
a check met before in any mode (``tools/logs/ftl-margin-1.txt``). The shift passes of the routed
ECO and of its sign-off extraction step now get ``ECO_SHIFT_SETUP_MARGIN``,
which the top sets to its func margin (10 ps). The partition sets none and
repairs as before.

Runs
----

Figures of the router's session on sign-off's extraction at the end of the
ECO (``build/cts_group/route/signoff_parasitics.txt``), and of sign-off's
slack check where it was run (``signoff run signoff/cts_group.toml --only
slack``):

=============================== ============== ============== ============== ==============
figure (ps)                     ftl0           ftl1           ftl2           sign-off, ftl2
=============================== ============== ============== ============== ==============
commit                          ``818e94f``    ``1696fec``    ``2ae923b``
FTL inputs, setup, func SS      4.81           15.14          15.14          12.47
FTL inputs, hold, func FF       18.45          21.93          21.93          22.28
worst setup, func SS            1.59           1.59           1.59           1.61
worst hold, func FF             8.14           8.14           8.14           8.12
worst hold, shift FF            12.96          12.96          12.96          12.96
hold buffers in the design      11,094         11,007         11,007
hold buffers of the shift pass  365, 2, 2, 2   504, taken     504, taken
                                all taken back back           back
=============================== ============== ============== ============== ==============

``cts_group-route-ftl0`` is the flow of ``818e94f`` and gave the release 1.2
DEF byte for byte, so sign-off's figures of release 1.2 stand for it (setup
+1.6 ps, hold +8.1 ps, FTL inputs +4.75 ps). Run ``ftl2`` differs from
``ftl1`` only in the shift pass, whose rounds were all taken back in both,
so the two layouts time alike.

``make -j4 flat-timing FLAT_FINAL_DEPS= FLAT_THREADS=1`` on ``ftl2``
(release 1.1 in brackets)::

    func   slow    -0.2   -0.2   1    30.5   0.0   0  ...  FAIL   (-12.7 at 17 endpoints)
                   ftl_req_data[76] -> u_ftl_ingress.packet[37]
    func   fast   185.1    0.0   0    12.1   0.0   0  ...  PASS
    shift  slow   266.4    0.0   0    30.5   0.0   0  ...  PASS
    shift  fast   335.7    0.0   0    12.1   0.0   0  ...  PASS

Each session's ``timing.txt`` names the reference of the clk_core budgets,
for example ``u_channel3/u_die_tracker.request_die[2]``, nearest the mean
(536.5 ps) of 35,396 registers at SS.

Not done or unchecked
---------------------

* The FTL inputs regain 7.7 ps in sign-off (4.75 to 12.47 ps), not the
  23.5 ps that release 1.1 lost. They still hold 22 ps of hold at FF, which
  the hold repairs after the clock tree and global route put in on
  estimated wires, and the routed ECO takes out no buffer.
* Flat timing still fails in func at SS, by 0.2 ps at one endpoint. It
  counts the FTL budgets from the mean of all 35,396 registers (536.5 ps at
  SS on ``ftl2``), later than sign-off's reference, so the 12.47 ps that
  sign-off gives the FTL inputs is not enough there.
* The three runs skipped the top's floorplan and placement with make's
  ``-o``: adding ``route_timing.tcl`` changes their stamps, though neither
  reads it. The partition was not rebuilt, and ``route_eco.tcl``'s change
  changes its stamp without changing what it does there.
* Only sign-off's slack check ran, on ``ftl2``; the whole sign-off, the
  electrical check and the own checks other than flat timing were not run.

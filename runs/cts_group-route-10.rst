cts_group: PHY outputs, the routed ECO and the near stages of the event links
=============================================================================

The whole sign-off of the top (run ``cts_group-signoff-whole-1``, on
``cts_group-route-5``) failed these timing items:

============================ ========= ==============================================
item                         figure    path
============================ ========= ==============================================
output setup, func, SS       -36.7 ps  ``u_channel2/phy_cmd_die[2]`` to the port
output setup, func, TT       -11.8 ps  the same kind of path
minimum period, func, SS     -1.6 ps   ``u_channel0/clk_core`` (the view's period)
hold, shift, SS              -6.0 ps   ``phy3_cmd_ready`` into ``u_channel3``
============================ ========= ==============================================

and besides timing: VSS drop 2.61% at ``u_channel2`` (limit 2%), 375 M6.W.2
and 44 V7.M7.EN.1 markers in the DRC windows drawn, the partitions'
``scan_in`` pins compared against the RTL's tie-off, 59 reserved packet bits
unread, and the PHY feed-throughs and ``rst_n`` into the partitions taken as
unlisted crossings.

The PHY output items came from the partition's view (see
``cts_channel-route-7``). The grid got M8 straps every 10 um and the M5 to M8
stacks six rows of cuts at most (``cts_group-route-6``), after which the IR
check passed at both rails. The sign-off configuration lists the reserved
bits, relates the PHY clocks to ``clk_core``, takes ``rst_n`` into each
partition as the partition's own reset crossing, and lists the partitions'
``scan_in`` pins as inserted.

With the new partition (``cts_channel-route-8``) and the routed ECO at the
top, run ``cts_group-route-9`` still missed setup by 37.5 ps at sign-off on
channel 0's event link::

    u_channel0/clk_core                          0.2242
    u_channel0/event_valid                       1.0081
    12 repeaters over about 235 um
    _43171_ AND2, _43172_ INV, _47059_ and _47061_ FA, _47062_ OR
    u_ftl_response.g_channel[0].near_credit[1]/D 1.4691   required 1.4542

The near registers of channel 0 stood at x = 287 um, between P2 and P3,
although the RTL means them to sit by the partition and send the event on
to the response logic register to register. Each channel's near registers
now have a region in the channel beside its partition's event_ pins. In run
``cts_group-route-10`` the routed ECO then took setup from -20.5 to +19.6 ps
in four rounds, with hold at +9.7 ps, and sign-off's slack and electrical
checks pass in both modes at SS, TT and FF (run
``cts_group-signoff-slack-10``):

============================ ============== =============== ===============
figure                       route-5        route-9         route-10
============================ ============== =============== ===============
sign-off setup (worst item)  -36.7 ps       -37.5 ps        met
sign-off hold (worst item)   -6.0 ps        -5.1 ps         met
router setup before the ECO  n/a            -36.1 ps        -20.5 ps
router setup after the ECO   n/a            -36.1 ps        +19.6 ps
IR drop, VSS                 2.61%          not run         see whole-2
============================ ============== =============== ===============

The top does not repair hold in ``shift`` in its ECO: it passes there as
built.

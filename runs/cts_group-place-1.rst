cts_group: first placement with the placed partitions
=====================================================

The top was synthesized against the placed partition's slow timing view and
placed in its derived outline of 406 x 212 um, with the four partitions and the
nine SRAMs placed by query. Partitions sit at y = 8.64 um above the south
strip. P0 and P1 are unmirrored at x = 3.888 and 66.096 um, P2 and P3 mirrored
(MY) at 240.192 and 301.968 um, so every channel between them is 6 to 10.4 um
wide. The eight reassembly SRAMs stand in two rows of two facing pairs in the
centre column (124 to 234 um), each pair being one channel's low and high
words. The request table is at the east edge of the east column. Every macro
is on the 0.432 x 2.16 um grid, because the flow's macro placement had first
moved the partitions off the site grid (to x = 239.784 um for P2) until
``-exact`` was given.

Cause
-----

Setup at the slow corner missed by far on clk_core (run ``cts_group-place-1``)::

    clk_core       -357.1     -14714.8        124
    clk_core     -357.1  u_channel0/event_plane[1] -> u_ftl_response.g_channel[0].near_event[9]$_DFFE_PP_/D
    clk_core     -340.4  u_ftl_ingress.dispatch_word[22]$_DFF_P_/QN -> u_ftl_ingress.g_channel[0].head[22]$_DFFE_PP_/D
    clk_core     -310.6  u_reassembly.g_ring[3].complete_q[5]$_DFFE_PP_/QN -> u_reassembly.request_segment_q[2]$_DFFE_PP_/D

The worst paths cross the die from channel 0 to the east column, about
310 um. After placement they are driven through chains of 12 to 15
``BUFx2`` buffers that the placer and the design repair put in for slew and
wire length, at 40 to 70 ps each. They had never been sized for timing,
because the flow repairs setup only after the clock tree.

Fix
---

The flow's own setup repair after detailed placement (step
``3_6_place_repair_timing``) now runs in ``place-<level>``, and its database
becomes ``3_place.odb``. On the top it resized 45,272 instances, removed
2,791 buffers and inserted 3,866 in 13 s, and the worst slack went from
-357.1 to +40.7 ps in that trial.

Two floorplan faults were fixed in the same series. The rows beside the SRAMs
kept only 1 um from their pin edges, which the floorplan check refused, so
``MACRO_ROWS_HALO_X`` is 2. Rails of the rows just above the lower SRAMs had
no via up (``PDN-0257``), so the top's M5 straps now have the partition's
5.4 um pitch and the rows keep 1.62 um above and below the SRAMs.

Results
-------

Slow corner, placement parasitics, ideal clocks, from ``place/summary.txt``:

=========== ================== ==================
clock       place-1 WNS (ps)   place-2 WNS (ps)
=========== ================== ==================
clk_core    -357.1             +49.8
clk_dec     +390.1             +395.6
dec_clk     +1,251.6           +1,012.6
clk_ch0..3  +89.2              +94.4
phy0..3_clk +40.7              +35.0
=========== ================== ==================

The worst clk_core paths are now inside the reassembly rings
(``g_ring[5].load_q[4]`` to ``g_ring[5].meta_q[3]``, +49.8 ps) and the
request table's free path (+53.0 ps). The clk_dec side is led by the reset
bound (+395.6 ps) and the staging registers into the decoder port
(``stage_valid_q`` to ``valid_q``, +510.7 ps). No path needs an RTL change.

Both placed checks pass on place-2::

    check_floorplan cts_group: PASS (0 misses)
    check_layout: 121438 supply pins, 0 off their net
    check_layout cts_group: PASS

Not checked
-----------

The router reports 73% of the top's core in use, partitions and SRAMs
included, and routing congestion was not looked at. Hold, the clock tree and IR
drop were not run. The SLVT share after the repair is 5.9% of the top's
cells and 3.9% of the partition's, counted from the placed DEF with taps left
out, not by the project's counting script.

One layout per commit: rebuilds compared stage by stage
=======================================================

Release 1.1's run of commit ``de2a08e`` (``release-1.1-signoff``) gave the
top -4.5 ps of setup at ``u_ftl_response`` ``near_credit[1]``, and the same
commit rebuilt on this machine gives +1.6 ps. The functional ECO addresses
routed nets by name, so its change script holds only for the layout it was
made on. We rebuilt the levels several times on this machine, changing what
could plausibly change a result, and compared every stage's result by
SHA-256 (``make stage-hashes``, ``flow/stage_hashes.py``).

A GDS is compared with the dates in its library and structure headers set to
zero, because the stream writer stamps the time of writing there. With that,
two GDS files of the same layout hash alike.

Rebuilds on this machine
------------------------

=================================== ========================================== =========================
what differed between the builds    compared                                   result
=================================== ========================================== =========================
time, folder and concurrent load    release 1.2's build (00:19 to 04:40 UTC)   identical: final netlist
(``make final-cts_channel           against a rebuild of both levels in        and DEF at both levels,
views-cts_channel final-cts_group`` another folder at 06:51 UTC, same          GDS with dates zeroed
at ``818e94f``)                     commit content for the layouts
two builds side by side, 4 threads  ``straps-a`` and ``straps-b``: floorplan,  identical at every stage
each                                placement, clock tree and global route
                                    of the partition (``2_floorplan`` to
                                    ``5_1_grt`` databases)
thread count, 8 against 4           the partition from the clock tree to the   identical (``4_cts``,
                                    final layout (``straps-a`` at 8,           ``5_1_grt``, ``5_route``,
                                    ``straps-b`` at 4)                         final netlist and DEF)
thread count in synthesis, 8        the partition's synthesized netlist        identical
against 4
=================================== ========================================== =========================

No stage of the flow reads a random seed, the wall clock or a dictionary in
an order that varies, and none stops on a time limit: the layout scripts and
the flow settings hold none, and the router's and placer's logs show no
budget or time-out. The ECO's patch search draws its patterns from SHA-256
of fixed keys, and its result is now committed (``eco/1-change.tcl``).

Another machine
---------------

No second machine was at hand, so release 1.1's -4.5 ps could not be rebuilt
here, and its cause was not found. The CI run of release 1.2 (``b86e306``)
on the CI machine built a top that the committed ECO's frozen table,
written on this machine, matched name for name, which it could not have
done on a different routed top. What stays possible is a tool whose
floating-point results depend on the processor (this machine reports an
Intel Xeon at 2.60 GHz); ``tools/README.rst`` says so. The release keeps
its margin for that: the verdicts must hold with a few picoseconds to spare
at the top's worst endpoints, and the release record lists the stage hashes
so that a rebuild elsewhere can name the first stage that differs.

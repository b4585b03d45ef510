Scan flops in shift-mode timing
===============================

The project's flat timing session holds the clock gates' ``SE`` pins at 0 in
mode shift. With the kit's Liberty, OpenSTA passes no rising edge through an
``ICGx*_ASAP7_75t_*`` cell whose ``ENA`` or ``SE`` is held at 1, because the
gate's rising arc has no condition and the timer drops it once the
conditional falling arc (``ENA + !ENA * SE``) is true. The flat reports
count 25,560 registers without their edge for that reason
(``runs/crossing-skew-slow.txt``). We checked whether sign-off's own timing
of mode shift has the same hole at each level. It does not, so both
``shift.sdc`` files stay as they are.

The layouts are those of runs ``cts_channel-route-9`` and
``cts_group-route-14``. Sign-off's records are those of the whole runs
``cts_channel-signoff-whole-3`` and ``cts_group-signoff-whole-3``. Both read
the SDCs of the current checkout (same SHA-256 in their ``report.json``)
and the same final DEF and GDS, so no new sign-off run was needed.

Cause
-----

Sign-off times each level with its own copy of the kit's sequential
Liberty (the ``liberty/`` folder of its out folder). In that copy the
condition on the gate's first falling arc is removed and every other arc is
left as it is. The timer then keeps the rising arc in shift, and every
register behind a gate gets its ``scan_clk`` edge. We read the same final
netlists and parasitics in a session of our own (``sta``, SS, one level at a
time, ``shift.sdc`` as committed). With the kit's Liberty it finds the hole,
and with sign-off's copy it finds none:

=================================== ============== ==============
figure (SS, own ``sta`` session)    cts_channel    cts_group
=================================== ============== ==============
clock gates                         32             537
register clock pins behind them     3,701          10,783
no rising edge, kit's Liberty       3,696          10,776
SI without hold, kit's Liberty      3,865          11,192
no rising edge, sign-off's copy     0              0
SI without hold, sign-off's copy    0              0
=================================== ============== ==============

Four partitions and the top give 4 x 3,696 + 10,776 = 25,560, the flat
session's figure.

Counts
------

Scan flops are the ``SDFH*`` cells of each level's ``final.v``, and the
lockup latches are its ``DLL*`` cells. Sign-off's registers are the
``register`` rows of ``build/signoff/<level>/timing/shift/<corner>/sta.tsv``,
whose fifth field says whether a rising clock edge reaches the pin. Its
top-level count includes the 9 SRAMs and the 4 partitions, which it times by
their Liberty views.

========================================= ============== ==============
figure                                    cts_channel    cts_group
========================================= ============== ==============
scan flops (``SDFH*``)                    5,842          14,147
lockup latches (``DLL*``)                 9              9
other flops                               5              8
registers in sign-off, shift              5,858          14,177
of which macros                           2              13
clocked, at SS, TT and FF                 5,858          14,177
scan flops with hold on ``D`` and ``SI``  5,842          14,147
lockups with hold on ``D``                9              9
hold checks in shift, per corner          12,046         31,218
========================================= ============== ==============

The other flops are the reset synchronizers and the dividers' state
registers. Setup is checked at the same pins as hold.

Sign-off's own items for mode shift say the same at both levels::

    constrained  clock/shift      0 register clock pins have no clock
    constrained  endpoints/shift  0 endpoints are unconstrained
    clocks       tree/shift       5858 clock pins                  (cts_channel)
    clocks       tree/shift       14177 clock pins                 (cts_group)

Two registers behind clock gates, at FF in the partition and at the top.
Both are among those that the kit's Liberty leaves without an edge::

    register  u_die_tracker.g_die[0].head_entry_q[0]$_DFFE_PP_/CLK  0  0  1  0  0.009994  0.009191
    sink      scan_clk  u_die_tracker.g_die[0].head_entry_q[0]$_DFFE_PP_/CLK  0.217872
    slack  min  hold  0  0.022051  u_die_tracker.g_die[0].head_entry_q[0]$_DFFE_PP_/SI
                                   u_die_tracker.g_die[0].head_entry_q[1]$_DFFE_PP_/QN
    register  u_reassembly.g_arrive[0].data_q[0]$_DFF_P_/CLK  0  0  1  0  0.017024  0.015650
    slack  min  hold  0  0.023341  u_reassembly.g_arrive[0].data_q[0]$_DFF_P_/SI
                                   u_reassembly.g_arrive[0].data_q[107]$_DFF_P_/QN

Hold in shift, chain by chain
-----------------------------

Each chain was traced backwards from ``scan_out[k]`` in the final netlist,
through buffers and inverters, to ``scan_in[k]``. At the top a chain runs
through the top's flops and its lockup latches, then from
``u_channelN/scan_out[k]`` into ``u_channel(N+1)/scan_in[k]``. Every segment
ends at a scan flop's ``SI``, a lockup latch's ``D``, a partition's
``scan_in[k]`` pin or the ``scan_out[k]`` port. For each segment we looked up
the ``slack min`` row of that endpoint in sign-off's ``sta.tsv`` at SS, TT and
FF, and required its start to be the chain's previous element and its slack
to be at least 0. Every segment of every chain passed at all three corners.

===== ========== ========== ========== ========== ======================
chain segments   segments   lockups    lockups    worst hold at FF (ps)
      partition  top        partition  top        partition / top
===== ========== ========== ========== ========== ======================
0     732        1,774      1          1          11.4 / 12.7
1     732        1,774      1          1          10.9 / 12.5
2     732        1,775      1          1          13.9 / 15.6
3     733        1,774      1          1          13.7 / 13.3
4     732        1,774      1          1          13.1 / 13.6
5     732        1,775      1          1          12.8 / 14.5
6     732        1,774      1          1          14.8 / 15.5
7     734        1,776      2          2          13.1 / 15.9
===== ========== ========== ========== ========== ======================

The partition's 5,859 segments are seen in the partition's sign-off. The
top's 14,196 segments are seen in the top's sign-off, where the path inside
each partition (``scan_in[k]`` to ``scan_out[k]``) is the partition's
Liberty view. Both sides of every lockup latch are in the table: the flop
before it ends at its ``D`` (worst 33.9 ps in the partition and 26.5 ps at
the top, FF), and the segment after it starts at its ``Q`` about half a
period later (about 5 ns of slack). Lines of the top's FF records::

    slack  min  hold         0  0.026456  scan_lockup_6_0/D      u_reassembly.g_meta[3].g_slot[102].meta_q[5]$_DFF_P_/QN
    slack  min  hold         0  5.297539  u_channel0/scan_in[0]  scan_lockup_0_0/Q
    slack  min  hold         0  5.213136  u_channel1/scan_in[0]  u_channel0/scan_out[0]
    slack  min  output hold  1  5.154611  scan_out[0]            u_channel3/scan_out[0]

In the partition the worst hold of mode shift is on a chain (10.9 ps at FF,
chain 1). At the top it is not. There it is 1.6 ps at FF, from
``ftl_req_data[3]`` to ``u_ftl_ingress.spare[3]``.

The trace was seen to fail on a copy of the partition's FF records, with the
row of ``scan_lockup_3_0/D`` deleted and one ``SI`` slack set to -1 ps. It
reported both.

Commands
--------

* ``sta`` on each level's ``final.v`` and ``final.spef`` with the SS Liberty
  files that sign-off lists in its ``sta.tcl``, once with the kit's
  sequential files and once with sign-off's copies, ``read_sdc`` of the
  committed ``shift.sdc`` with ``clock_tree_built`` at 1, then every register
  clock pin whose ``arrival_max_rise`` (``fall`` for the lockup latches) is
  ``-INF`` and every ``SI`` pin without a ``slack_min``. 4 threads.
* A short Python script over ``final.v`` and sign-off's ``sta.tsv`` that counts
  cells, reads the ``register`` and ``slack`` rows and traces the chains.
* No ``signoff run`` was made, because its records of the same layouts and
  SDCs answered the question and no SDC changed.

Not checked
-----------

* Only SS was read in our own ``sta`` sessions, with the flow's ``final.spef``
  instead of sign-off's fresh extraction (worst hold at the top 11.6 ps there
  against sign-off's 13.8 ps). They were used for the edge counts alone.
* The router's shift-mode hold repair (``cts_finish.tcl`` and
  ``route_eco.tcl``, on in the partition) reads the kit's Liberty. By the
  count above it would see 3,696 of the partition's registers without their
  edge and leave their shift hold unrepaired. This was not run in the
  router. Sign-off passes hold in shift on them.
* At the top, the partitions are timed by their Liberty views, so a chain's
  path inside a partition is proved only in the partition's own sign-off,
  against its port budgets. Flat timing of shift is the flat session's.
* Setup in shift was read only from sign-off's level items, not segment by
  segment. The worst is 4.65 ns at SS in the partition, on a chain segment,
  and 0.40 ns at the top, from ``rst_n`` to ``u_channel3/rst_n``.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a sign-off mode
  and was not timed.

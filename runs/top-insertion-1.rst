cts_group: the top's latest core registers, and one attempt at them
===================================================================

Release 1.3's clean build (run ``release-1.3-signoff``, commit ``f2385e3``;
the layouts are byte-identical at ``efd5a7f``) reads 612.5 ps of core
insertion at SS in ``make clock-targets``, against the specification's
650 ps, where release 1.1's layouts read 587.2 ps. The latest register is a
top register, ``u_reassembly.g_ring[2].retired_q[1]``, not a partition's.
This record finds why, and tries one fix (run ``branches-a``), which was not
taken.

Why
---

A timing session of the router on the routed top (partition views, the SDC and
the flow's SPEF, all at SS) lists the clock arrival at every register of
``clk_core`` and the tree above the latest ones:

- 77 of the top's 13,605 core registers arrive over 620 ps (late arrival);
  most of the rest lie between 550 and 620 ps; the mean is 586.5 ps.
- The latest sit below two branch buffers that the tree builder made
  ``BUFx2`` (``clkbuf_5_2__f`` and ``clkbuf_6_20__f``), each driving three
  leaf buffers, with 133 ps of output slew at SS against 37 to 72 ps at every
  leaf buffer of the tree. One more branch, a ``BUFx4``
  (``clkbuf_5_3__f``), reads 82 ps. Each of the two weak stages adds about
  90 ps where its neighbours add 40 to 50.
- The partition's tree has no such stage: its slowest buffer output reads
  46.6 ps, at a leaf.

So the margin was lost in the top's tree, at three of its 99 branch
buffers. The partition's views add 2.6 ps to every partition register
(``runs/partition-straps-2.rst``), which bounds the core figure once the
top's own registers come earlier (below).

Attempt: branch buffers no slower than the leaves (run ``branches-a``)
----------------------------------------------------------------------

A step after the tree is built (``runs/top-insertion-1.diff``, in
``cts_finish.tcl``, set for the top only) sizes up each buffer of the tree
that drives other tree buffers and whose output slew at the slow corner,
on the placement's wires, is over the slowest leaf buffer's, one size at a
time. At the top it took exactly the three buffers above (two ``BUFx2`` and
the ``BUFx4`` to ``BUFx6f``; leaf bound 73.6 ps); the partition, built with
the step in the script but switched off, came out byte-identical to
release 1.3's. The top was built from the same synthesized netlist and
placement, then timed by sign-off's ``slack`` alone and by the flat session
func/SS (``make clock-targets`` input).

=============================================== =================== ==================
figure                                          release 1.3         ``branches-a``
=============================================== =================== ==================
core insertion, func SS (flat, mid)             612.5 ps (top reg.) 589.2 ps (partition reg.)
top's own core registers: max, spread           612.5 ps, 95.5 ps   570.6 ps, 51.3 ps
partitions' core registers: max                 590.5 ps            589.2 ps
global-route overflow (tracks)                  41                  37
sign-off setup (worst, func SS)                 +2.49 ps            +1.40 ps
sign-off hold (worst, shift FF)                 +9.07 ps            +6.75 ps
=============================================== =================== ==================

The step does what it was meant to: the top's registers come 42 ps earlier
at the latest and their spread halves. The core figure then stands at a
partition register, 2.0 ps over release 1.1's 587.2 ps, so this step alone
cannot bring back that margin while the partition's views keep their
2.6 ps. And the worst setup and hold, both at the PHY feed-throughs into
the partitions (``phy3_cmd_ready`` for setup, ``phy0_rd_data[57]`` in shift
for hold), lose 1.1 and 2.3 ps, below the +1.6 and +8.1 ps that release 1.3
must keep. Those feed-throughs sit in a fixed window between the PHY
clock's budget and the partition's pin, so what the partition's clock pin
moves is taken from setup or hold there. The step was therefore not
committed to the flow; the diff stays here with its figures. The ECO, the
rest of sign-off and the own checks were not run on ``branches-a``.

Where the rest of the insertion lies
------------------------------------

Every partition register's insertion is the top's path to the partition's
clock pin plus the view's latency (392.0 ps mean at SS). The same session
reads the top's part at SS: the clock mux ``u_core_clock_mux.u_mux``, an
``AO22x1`` with 100 ps of output slew, is reached at 75.0 ps; the partition
root buffer, 58 um north of it, at 141.8 ps; the side buffers, on the 236 um
net that the root drives, at 212.8 ps (west) and 199.5 ps (east); the pins
at 217.8 and 203.7 ps. A later attempt can look there, at the mux's drive
and the trunk's wire, where any change moves the partitions, the top's
balance and the port budgets together. None was tried in this release.

What stays open: the core insertion margin of release 1.1 (612.5 ps against
587.2 ps; the target of 650 ps is met), in ``signoff/pending`` as
``top-insertion-margin``.

Power recovery at the workload, trial builds
============================================

Release 1.3 (run ``release-1.3-signoff-2``) spends 14.92 mW in the partition
and 131.37 mW in the group at the workload, TT. Its ``power/instances.tsv``
shows where:

- Each SRAM's model charges 1.345 pJ on both edges of its clock, accessed
  or not: 3.2 mW per macro, 6.68 mW of the partition and 30.22 mW of the
  top's nine.
- The partition has 1,812 registers clocked on every edge at about 1.4 uW
  each (2.62 mW). The largest banks are the arbiter's die keys
  (``die_key_q``, 400 bits, 0.586 mW), the die tracker's plane counts and
  states (448 bits, 0.646 mW) and the burst sequencer's unit data.
- The top has 2,842 such registers (4.12 mW): the table's free and page maps
  (512 bits, 0.720 mW), the ingress's head and behind words (448 bits,
  0.651 mW), and the two-word queues of the ingress, the response path and
  the table writes. Its tree spends 5.69 mW in 641 buffers, most of it at
  the leaves that drive the 537 slot and ring gates and the ungated
  registers.

The plan (``spec.rst``, Power) gates the SRAM clocks by ``ce``, lets
synthesis gate every bank with a load enable, and changes the RTL where a
bank loaded on every edge for nothing. These builds were made side by side
in scratch clones at 8 threads; sign-off's ``power`` and ``slack`` checks
ran on each (``--only``), and ``make crossing-skew clock-targets`` on two.

Trial builds
------------

======= ================================================================
build   change, on top of the one before
======= ================================================================
``p1``  SRAM gates in the wrappers, synthesis gating (4 to 32 bits behind
        a gate), the arbiter's stage loads, ``SE`` of every gate on
        ``scan_en``
``p2``  arbiter keys loaded in reset, two-word queues loading only valid
        words, table maps by groups of 16, a gate per group of 16
        reassembly slots ahead of the slot gates, branch buffer slew limit
``p2b`` the group gates taken out again, the top's core clock mux kept at
        ``AO22x2`` SLVT, LVT port buffers for hold on the PHY outputs
``p2c`` the group gates back, with pad stages ahead of the divided root
``p2d`` scan chains stitched gate by gate (not taken, below)
======= ================================================================

=============================== ========= ========= ========= =========
figure (mW, TT, workload)       1.3       ``p1``    ``p2``    ``p2c``
=============================== ========= ========= ========= =========
partition total                 14.92     6.44      6.57      6.57
partition cells                 5.24      3.15      3.28      3.28
top's own cells                 15.48     15.36     9.54      9.56
top's own clock tree and gates  6.64      7.17      3.18      3.16
top's own registers             5.41      4.74      3.13      3.13
top's SRAMs (model + fixed)     56.22     33.70     33.71     33.71
=============================== ========= ========= ========= =========

The top's figures in these ``--only`` runs leave the partitions out (their
report was not a whole run's); the group total is the top's figure plus four
partitions: 69.5 mW in ``p2c``. ``p2b``, without the group gates, read
12.94 mW for the top's own cells, over the 12.4 mW goal: the 512 slot gates
clocked on every edge, with their share of the leaves, cost 3.4 mW.

In ``p1`` synthesis gated nothing at the top (SEQ-011: no enable can be
taken). Every top register stands behind the core clock mux, which
synthesis counted as a gate; with the partition's option that keeps gates
from standing behind the RTL's own ones, nothing was left. The option is
now set for the partition only (``tools/tools.mk``).

Clock trees
-----------

``p2`` missed the core insertion target: 676.2 ps at SS against 650 ps, and
the top's crossing skew read 47.0 ps against the 40 ps wanted. Two causes
showed in the tree step's log:

- Placement's repairs had shrunk the core clock mux to an RVT ``AO22x1``,
  and the partitions' clock pins stood 316 ps after the port (263 ps in
  release 1.3). Kept at ``AO22x2`` SLVT from the tree on, they stand at
  180 to 193 ps (``cts_prepare.tcl``).
- The group gates make the top's core tree one gate deeper than its divided
  tree: the core registers stood 139 ps after ``clk_dec`` and still 36 ps
  after with every pad stage taken off. The divided root now takes the
  missing stages ahead of it (``cts_finish.tcl``), 16 ps after in ``p2c``.

``make clock-targets`` and ``make crossing-skew`` on the build of ``p2c``'s
commit at 4 threads (``m14c``, func mode): core insertion 598.4 ps at SS and
337.1 ps at FF; divided 567.8 ps (``clk_ch``) and 557.7 ps (``clk_dec``);
skew 33.7 ps in a partition, 71.7 ps at the top's own registers and 97.8 ps
across; crossing skew about 30 ps in each level at SS and 13 ps at FF.

Timing
------

================================== ============ ============ ============
worst slack (sign-off)             1.3          ``p2``       ``p2c``
================================== ============ ============ ============
partition setup / hold             +18.4/+11.64 +22.0/+12.15 not timed
top setup                          +2.49        +7.90        +4.59
top hold                           +9.07        +7.64        +9.25
================================== ============ ============ ============

``p2c``'s partition is ``p2``'s netlist through the same partition flow; it
was not timed again.

``p2`` lost the PHY command outputs' hold: each passes one port buffer,
which setup repair (20 ps margin) had taken to SLVT, and the hold at FF fell
to 7.6 ps. After the routed repairs, a port buffer of those outputs whose
hold is under the 10 ps margin now takes the LVT cell of its size where
setup keeps 10 ps (``route_eco.tcl``): 41 buffers in ``p2c``, hold +9.25 ps.

Hold cells
----------

Gating takes the enable multiplexers out of the data paths, and scan
chains that pass from gate to gate meet the gates' skew in shift. The
partition has 2,189 hold cells against release 1.3's 1,900 (on ``D`` pins
1,016 against 779) and the top 11,870 against 10,420 (on ``SI`` pins 7,941
against 5,878).

``p2d`` stitched the chains gate by gate, so that the registers behind one
gate follow each other: 1,262 hold cells in the partition and 4,764 at the
top. But the partition's setup fell to +17.7 ps and its hold to +11.55 ps,
and the top's flow estimate showed shift hold at the PHY inputs at
-0.68 ps and PHY output hold at +7.45 ps, with no time left for the
iterations these need. Not taken; the change is kept as a diff
(``runs/power-1-stitch.diff``) and the hold cell count stands in
``signoff/pending``.

Not run on the trial builds: the whole sign-off, IR, the gate-level runs,
equivalence of the top, and the flat timing.

Release 1.2: the released levels and Functional ECO 1
=====================================================

Run ``release-1.2-signoff``: the whole sign-off of both levels and of the
ECO's configuration, made in one build folder on this machine
(signoff 1.6d, default ``THREADS`` of 4). The machine was new to the
project, so ``make final-cts_channel views-cts_channel final-cts_group``
first rebuilt both levels from an empty ``build/`` at commit ``12ce133``
(12.6 minutes). Commits from ``c606c90`` on change no file that the levels'
layouts read, so the partition's and the top's sign-off runs below stand for
every later commit. The ECO was built by ``make eco`` in the same folder.
This is not a one-go ``make signoff`` from a clean checkout; the CI trial
below is the only clean-clone build of this session.

Partition and top
-----------------

======================= ================================================ ======================================
level                   verdict                                          excerpt
======================= ================================================ ======================================
``cts_channel``         SIGNOFF PASS, 29 checks                          ``runs/cts_channel-signoff-release-1.2.txt``
``cts_group``           SIGNOFF OPEN, 29 passed, ir open (tool row)      ``runs/cts_group-signoff-release-1.2.txt``
======================= ================================================ ======================================

The top's setup in func at SS is +1.6 ps on these layouts, where run
``release-1.1-signoff`` (another machine, commit ``de2a08e``) had -4.5 ps at
one endpoint; the pending row for it was removed in ``c606c90``, after CI
had failed on it (``nothing fails under the pending row``). Hold is +8.1 ps,
and the record check passes against release 1.1's figures. The ir check
was tried again, as the row's 'tool:' reason asks, and reads as before::

    OPEN  ir  0 of 2 items passed
      fail drop/VDD: 2.7211 % (at most 2), 19 mV at u_channel3 (320.484, 106.92) [open: tool: ...]
      fail drop/VSS: 2.3789 % (at most 2), 16.7 mV at u_channel2 (261.492, 106.92) [open: tool: ...]

Functional ECO 1
----------------

``make eco`` built the patch, its placement, routing and repair
(``runs/eco1-1.rst``, eco1-7), and the ECO's configuration ran whole with
``--record`` (``runs/cts_group-eco1-signoff-release-1.2.txt``): 29 checks
passed, among them ``equiv`` (6 of 6), ``rtl`` (6 of 6), ``gatesim`` (24 of
24), ``frozen`` (7 of 7), ``slack`` (42 of 42; setup +1.6 ps, hold +8.1 ps),
``goals`` (6 of 6), DRC and LVS. ``ir`` failed with the released top's
figures, 2.7211% and 2.3789%, because the top's tool row is keyed to the name
``cts_group`` and does not cover ``cts_group-eco1``; the row
``cts_group-eco1:ir:drop/*`` was added after that run, and a run of ``ir``
alone then read OPEN (``build/signoff-ir-eco1``). The record figures of
``cts_group-eco1`` are in ``runs/signoff.csv``. Frozen figures: 123 cells
added, 76 removed, 0 resized, 0 moved, 341 nets rerouted. ``make
equivalence-eco1`` gave EQUIVALENT in 10 s. ``make eco-handoff`` wrote the
ECO top's GDS, LEF, Liberty at three corners, netlist, SPEF and six SDCs
from its own views (``build/eco1/view_build/handoff/cts_group/``, with a
SHA-256 manifest); ``make handoff-check`` was not run on them.

CI trial
--------

``.ci/run`` in a clean clone of ``49c2730`` took 58.6 minutes (3,518 s)
while the ECO's sign-off, its equivalence run and the ECO's hand-off views
ran beside it. Every part passed but ``equivalence-eco1``, whose checker
stopped without an answer (exit 2) on that commit's ECO netlist, which
sign-off's equivalence check had also found wrong (``runs/eco1-1.rst``,
eco1-5). The ECO's patch in that clone equalled this folder's, so the
frozen check's list of removed cells held there too.

Not run for this release
------------------------

``make -k own-checks`` was started on these layouts: scan shift (both
levels), the four-state runs and the metrics passed (SLVT 4.3% partition,
8.3% top, 5.5% whole; utilization 64.71%; channels 10.368 um). Its flat
sessions (flat timing, crossing skew, clock targets) and the IR spread had
not ended when the session stopped, so their README figures are those of
``release-1.1-signoff``. None of the own scripts ran on the ECO's layout.
``make handoff-check`` was not run.

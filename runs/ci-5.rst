CI for release 1.3
==================

CI runs ``.ci/run``, which calls ``make test``: lock, design, bench,
coverage and mutants of both levels; synthesis, placement, clock tree,
routing and GDS of both levels; early sign-off of each placed level;
sign-off's placement, macro, grid, routing and slack checks of each routed
level; router DRC; equivalence of both final netlists; the scan shift,
four-state and layout-metric checks with their bad-input cases; and ECO 1
from its committed change script (bench, routed ECO, its sign-off checks,
the change script's bad cases and the ECO's equivalence). The ECO's patch
search (about 20 minutes, random) left CI in release 1.3: CI applies the
committed ``eco/1-change.tcl`` after checking the hashes of the netlists it
was made on.

ci-7: the landing of efd5a7f
----------------------------

CI's own run on the landing of ``efd5a7f`` passed in 1,049 s (17 min
29 s), as CI reported it. Its log was not kept, since it passed.

ci-8: a trial from a clean clone of f56bac6, on a quiet machine
---------------------------------------------------------------

``bash .ci/run`` in a fresh clone, started with ``env -i PATH=...`` (the
script makes an empty HOME), after the release run had ended and with
nothing else of the project running (load average 0.3 when it ended). It
exited 0 after 1,076 s (17 min 56 s), 8.0 GB at most. Every part passed;
the partial sign-off runs ended SIGNOFF PARTIAL, as ``--only`` runs do, with
every check they ran passing. The commit adds only the stamp fix of
``tools/tools.mk`` to ``efd5a7f``; its log shows no false stamp change
(``stamp: inputs ... changed`` appears only where a stage was first built).

ci-9: a trial from a clean clone of 8630238
-------------------------------------------

The same on the commit before this record, which adds only documents and
run records to ``f56bac6``. It exited 0 after 1,512 s (25 min 12 s), with
nothing else of the project running. It took 7 minutes longer than ci-8 on
the same flow and layouts, mostly in the top's routed sign-off checks
(``routing`` 267 s against 182 s, ``slack`` 213 s against 130 s, mutants
541 s against 502 s); the cause was not found.

=============== =========== ========== ============================ ======
run             commit      time       machine                      exit
=============== =========== ========== ============================ ======
release 1.2     ``49c2730`` 58.6 min   this one, shared with 3 runs 2
ci-7            ``efd5a7f`` 17.5 min   CI's                         0
ci-8            ``f56bac6`` 17.9 min   this one, quiet              0
ci-9            ``8630238`` 25.2 min   this one, quiet              0
=============== =========== ========== ============================ ======

CI is within the requirements' 30 minutes, with every check that it ran in
release 1.2 still in it and the ECO's search taken out in favour of the
committed script, whose search ``make eco-search`` runs outside CI.

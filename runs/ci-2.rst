CI from a clean clone, through detailed routing
===============================================

``bash .ci/run`` was run in a fresh clone of commit ``ad03868`` beside the
lock folder, with an empty ``build/`` and an empty HOME. It took 68 min 0 s
and exited 0. Whole sign-off runs and layout experiments ran on the same
machine at the same time, so the time is longer than CI alone would take.

======================================== ================================================
step                                     result
======================================== ================================================
lock, design, bench, coverage (both)     PASS; coverage 5 of 5 items at each level
mutants, partition and top               PASS, 2 of 2 items each
synthesis to GDS, both levels            done; router DRC clean at both levels
early sign-off, both levels              SIGNOFF PARTIAL, nothing failed
routed sign-off checks, both levels      PASS: placement, macros, grid, routing,
                                         constrained, sdc, exceptions, slack (42 of 42
                                         items at each level)
equivalence of the final netlists        PASS at both levels
scan shift, both levels, cut chain       PASS, the cut chain caught
four-state X check, RTL and netlists     PASS, three bad netlists caught
layout metrics                           PASS (SLVT 6.0%, 64.65%, 10.368 um), five bad
                                         DEFs caught
layout and floorplan checks              PASS, every bad input caught
======================================== ================================================

The partition's final DEF of this run was compared with the one built in
the working build from the same scripts: both have the MD5 sum
``2808c140bd7f0d94ac0872408dd6a62b``, so the flow repeats exactly on four
threads. After this run the routed sign-off check in CI dropped
``constrained``, ``sdc`` and ``exceptions``, which the early runs judge on
the same SDC, because they wait for sign-off's long clock audit.

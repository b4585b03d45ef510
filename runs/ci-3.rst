CI from a clean clone, final flow
=================================

``bash .ci/run`` was run in a fresh clone of commit ``7785359`` beside the
lock folder, with an empty ``build/`` and an empty HOME, while the top's
whole sign-off and the flat reports ran on the same machine. It took
41 min 33 s and exited 0.

======================================== ================================================
step                                     result
======================================== ================================================
lock, design, bench, coverage (both)     PASS
mutants, partition and top               PASS, 2 of 2 items each
synthesis to GDS, both levels            done; router DRC clean at both levels
early sign-off, both levels              SIGNOFF PARTIAL, nothing failed
routed sign-off checks, both levels      PASS: placement, macros, grid, routing, slack
equivalence of the final netlists        PASS at both levels
scan shift, four-state X check, metrics  PASS, with every bad input caught
layout and floorplan checks              PASS, every bad input caught
======================================== ================================================

The commits after it change only documents, run records and
``signoff/pending``, which none of these steps reads for a failure.

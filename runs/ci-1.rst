CI from a clean clone
=====================

``bash .ci/run`` was run in a fresh clone of commit ``4c6c4d6`` beside the
lock folder, with an empty ``build/`` and an empty HOME. It took 21 min 19 s
and exited 0.

==================================== ============================================
step                                 result
==================================== ============================================
lock, design, bench (both levels)    PASS, 12 runs each way
mutants, partition                   PASS, 2 of 2 items, 150 s
mutants, top                         PASS, 2 of 2 items, 485 s
synthesis and placement, both levels done
early sign-off, both levels          SIGNOFF PARTIAL, nothing failed
layout check and its five bad inputs PASS, every bad input caught
floorplan check and its bad inputs   PASS, every bad input caught
equivalence, both levels             PASS
scan shift, both levels, cut chain   PASS, the cut chain caught
==================================== ============================================

Routing, GDS and the whole sign-off run are not part of CI yet.

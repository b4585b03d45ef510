CI trials from clean clones, on this machine
============================================

Each trial ran ``bash .ci/run`` in a fresh clone beside the lock folder,
with ``env -i PATH=...`` (an environment with nothing but the PATH, and the
empty HOME that the script makes), while sign-off and report runs shared the
machine.

ci-4, commit ``c8fff68``: failed
--------------------------------

It stopped after 21 minutes (exit 2) in the partition's floorplan::

    read_db build/cts_channel/orfs/results/asap7/cts_channel/base/1_synth.odb
    [ERROR ORD-0007] build/cts_channel/orfs/results/asap7/cts_channel/base/1_synth.odb does not exist.

The floorplan rule calls the flow's make with two targets,
``do-1_synth do-floorplan``, which have no order between them. Under CI's
``make -j3`` the flow's make inherited the job slots and started the
floorplan while the first step was still writing ``1_synth.odb``. Every rule
that names several ``do-`` targets (placement, route, finish) had the same
race. The flow's make now runs one job at a time (commit ``8750975``).

ci-5, commit ``01bbf91``: failed
--------------------------------

With that fixed, the flow of both levels ran through, and the top's routed
sign-off checks failed on hold in shift::

    FAIL  slack        40 of 42 items passed, 394 s
            fail hold/shift/TT: -0.005267 ns (at least 0), phy1_cmd_ready to u_channel1/phy_cmd_ready; 73 of 30563 endpoints miss
            fail hold/shift/FF: -0.013292 ns (at least 0), phy0_cmd_ready to u_channel0/phy_cmd_ready; 130 of 30563 endpoints miss

Make finished the parts already running and exited 2 after 44 minutes
(CI's make has no ``-k``). Among them both levels' equivalence passed
(the equivalence checker: EQUIVALENT, exit 0), and the scan shift, four-state, layout-metric
and floorplan checks with their bad-input cases passed. The miss
and its cause stand in ``signoff/pending`` (``cts_group:slack:hold/shift/*``)
from commit ``848f4ab``, and in ``runs/cts_group-route-35.rst``.

ci-6, commit ``848f4ab``
------------------------

It took 53 min 34 s and exited 0, while the top's whole sign-off and the
flat reports ran on the same machine. The flow of both levels ran through
detailed routing; the routed checks at the top ended SIGNOFF PARTIAL, with the
hold in shift taken as open from ``signoff/pending``, and every other part
(lock, design, bench, coverage and mutants of both levels, early sign-off,
layout and floorplan checks with their bad inputs, equivalence of both
levels, scan shift, the four-state check and the layout metrics with their
bad inputs) passed. The commits after it change only documents, run records
and the text (not the keys) of ``signoff/pending``.

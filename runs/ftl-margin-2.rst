FTL inputs against the specification's reference
=================================================

After ``runs/ftl-margin-1.rst`` the top's routed ECO reads its SDC on
extracted wires, and sign-off gives the FTL inputs +12.5 ps. Flat timing
counts the FTL budget from the mean of every register of the block, the
partitions' included (``doc/constraints.rst``), which lies 13 to 17 ps later
at SS than the mean of the top's own registers that the flow and sign-off
count from, and it still missed. These runs rebuilt the top from its clock
tree to GDS on the partition with 0.312 um straps (``straps-a``,
``runs/partition-straps-2.rst``), one change each.

=========== ================================================ =========== =========== =========== ===========
run         change                                           FTL setup   worst       hold, func  hold, shift
                                                             flat, SS    setup       FF          FF
=========== ================================================ =========== =========== =========== ===========
straps-a    none (``ECO_SETUP_MARGIN`` 10)                   **-5.4**    +2.4        +9.6        +9.2
straps-c    ``ECO_SETUP_MARGIN`` 20                          +5.9        +2.5        +9.6        +7.6
straps-d    as c, shift repair keeping 10 ps                 (as c)      +2.5        +9.6        +7.6
straps-e    margin 10, the flow's -max budgets count from    not run     +1.1 [1]_   +8.4        +6.4
            the block's mean (``block_mean`` in the SDC)
straps-f    as c, hold under 9 ps brought up on sign-off's   not run     +2.5        +9.6        +7.9
            extraction
=========== ================================================ =========== =========== =========== ===========

.. [1] against the block's mean, which the flow counted from in this run

The worst setup and hold columns are the flow's own session on sign-off's
extraction (``signoff_parasitics.txt``), the flat figure ``make flat-timing``
(func, SS). Sign-off's slack check on straps-c reads setup +2.5 ps and hold
+9.1 ps, against +1.6 and +8.1 ps in release 1.2; the router's session
puts the worst hold 1.4 ps lower, in shift at phy0's inputs.

What was taken: straps-c. Its repair aims 20 ps over the top's own reference
at every endpoint, which covers the difference at the FTL inputs, and keeps
both setup and sign-off's hold above release 1.2's. straps-d shows that the
shift repair's own setup margin changes nothing there (its rounds are taken
back). straps-e counts the flow's FTL budget from the specification's
reference directly, but it moved the top's synthesis and placement (the SDC
is an input of both) and came out worse in setup and hold; it was not taken.
straps-f added 696 hold buffers for 0.3 ps at phy0 and cost the registers
18 ps of setup; not taken.

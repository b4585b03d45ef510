Timing constraints
==================

Each level has one SDC per mode in ``constraints/<level>/``: ``func.sdc`` for
functional operation and ``shift.sdc`` for scan shift. Times are in ps and
loads in fF, the units of the ASAP7 libraries. Every SDC can be read again
after clock tree synthesis with ``::clock_tree_built`` set to 1. The clocks are
then propagated, and the port delays that count from the mean clock arrival
take a reference pin from ``at_mean_arrival``.

Clocks
------

========== ======================================== ========= ======== ======
clock      defined at                                period    setup    hold
========== ======================================== ========= ======== ======
clk_core   port ``clk_core`` (both levels, func)     833.3     25       8
clk_ch     output of ``u_clk_ch_divider``'s          1,666.6   50       8
           ``u_divided`` (partition, divide by 2)
phy_clk    port ``phy_clk`` (partition), forwarded   1,666.6   50       8
clk_dec    output of ``u_clk_dec_divider``'s         3,333.2   100      8
           ``u_divided`` (top, divide by 4)
dec_clk    port ``dec_clk`` (top), forwarded         3,333.2   100      8
clk_chN    pin ``phy_clk`` of ``u_channelN`` (top)   1,666.6   50       8
phyN_clk   port ``phyN_clk`` (top), forwarded        1,666.6   50       8
scan_clk   port ``scan_clk`` (top), ``clk_core``     10,000    100      8
           (partition), shift mode only
========== ======================================== ========= ======== ======

The clk_core period is the locked 0.8333 ns read to five significant figures,
and the divided periods follow from it. The divided clocks are generated at
the inverter after the divider's state register, which is their real source,
so their latency includes the register's clock-to-output. In shift mode the
dividers are on their bypass leg, and every register is on scan_clk.

All sessions derate cell and net delays by 5% early and late. The SRAM macros
have only a typical view, so their delays are derated by 10% early and late,
and their setup and hold times are made 10% longer. A check time is only ever
derated in the direction that makes the check harder. The timer takes the late
factor for a setup time and the early factor for a hold time, so both factors
are 1.10 on ``-cell_check`` (a library hold time of 50 ps is checked as 55 ps).
An early factor of 0.90 on the check would shorten the hold time and help.
Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The partition
leaves both out when ``::timing_view`` is 1, because a timing view written
with a driving cell would carry the driver's delay in every arc.

Port budgets
------------

Reference clock arrival
~~~~~~~~~~~~~~~~~~~~~~~

The specification gives each port budget as the part of the cycle that lies
outside the block. The PHY and decoder budgets count from the forwarded clock
at the block's own pin (``phyN_clk``, ``dec_clk``), so they need no reference
inside the block. The FTL link, the test ports in func and every data port in
shift are timed against a register of the chip on clk_core (scan_clk in
shift), which the chip's tree clocks at the same moment as the block. The
chip sees cts_group as one block with one clk_core pin and one insertion
delay, and the specification measures that insertion delay and the skew of
clk_core across the hierarchy. These budgets therefore count from the
register nearest the mean clock arrival of every register of the block on
that clock, the partitions' included: 35,373 registers on clk_core.

Sign-off of the top times the partitions by their views and cannot see their
registers, so its ``at_mean_arrival`` counts from the top's own registers.
The flow's repairs do the same. The partitions are balanced against the
top's registers at SS within the skew target, so the two means differ (at SS
513.0 ps for the top's registers against 530.2 ps for all of them, run
``release-1.1-signoff``), and a later reference leaves the inputs less
setup. The top must close its FTL and test ports with that difference in
hand. The flat session (``make flat-timing``) sees every register and counts
from the specification's reference, and its ``timing.txt`` names the
register that each clock's budgets count from.

The top
~~~~~~~

=============== ==================== =========================================
ports           clock                budget outside the block (max / min)
=============== ==================== =========================================
``phyN_*``      ``phyN_clk``         670 / 0, in and out
``dec_*``       ``dec_clk``          1,500 / 0, in and out
``ftl_*``       ``clk_core``         415 / 0, in and out
``scan_in``,    ``clk_core``         416.7 / 0 (half the cycle)
``scan_out``,
``test_mode``,
``scan_en``
all data ports  ``scan_clk`` (shift) 4,000 / 0 (40%)
=============== ==================== =========================================

The partition
~~~~~~~~~~~~~

The PHY ports of the partition are closed against ``phy_clk`` at the
partition's own pins. Between those pins and the top's pins each signal
crosses the south strip, which holds one port buffer and a short wire. We
allow ``strip_share`` = 60 ps for one leg at SS: a ``BUFx4_ASAP7_75t_L``
driving the 10 fF port load and about 5 fF of wire takes about 45 ps at SS
from a 20 ps slope, the 10 to 30 um of M4 and M5 wire adds a few ps, and the
5% derate is added on top.

An output leaves the partition pin, crosses the strip and is sampled against
``phyN_clk``, which has crossed the strip too. We take no credit for the
clock's leg, because the two legs are separate buffers, so the output pays the
strip once. An input is launched by the PHY from ``phyN_clk`` at the top's
pin, which is one strip leg after ``phy_clk`` at the partition's pin, and then
crosses the strip again, so it pays twice.

=================== ======================== ==============================
partition ports     max                      min
=================== ======================== ==============================
PHY outputs         670 + 60 = 730           -60 (hold past the clock leg)
PHY inputs          670 + 2 x 60 = 790       0
=================== ======================== ==============================

The PHY outputs also carry a slew limit of 40 ps at the partition's pins.
The strip's 60 ps hold only if the partition drives each output from a
buffer at its pin. Without the limit the view drove them from deep inside
the partition, with a 160 ps edge into 28 fF, and the top's first buffer
alone took 70 ps (run ``cts_group-signoff-whole-1``).

For example, ``phy_rd_data`` arrives at the partition's pin at most 790 ps
after ``phy_clk`` at that pin, which leaves 1,666.6 - 790 - 50 = 826.6 ps for
the path to the first register.

The other partition ports (``req_``, ``event_``, ``unit_``, ``slot_``,
``cfg_``) run between a top register and a partition register on clk_core.
The top delivers clk_core to the partition early by the partition's own
insertion delay, so both ends of such a path see the same mean clock arrival,
and the path must fit one cycle less the setup uncertainty:
833.3 - 25 = 808.3 ps. The top keeps 400 ps of it for its register's
clock-to-output, its logic and the wire across the channels, and the
partition keeps the remaining 408.3 ps including its register's setup. The
partition therefore sees 400 ps of input and output delay on these ports, with
0 as the minimum. The scan ports get half the cycle in func mode and 40% of
the shift period in shift mode, like the top's.

Exceptions and case analysis
----------------------------

There is no multicycle path and no blanket false path. The crossings between
clk_core and the divided clocks are synchronous and timed as they are.

==================================================== =====================================================
exception                                            reason
==================================================== =====================================================
``test_mode`` = 0, ``scan_en`` = 0 (func)            functional mode, as the interface requires
``test_mode`` = 1, ``scan_en`` = 1 (shift)           scan shift: scan_clk on the root, dividers bypassed
``set_disable_timing -from B1 -to Y`` on each        the bypass leg is dead in func, but the timer does
divider's ``u_mux`` (func)                           not infer it from the AO22 with B2 held at 0 and
                                                     clocked every divided register with clk_core too
``set_max_delay 400 -ignore_clock_latency`` and      ``rst_n`` and ``rst_dec_n`` are asserted
``set_false_path -hold`` from ``rst_n``              asynchronously and reach only reset synchronizers,
(both levels), ``rst_dec_n`` (top)                   so their wire is bounded instead of timed to a clock
``clk_chN`` on ``u_channelN/phy_clk`` (top)          the partition's view has no arc to ``phy_clk``, see
                                                     below
``set_disable_timing`` between ``clk_core`` and      the view times these pins against clk_core edges,
each PHY pin of ``u_channelN`` (top, func)           but their registers are on clk_ch at half the rate,
                                                     so the launching or capturing edge is undecided
``set_max_delay`` and ``set_min_delay`` from each    bound the south strip from the partition's PHY
PHY output pin of ``u_channelN`` to its ``phyN_``    outputs to the top's ports, see below
port (top, func)
==================================================== =====================================================

The PHY ports at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing view is written from the clocks that enter at its
ports. A view written from a synthesized stand-in of the partition, with the
partition's real clock divider, had arcs between ``clk_core`` and every PHY
data pin but none to ``phy_clk``. So the forwarded clocks cannot be traced from
clk_core at the top, and the PHY data arcs count from clk_core edges when
their registers run on clk_ch.

The top therefore cuts the PHY data arcs in func mode and starts a clock
``clk_chN`` at each partition's ``phy_clk`` pin. ``phyN_clk`` is generated
from it at the port, so its latency is the clock's strip leg. The PHY ports
carry the full 670 ps against ``phyN_clk``. On the partition's side the
strip is bounded with the figures that the partition closes at its own pins.

==================== ============================================ =========================
partition pins       max                                          min
==================== ============================================ =========================
PHY inputs           output delay 1,666.6 - 670 - 2 x 60 - 50     output delay 8
                     = 826.6 against ``clk_chN``
PHY outputs          ``set_max_delay`` 60 + 670 + 50 = 780 to the ``set_min_delay`` 0 to the
                     ``phyN_`` ports                              ``phyN_`` ports
==================== ============================================ =========================

The uncertainties are already paid at the partition's registers, so they are
given back, and what the top is left to meet is 60 ps on each leg of the
strip. For the outputs, the timer takes the port's output delay (670 ps) and
the setup uncertainty (50 ps) off a maximum delay that ends at the port, so
they are added back into the 780 ps and the strip keeps 60 ps. The outputs
were first bounded by an input delay on the partition's pins against
``clk_chN``. Sign-off's early run refused that (``no_help/func``: an input
delay on an inner pin replaces the paths that reach it), and the maximum
delay from the pins passes there (run ``cts_group-early-2``). A view that
does carry the ``phy_clk`` arc is handled by ``phy_arcs_in_view`` at the head
of the top's ``func.sdc``, which then makes ``phyN_clk`` a divided clk_core
and leaves the view's arcs in place. That branch has not been run.

In shift mode the view's PHY arcs count from the partition's clock pin, which
carries scan_clk, so the PHY data ports are timed through them at 40% of the
shift period. Only the forwarded clocks need ``clk_chN`` there.

Known gaps
----------

* The forwarded clock ports (``phy_clk``, ``phyN_clk``, ``dec_clk``) show as
  outputs without an output delay in the timer's own ``check_setup``, because
  a generated clock on an output port is also an endpoint. The same report
  lists ``scan_clk`` in func and the ``rst_n`` and ``rst_dec_n`` ports as
  inputs without an input delay. Sign-off's early runs pass ``constrained``
  on both levels with these constraints (runs ``cts_channel-early-2`` and
  ``cts_group-early-2``), so nothing was added for them.
* The clocks ``clk_chN`` clock no register of the top. The whole sign-off
  of the top accepts them (run ``cts_group-signoff-whole-2``), with
  ``clk_chN`` related to clk_core in its configuration.
* ``strip_share`` is an allowance. It is not measured on its own: the whole
  sign-off of the top times each strip leg against it.

Budgets after routing
---------------------

The port budgets count from the mean clock arrival of the registers, which
the SDC helper takes when the SDC is read. The flow reads the SDC again after
the tree is built and again after detailed routing, where the timing ECO
(``flow/common/route_eco.tcl``) repairs on extracted wires. In run
``cts_channel-route-6`` the routed partition missed setup by 78.4 ps on its
``req_`` inputs, against the reference read after routing, and one round of
the ECO closed it (+12.2 ps, run ``cts_channel-route-7``).

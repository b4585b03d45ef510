Early sign-off runs on the placed levels
========================================

Sign-off's early run (``signoff run signoff/<level>.toml --early
build/<level>/place/placed.def``) checks the constraints and the taps of a
placed level with ideal clocks and no parasitics. It was run on both levels
after their placement at the derived sizes.

Partition
---------

The run before the resize failed ``sdc`` on the SRAM derate::

    fail derate/func: fakeram7_128x64 -early -cell_check: the derate helps, by 10%

The SDC had derated the SRAMs' check times by 0.90 early and 1.10 late. The
timer applies the early factor to a hold time, so 0.90 shortened the hold
check. Both levels and both modes now derate the SRAMs' setup and hold times
by 1.10 (``-late`` and ``-early`` on ``-cell_check``), and their delays by 0.90
early and 1.10 late as before. A probe on the placed partition showed the
library hold time of 50 ps checked as 55 ps and the setup time of 50 ps as
55 ps. Run ``cts_channel-early-2`` on the resized, repaired placement::

    PASS  constrained  19 of 19 items passed, 73 s
    PASS  exceptions   3 of 3 items passed, 73 s
    PASS  sdc          20 of 20 items passed, 73 s
    SIGNOFF PARTIAL cts_channel (not signed off): 5 passed; not run: ...

Top
---

The first top run stopped at once, because sign-off times three corners and
the abstract had no typical view::

    error run: corner TT: there is no file build/cts_channel/abstract/cts_channel_typical.lib

``abstract-cts_channel`` now writes a typical view too, from the kit's TT
libraries, in a session of its own like the other two. Run
``cts_group-early-1`` then failed two items of ``sdc``::

    fail no_help/func: u_channel0/phy_cmd_die[0], u_channel0/phy_cmd_die[1], u_channel0/phy_cmd_die[2] and 61 more: set_input_delay on an inner pin replaces the paths that reach it
    fail uncertainty/func: dec_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.1])

The first came from bounding the partitions' PHY outputs with an input delay
against ``clk_chN`` at the partition's pin. They are now the start points of a
``set_max_delay`` of 780 ps to the ``phyN_`` ports, which is the strip share
(60 ps) with the ports' output delay (670 ps) and setup uncertainty (50 ps)
added back, because the timer takes both off a maximum delay that ends at an
output port. A ``set_min_delay`` of 0 keeps the hold side. The derivation is
in the constraints document. Run ``cts_group-early-2``::

    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 141 s
    FAIL  sdc          20 of 21 items passed, 142 s
            fail uncertainty/func: dec_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.1])

The remaining item is in the sign-off configuration, not the SDC. The locked
limits give clk_dec's period and uncertainty to the clock named ``clk_dec``
only, while the forwarded decoder clock is the generated clock ``dec_clk`` on
its port, as sign-off wants a forwarded clock to be. The configuration needs a
``[[timing.clock]]`` entry for ``dec_clk`` in func with clk_dec's period
(3.3333 ns) and uncertainties (0.008 and 0.100 ns). The same early run from
a copy of the configuration with that entry added (under ``build/``, not
committed) passed ``sdc`` in full::

    PASS  sdc          21 of 21 items passed, 136 s
    SIGNOFF PARTIAL cts_group_decclk (not signed off): 5 passed; not run: ...

Its lock check read one item instead of two, because the copy's name does not
match the locked limits file, so that run says nothing about the lock.

The constraints that the earlier top runs had listed as risks now pass the
early run's ``constrained`` check: the forwarded clock ports, the partitions'
``rst_n`` pins, ``scan_clk`` in func and ``clk_core`` in shift. So nothing was
added for them. The clocks ``clk_chN``, which clock no register of the top,
are judged only by the whole run, which was not made.

=========================== ============ ============ ============
item                        early-1      early-2      partition
=========================== ============ ============ ============
lock, placement             pass         pass         pass
constrained, exceptions     pass         pass         pass
sdc                         2 failed     1 failed     pass
verdict                     FAIL         FAIL         PARTIAL
=========================== ============ ============ ============

Not checked
-----------

The early run judges no slack, clock latency, legal placement or reference
pins. The whole sign-off run was not made at either level.

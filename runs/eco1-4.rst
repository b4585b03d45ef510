Functional ECO 1 on release 1.5: split buffers at their loads, faster masters in place
=====================================================================================

After the split of run ``eco1-3`` the ECO's top still missed setup at SS by
233.0 ps and the slew limit at 44 pins. Two things held it there.

Every new buffer stood within 1.6 um of its released driver, because
``flow/eco/eco_route.tcl`` placed a cell at the centre of its placed drivers
and loads, and a buffer's loads had no place yet when it was placed. The
buffer's own net therefore carried the whole wire to its loads (18.4 fF
behind ``eco1_fanout_14`` on the worst path).

The released cells stay dont_touch through the routed repair, so it could
size only the new cells and buffer the touched nets. The 14 nets with slew
over the limit are driven by released ``INVxp33`` cells, which the repair
could not size. Its buffers (132 in 131 nets) left the count of pins over
limits as it was and cost a little slack, so the round was undone::

    [INFO RCX-0910] Routed: setup slack -249.900, total -27656.097, hold slack 10.752, pins at or over limits 444.
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -250.026, total -27659.901, hold slack 10.752, pins at or over limits 444; ...

Fix
---

Once every new cell has a place, each is placed again at the centre of its
input drivers and output loads, four times over. A buffer then moves to its
loads: on the new layout each split buffer stands 0.2 to 11.2 um from the
centre of its loads.

Before the detailed route, ``flow/eco/released_swap.tcl`` looks at the cells
on the 400 worst late paths through the patch and at the released drivers of
the nets the patch loads. Each may take a functionally equivalent master
(the timing library's equivalent cells, less the flow's dont_use list) of
exactly its width and height, so no cell moves. Each try is timed on the
global routes at SS and kept only if it lowers the count of slew violations
without losing 1 ps of worst slack, or keeps the count and gains worst or
total slack. Registers, clock cells, macros and cells that were dont_touch
before the ECO are left alone. Where the new master's pins are drawn
otherwise (``INVx1`` against ``INVxp33``), the wires of that cell's nets are
removed, so the detailed route makes them again. Threshold-voltage variants
draw their pins alike and keep their wires.

In the ECO's route the pass took 248 of 1,496 candidates, of which 67 are
released cells (38 ``INVxp33`` to ``INVx1`` in LVT, the rest other threshold
voltages of the same cell)::

    eco: cells given faster masters in place: 248 of 1496 candidates (2273 tried); slew violations 44 to 0, worst setup -392.8 to -74.2 ps, total -40.2 to -0.5 ns
    [INFO RCX-0910] Routed: setup slack -60.592, total -154.968, hold slack 10.752, pins at or over limits 281.
    [INFO RCX-0911] Round 1 kept: setup slack -14.973, total -24.265, hold slack 10.752, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 7.735, total 0.000, hold slack 10.752, pins at or over limits 0.

``make eco -o $PWD/build/cts_group/final/done -o $PWD/build/eco1/synth/synth.v
THREADS=8`` built the layout from the committed change script (2 min 54 s
for the route step), and ``signoff run signoff/cts_group_eco1.toml --only
slack,electrical,frozen,goals`` judged it (run ``eco1-4``).

Result
------

========================================== ======================== ========================
figure                                     ``eco1-3``               ``eco1-4``
========================================== ======================== ========================
routed setup slack before the repair       -249.9 ps                -60.6 ps
routed setup slack after the repair        -249.9 ps                +7.7 ps
setup at SS (func)                         -233.0 ps, 308 endpoints +9.3 ps
setup at TT and FF (func)                  +31.2 and +38.0 ps       +31.2 and +38.0 ps
setup, mode shift, worst corner            +271.0 ps                +270.2 ps
hold, worst of all corners and modes       +10.7 ps                 +10.7 ps
slew, pins over the limit                  44 at SS, worst 421.9 ps 0
capacitance, pins over the limit           0 (worst 9.6 fF)         0 (worst 4.6 fF)
cells added, removed, resized              310, 108, not run        520, 108, 67
released cells moved                       0                        0
nets rerouted                              not run                  1,119 (at most 1,500)
frozen                                     not run                  pass (7 items)
========================================== ======================== ========================

The worst setup path at SS is now the port path ``phy2_rd_data[49]`` to
``u_channel2/phy_rd_data[49]``, which the ECO does not touch. The SLVT share
of the top's cells went from 5.66 to 6.02 %.

What is open
------------

The goals check also asks for ``bench_line_rate`` and ``die_area_um2``,
which come from checks left out of this run, so it ended in error there. Only
slack, electrical, frozen and goals ran. Equiv, rtl, gatesim, routing, drc,
lvs, antenna and the rest were not run on this layout. The swap step changes
masters in the routed top outside the change script, so the equivalence of
the final netlist rests on sign-off's equiv and rtl, which were not run.
Hold was not part of the swap step's measure. It stayed at +10.7 ps here,
but a swap to a faster cell can shorten a released hold path that the repair
may not pad.

Splitting or buffering a routed net by its estimated wire was not tried,
since the swaps left no slew violation. Feeding the split buffers from the
head of a released buffer chain (``_36962_`` rather than ``rebuffer28681``
on the old worst path) was not tried either. The search was not run again.

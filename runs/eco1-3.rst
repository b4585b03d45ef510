Functional ECO 1 on release 1.5: buffers on the routed nets the patch loads
===========================================================================

On the release 1.5 top the patch search hung most of its new cells' inputs
on a few routed nets: 95, 80, 77, 32, 21 and 9 new loads on the nets of the
released cells ``rebuffer15892``, ``rebuffer28681``, ``_49503_`` (INVxp67),
``rebuffer8271``, ``rebuffer12736`` and ``_37019_``. Every released cell and
net stays dont_touch in the ECO's repair, so none of these drivers could be
sized or buffered, and the release run ended with setup -856.2 ps at SS and
the slew and capacitance limits broken at those nets (run
``release-1.5-signoff``).

Fix
---

The search's script now passes through ``flow/eco/fanout_split.py`` before
it is compared or committed. Where more than 8 new loads land on one routed
net, the new loads move to new ``BUFx4f_ASAP7_75t_R`` buffers, at most 16
each, whose inputs take the routed net (with a second level where one would
still leave more than 8 on it). The buffers are new cells, so the repair may
size them, and the change is an identity, so the search's proofs still hold.
The weakest released drivers that the search loads are INVxp33 and INVxp67
with 23 fF at SS. Eight gate inputs add about 4 fF, and on this patch every
net that the split leaves alone has 8 new loads or fewer (the next below 9
is 8, then 5). ``make eco`` refuses a committed script with a routed net over
the limit, and ``tests/cases/eco_change_bad_heavy_net.sed`` (in ``make
eco-change-cases``) shows that check failing.

The split ran on the search output of the release 1.5 top, which was not
searched again. That output, which the flow wrote as
``build/eco1/search/patch.tcl`` before the split, was renamed to
``cones.tcl`` and marked up to date (``make eco-search-commit -o
$PWD/build/eco1/search/cones.tcl``), so the script was committed through the
normal write step. It added
21 buffers: 6, 5, 5, 2, 2 and 1 on the six nets above. ``make eco`` then
routed the top, and ``signoff run signoff/cts_group_eco1.toml --only
slack,electrical`` checked it (run ``eco1-3``, on a copy of the release 1.5
build).

Result
------

============================================ ======================== ======================
figure                                       ``release-1.5-signoff``  ``eco1-3``
============================================ ======================== ======================
most new loads on one released net           77 (``_49503_``)         8
cells added by the patch                     289                      310
routed setup slack in the ECO's route        -907.4 ps                -249.9 ps
setup at SS (func)                           -856.2 ps, 301 endpoints -233.0 ps, 308 endpoints
setup at TT (func)                           -261.0 ps                +31.2 ps
hold, worst of all corners and modes         +10.7 ps                 +10.7 ps
slew at SS, pins over 320 ps                 302, worst 1.324 ns      44, worst 421.9 ps
slew at TT and FF, pins over                 81                       0
capacitance, pins over                       1 (57.4 fF at 23.04 fF)  0 (worst 9.3 fF)
============================================ ======================== ======================

The worst setup path now runs from ``u_ftl_ingress.packet[64]`` through 17
cells to ``u_request_table.write_head[9]``::

    0.0461    0.7401 v rebuffer8259/Y (BUFx6f_ASAP7_75t_R)
    0.0440    0.7841 v eco1_cell_0/Y (AO21x1_ASAP7_75t_R)
    ...
    0.0377    1.0555 ^ _36962_/Y (AND3x2_ASAP7_75t_SL)
    0.0266    1.0821 ^ rebuffer27740/Y (BUFx6f_ASAP7_75t_SL)
    0.0398    1.1219 ^ rebuffer15604/Y (BUFx2_ASAP7_75t_SL)
    0.0757    1.1976 ^ rebuffer28681/Y (BUFx2_ASAP7_75t_R)
    0.0731    1.2707 ^ eco1_fanout_14/Y (BUFx4f_ASAP7_75t_R)
    ...
   -0.2330    slack (VIOLATED)

The patch feeds the released ``_36962_`` from its new cells (a moved pin) and
then reuses the released buffer chain behind it, so the path is deep rather
than overloaded. The 44 slew pins are 14 nets, each driven by a released
INVxp33 whose one or two new loads were placed 10 to 58 um away (worst
``_51784_`` to ``eco1_cell_200``, 57.5 um). The ECO's routed repair again
inserted buffers (132 in 131 nets) and took them back in each pass, so the
new buffers keep the size the split gave them.

``flow/eco/eco_route.tcl`` starts a new cell at the centre of its inputs'
drivers and its outputs' placed loads, and legalizes the new cells with
every released cell locked. A buffer's loads are new cells and not placed
yet when it is, so every buffer starts at its released driver and ended
within 1.6 um of it. Each buffer's own net therefore carries the whole wire
to its loads (18.4 fF behind ``eco1_fanout_14`` on the worst path). Placing
the buffers after their loads, at the loads' centre, was not tried.

What is open
------------

Setup at SS (-233.0 ps) and slew at SS (44 pins) still fail, so the ECO is
not signed off. Only the slack and electrical checks ran. Frozen, goals,
equiv, rtl, gatesim and the rest were not run on this layout. The committed
script is the release 1.5 search output with the split applied. A fresh
``make eco-search`` (about 40 minutes) was not run, so its comparison with
the committed script is not shown.

cts_channel: PHY output slew and the timing ECO after routing
=============================================================

The whole sign-off of the top (run ``cts_group-signoff-whole-1``) failed
output setup at the PHY ports by 36.7 ps at SS and 11.8 ps at TT. The path is
the south strip from a partition's PHY pin to the top's port, which has
60 ps::

    u_channel2/phy_cmd_die[2] (cts_channel)     0.0000  cap 29.84 fF  slew 0.1701
    hold34649/Y (BUFx2_ASAP7_75t_R)             0.0704
    output1835/Y (BUFx6f_ASAP7_75t_SL)          0.0954
    phy2_cmd_die[2] (out)                       0.0967   required 0.0600

The route in the strip was 9 um (1.3 fF). The 28 fF and the 160 ps edge came
from the partition's view: its PHY outputs were driven from deep inside the
partition. A 40 ps slew limit on the partition's PHY outputs (SDC) puts a
driver at each pin, and the view's pin then has 0.2 fF and 7 to 22 ps edges.
The top's output setup passed with such a partition (run
``cts_group-signoff-slack-6``).

The same partition, rebuilt with the limit, missed setup inside by 23.5 ps in
the flow's report and 16.9 ps at sign-off (run ``cts_channel-route-5``, with a
setup margin of 20 ps) and by 78.5 ps without the margin (run
``cts_channel-route-6``). Each time the failing endpoints were the request
registers of the die tracker, fed from ``req_valid``, with up to five hold
buffers on the shared part of the input's cone and the input's budget counted
from the mean clock arrival, which the SDC helper had taken before routing::

    req_valid (in)                              0.8843   (reference 0.4829 + 400)
    hold5792, rebuffer2020, hold5355, AO32, hold5227 to hold5229
    request_deadline[12]/D                      1.1838   required 1.1603

The flow now reads the SDC again after detailed routing, so that the port
budgets follow the routed tree, and runs the router's own repair on
extracted wires (``flow/common/route_eco.tcl``), in ``func``, then hold in
``shift`` and ``func`` again. In run ``cts_channel-route-7`` it took setup
from -78.4 ps (measured after the SDC was read again, so the miss was not
the stale reference alone) to +12.2 ps in one round, with hold at +10.8 ps
and no pin over a limit:

============================ ================ ================
figure                       before the ECO   after the ECO
============================ ================ ================
setup WNS (router, SS)       -78.4 ps         +12.2 ps
setup TNS                    -2,064 ps        0
hold WNS                     +9.1 ps          +10.8 ps
pins over slew or cap limits 16               0
============================ ================ ================

The first version of the ECO removed the buffer on ``rst_n`` and hung the
reset synchronizers on the port, which sign-off's electrical check failed
(``port_buffers``). The ECO now removes no buffer in its setup repair, and
gives every input port's non-buffer loads a buffer of their own (five ports).

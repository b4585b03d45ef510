cts_channel: divided and core trees balanced
============================================

The flat crossing-skew report (``make crossing-skew``) on runs
``cts_channel-route-8`` and ``cts_group-route-10`` showed every clk_core /
clk_ch register pair in the partitions over the 60 ps limit, worst -106.5 ps
at SS and -64.5 ps at FF in func::

    mode   corner scope        pairs core>div div>core   over  worst_ps  limit  status
    func   slow  u_channel0     362       40      322    362    -106.5     60  MISS
    func   fast  u_channel0     362       40      322    202     -64.5     60  MISS

The partition's latencies gave the cause: clk_ch registers at 356 ps, clk_core
registers at 448 ps (SS). The pad chain matched the divider and mux, but the
core tree below it, with 5,434 registers, was three levels deeper than the
divided tree with 412. The clock-tree step now measures both trees' mean
arrival after the tree is built and trims the pad chain by the difference
(``BALANCE_DIVIDED``):

    clock balance: core registers 84.8 ps after clk_ch, pad stage 31.4 ps, -3 stages
    clock balance: core registers 7.6 ps after clk_ch

============================ ============== ==============
figure (SS)                  route-8        route-9
============================ ============== ==============
clk_ch registers, mean       356.0 ps       356.3 ps
clk_core registers, mean     448.1 ps       375.1 ps
clk_core registers, max      462.2 ps       388.4 ps
clk_core spread              21.3 ps        20.9 ps
setup, router after the ECO  +12.2 ps       +11.4 ps
hold, router after the ECO   +10.8 ps       +11.0 ps
============================ ============== ==============

The whole sign-off of this partition passed (run
``cts_channel-signoff-whole-3``, SIGNOFF PASS, 27 checks, setup +14.5 ps and
hold +10.9 ps).

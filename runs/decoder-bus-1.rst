Decoder bus and dividers: four faults at the ports, mended in the RTL
=====================================================================

Four faults were found at the ports of release 1.4.1 (commit ``67c6318``),
three at the top and one at both levels (design review rows D1 to D4). Each
has a test that fails on that RTL and passes on the mended one: runs of the
decoder-bus bench (``tb/cts_bus_tb.sv``, ``doc/verification.rst``) for the
first three, and ``make divider-run`` on the netlists for the fourth, which no
two-state simulation can show. Builds ``base`` (release 1.4.1's sources) and
``m15`` (the mended sources) were made on this machine from empty build
folders.

Output pick (D1)
----------------

Each ring (channel and kind) kept its candidate and one more entry, counted
with the table reads in flight. A ring that sends in every ``clk_dec`` cycle
pops at each commit, and its refill read came back exactly at the next
commit. The pick samples the heads three cycles before a commit, so when the
table's one port went to a table write, a tag read or a lower ring's read for
a single cycle, the head was empty at that sample and a later unit of another
ring went out in its place. Each head queue now holds three entries, so a
refill has two commits to arrive, and the ring of the last commit asks the
table first.

With three entries and the other rings asking lowest first, a private probe
over a decoder reset with every ring backlogged and a burst of table writes
saw ring 7's first head 81 cycles after the flush, and the testbench's order
check failed there. The other rings now ask by the entries they hold or have
asked for, fewest first. The same probe then gave at most 53 cycles and the
run passed. In steady traffic a ring's oldest complete unit became its head 9
to 16 cycles after its eighth beat in every run of the probe, and a unit's
slot was complete exactly 5 cycles after it.

rst_dec_n and rst_n against the credit counter (D2, D3)
-------------------------------------------------------

The counter was set to 8 while the ``clk_dec`` synchronizer of ``rst_n`` was
low or while the core held its hold signal, and ``dec_valid`` was masked only
by the ``rst_n`` synchronizer. A unit launched just before a short
``rst_dec_n`` reached the bus after the fall, the decoder took it once its own
reset had ended, and the counter restarted at 8 without it. ``rst_n`` alone
restarted the counter at 8 on top of the units the decoder held, and credits
that came back late lifted the 4-bit count past 15 to 0.

The ``clk_dec`` domain now has a synchronizer of ``rst_dec_n`` of its own. It
clears ``dec_valid`` at the fall and releases two ``dec_clk`` edges after the
rise. It alone sets the counter to 8, the counter counts only units that were
on the bus out of reset, and ``rst_n`` does not touch it. The core waits for
the port's registered ready after either reset.

Dividers (D4)
-------------

The core reset synchronizer's output, which clears at once when ``rst_n``
falls, was the run input of each divider's state register through its
next-state gate. Each divider now takes ``run`` into a run register of its
own (``u_run``), so its state register sees ``run`` change only just after a
``clk_core`` edge. The phase copies of the top's reassembly and of the
partition follow a copy of that register. The run register is a core leaf, so
the tree finishing step that wired the top's run inverter to the synchronizer
ahead of the reset tree is gone.

Tests before and after
----------------------

Each run of the decoder-bus bench, in sign-off's coverage check on the
sources of ``67c6318`` with the bench added (run ``cov-before``) and on the
mended sources (runs ``cov-after`` and ``cov-after-2``, the second after the
fewest-first order):

================================ ======================================================================= ========
run                              on ``67c6318``: first failure                                           mended
================================ ======================================================================= ========
``pick_page +seed=4``            decoder took line tag 284 (ch 2 die 0 line 108) at dec_clk edge 1274    pass
                                 while page segment 8 of channel 1 (deadline earlier) had its eighth
                                 beat 430 cycles before
``pick_page +seed=5``            line tag 548 taken while page segment 8 was 418 cycles past its eighth  pass
                                 beat
``pick_random +seed=1``          line tag 96 (ch 0, budget 25) taken while page tag 78 segment 3 (ch 3,  pass
                                 budget 12) had been complete for 104 cycles
``dec_reset_short +seed=1``      unit tag 36 segment 4 (ch 0 page) arrived at dec_clk edge 190 while     pass
                                 the decoder held 8 units (28 of 48 resets give a ninth unit)
``core_reset_held +seed=1``      case a: unit tag 17 arrived while the decoder held 8; case b: the       pass
                                 decoder held 13; case c: no unit for 200 cycles while 16 complete
                                 units waited and the decoder held 0
================================ ======================================================================= ========

``pick_page`` fails on ``67c6318`` only for some seeds (with 12 rounds, 11 of
16 seeds in each simulator), because the missed pick needs a port conflict in
one exact cycle. The twelve runs of the testbench pass on both.

``make divider-run`` on the netlists of build ``base`` (sources of
``67c6318``), excerpt:

.. code-block:: text

   FAIL cts_channel/final/final.v: u_clk_ch_divider.g_ratio2.u_next/B <- rebuffer2385 <- rebuffer2183 <- rebuffer2188 <- u_core_reset_sync.stage2$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L/QN): the source register has asynchronous set or clear (RESETN, SETN)
   FAIL cts_group/final/final.v: u_clk_dec_divider.g_ratio4.u_next0/B <- u_clk_dec_divider.g_ratio4.u_run_n <- divider_run25006 <- _33659_ <- rebuffer16307 <- u_core_reset_sync.stage2$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_SL/QN): the source register has asynchronous set or clear (RESETN, SETN)
   divider run: FAIL

All six run pins (two levels, synthesized and final netlists) fail there. On
build ``m15``:

.. code-block:: text

   PASS cts_channel/final/final.v: u_clk_ch_divider.g_ratio2.u_next/B <- u_clk_ch_divider.g_ratio2.u_run_q <- u_clk_ch_divider.u_run (DFFHQNx1_ASAP7_75t_R/QN)
   PASS cts_group/final/final.v: u_clk_dec_divider.g_ratio4.u_next0/B <- direct <- u_clk_dec_divider.u_run (DFFHQNx1_ASAP7_75t_R/QN)
   divider run: PASS

The check's first version stopped at the clock tree's ``CKINVDC`` inverters
when it followed the run register's clock back to the root, and failed the
mended top for that; it now passes through them. Its bad case turns the top's
run register into an inverter and must fail.

Layout trials
-------------

The mended top was laid out three times before the release build:

============================================ ============ ============= ============ ===========
build                                        divider at   top registers overflow     WNS after
                                             (um)         (ps, SS)      (tracks)     global route
============================================ ============ ============= ============ ===========
``base`` (release 1.4.1's sources)           250.0, 207.9 620.0         26           +7.6 ps
run register feeding the phase copies        346.5, 131.8 811.5         81           -34.4 ps
run register, phase copies of their own      231.9, 186.6 605.6         17           +9.8 ps
fewest-first order                           288.7, 209.3 674.0         16           +10.0 ps
divider in the synchronizer's region         230.1, 203.0 601.0         17           +10.0 ps
lockup latches on the ungated root           230.1, 203.0 637.4         63           +10.2 ps
lockup latches ahead of their leaf           230.1, 203.0 561.9         60           +10.0 ps
============================================ ============ ============= ============ ===========

A first version fed the phase copies from the divider's run register, which
pulled the divider, and with it the core root and pad chain, 80 um into the
die. The phase copies now take a copy of that register, and the divider
stands in a placement region beside the core reset synchronizer below the
``clk_core`` pin. In the last build placement's repair put a buffer
(``HB1xp67``) between the top divider's state register and its output
inverter. The tree step then measured the divider at 38.9 ps in place of
139.1 ps and started the pad chain with 3 stages; the balance after the tree
measures the built trees and left the core registers 8.5 ps after ``clk_dec``.

In that build the partition's chain 7 lockup latch launched 65.7 ps after the
``clk_ch`` register that captures from it, in shift at SS (``make
crossing-skew``, limit 60 ps). It was clocked behind its flop's clock gate.
Clocked from the ungated root of its tree, it still read 61.5 ps: the latch
launches on the falling edge, which leaves the tree about 60 ps after the
rising edge at SS, and it sat on a late leaf. Each lockup latch now also takes
the first net of the same sense ahead of its leaf buffer after the tree is
built (``flow/common/cts_finish.tcl``).

Not done
--------

The steady-state bound of the head-load latency under table-port contention
was not closed by analysis; only the probe's measurements stand. Two private
heavy-traffic runs of the probe (random credits at 20%) failed on the RTL
before the fewest-first order (``channel 0 command die 0 plane 1 line 105
matches no eligible unit``). Run again without the probe, seed 12 ends the same
way on the mended RTL and on release 1.4.1's (the watchdog after 60,000
cycles, with the same units missing), and the eligibility failure did not
come back; the cause was not diagnosed.

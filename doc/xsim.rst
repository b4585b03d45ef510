Four-state X check
==================

A short run of the top-level bench in the four-state simulator shows that no
control signal of ``cts_group`` or of its partitions is unknown after reset.
It runs once on the RTL and once on the final netlists with the kit's cell
models and no timing. The rules are in ``tools/xsim.mk``. The checker is in
``tb/cts_xcheck.sv``, and the file lists and the bind are in ``tests/xsim/``.

Targets
-------

================ ===================================================================
target           what it runs
================ ===================================================================
``xsim-rtl``     ``cts_tb`` on the RTL of ``cts_group`` with its four partitions
                 (``rtl/cts_group.f``)
``xsim-netlist`` ``cts_tb`` on ``build/cts_group/final/final.v`` with
                 ``build/cts_channel/final/final.v``, without timing
``xsim``         both
``xsim-channel`` ``cts_tb`` on the RTL of the top with ``build/cts_channel/final/final.v``
                 for the partitions, without timing
``xsim-cases``   each ``tests/cases/xsim_bad_NAME.LEVEL.sed`` on a copy of LEVEL's
                 final netlist. The run must fail with the line after ``# expect:``
================ ===================================================================

Each target runs ``+test=reset_both`` and ``+test=reset_core`` (``XSIM_TESTS``) with
seed 1 (``XSIM_SEED``), each as its own simulation, on 4 threads. The bench
has no plusarg to shorten a run. Both tests assert resets in mid-traffic:
``reset_both`` asserts ``rst_n`` and ``rst_dec_n`` together three times, and
``reset_core`` asserts ``rst_n`` alone three times while a PHY queue is full.
Both end with the bench's table check. A run passes only when all three of these hold:

* the simulator exits 0, so no ``$error`` and no failed assertion in the bench, the
  checker or the RTL;
* the bench prints ``BENCH PASS``;
* the checker prints its ``xcheck: PASS`` line.

A compile error, a missing cell model, a missing netlist or a run longer than
``XSIM_TIMEOUT_S`` (900 s) fails the run. ``xsim-netlist`` and ``xsim-cases`` first
bring the final netlists up to date, through the flow's ``final/done`` stamps.
``XSIM_NETLIST_DEPS=`` runs them on the netlists as they are. The two netlists
must come from the same RTL, because the top netlist connects the ports of the
partition netlist by name.

Four states
-----------

No register is given a start value, so every register of the RTL, and
every flop and latch of the netlist (the kit's UDPs), starts at X. Nothing is drawn
in two states. The bench holds ``rst_n`` low from time 0. It runs four ``scan_clk``
cycles in shift mode, and releases ``rst_n`` after eight ``clk_core`` cycles in
functional mode. Registers without a reset, such as data paths and scan flops that
the short shift did not reach, stay X until they are written. The X on
``dec_data``, ``dec_tag`` and ``phyN_cmd_die`` after reset shows this.

The check
---------

``tests/xsim/xcheck_bind.sv`` binds ``cts_xcheck`` into ``cts_tb``. The checker names
the design upwards from the bench as ``dut``. It watches 76 signals:

=========================== ===============================================================
where                       signals
=========================== ===============================================================
16 outputs of ``cts_group`` ``ftl_req_ready``, ``ftl_rsp_valid``, ``dec_clk``, ``dec_valid``,
                            and for each PHY slice ``phyN_clk``, ``phyN_rst_n`` and
                            ``phyN_cmd_valid``
15 of each ``u_channelN``   outputs ``phy_clk``, ``phy_rst_n``, ``phy_cmd_valid``,
                            ``req_ready``, ``event_valid``, ``unit_valid``. Inputs from the
                            top: ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``,
                            ``req_valid``, ``event_ready``, ``slot_line_free``,
                            ``slot_page_free``, ``cfg_enable``
=========================== ===============================================================

Data, tags, indices and ``scan_out`` are not watched. ``cfg_tick`` is left out
because the RTL is dropping it.

The checker samples at every rising and falling edge of ``clk_core``, before that
edge's own updates. Each sample is therefore the settled value of the half cycle
that just ended. Sampling starts at the first rising edge of ``clk_core`` after
``rst_n`` is first released, which is a margin of 0 cycles (``XSIM_ARM_CYCLES``, or
``+xcheck_arm_cycles=N``). It continues to the end of the run and does not pause
for later resets. An X or Z gives one ``$error`` per signal, which names the signal,
its value, the time and the edge. At the end the checker prints how many signals it
watched and how many samples it took. It also fails if it was never armed.

Cell models
-----------

The kit's Verilog models (``$FLOW_HOME/platforms/asap7/verilog/stdcell``) cover
only the RVT cells, while the netlists use LVT, RVT and SLVT cells.
``tools/xsim.mk`` therefore writes a run-time copy of the five model files for each
Vt, with only the module suffix changed, to ``build/xsim/cells/asap7_{R,L,SL}.v``.
Nothing is copied into the repository. These models already include the clock
gates (``ICGx*``), the lockup latches (``DLLx*``), the asynchronous-reset flops and
the tie cells, so no model is fixed or added. Without timing, the models'
``delayed_*`` nets follow their pins. The RTL run uses the same models for the
few kit cells that the clock wrappers instantiate. The SRAMs are ``tb/sram/*.sv``.

Results
-------

The figures below are from 23 December 2026, on 4 threads, compile included. The
netlist runs used the final netlists built on 22 December, whose partitions still
have ``cfg_tick``.

============ ================ ============ ========== ========== ==========
run          test             simulated    clk_core   wall time  memory
                                           cycles
============ ================ ============ ========== ========== ==========
RTL          ``reset_both``   11,043 ns    13,253     1.6-2.0 s  0.5 GB
RTL          ``reset_core``   2,678 ns     3,213      0.5-0.7 s  0.3 GB
netlist      ``reset_both``   11,043 ns    13,253     4.9-5.9 s  0.9 GB
netlist      ``reset_core``   2,678 ns     3,213      3.0-3.4 s  0.8 GB
============ ================ ============ ========== ========== ==========

The whole top netlist runs fast enough, so the netlist run is not shortened. On
the netlist, all 76 signals were known in every sample in both tests, and the bench
passed. The other eight tests (``workload``, ``preempt``, ``order``, ``reset_dec``,
``reset_min``, ``stall``, ``errors`` and ``full``) also passed on the netlist, in 4
to 6 s each. ``xsim-channel`` is the partition-level run in addition to it. It needs
only the partition's layout, so it can run while the top's netlist lags behind. On
23 December it ran the rebuilt partition netlist, which no longer has ``cfg_tick``,
in 4.1 s and 2.9 s. There the bench and the check passed, but the RTL assertion
below failed.

On the RTL, the bench passes and all 76 signals are known, but ``xsim-rtl`` fails.
The clk_dec crossing check in ``rtl/cts_reassembly.sv`` (``{stage_valid_q, hold_q,
stage_tag_q, stage_data_q} == $past(...)``) compares with ``==``. As long as
``stage_data_q`` has not been written, it is X, so the comparison gives X and the
assertion fails: 103 times in ``reset_both`` and 857 times in ``reset_core``.
``xsim-channel`` fails the same way. With ``===``, which also counts an X that
stays X as unchanged, all these runs pass.

Bad inputs
----------

================================================ ==============================================
case                                             expected failure
================================================ ==============================================
``xsim_bad_dec_divider_run.cts_group``           the clk_dec divider's ``run`` is tied away, so
                                                 its flops never leave X:
                                                 ``xcheck: dut.dec_clk is x``
``xsim_bad_ch_reset_sync.cts_channel``           the clk_ch reset synchronizer's ``RESETN`` is
                                                 tied high, so the PHY side is never reset:
                                                 ``xcheck: dut.u_channel0.phy_rst_n is x``
``xsim_bad_req_ready_undriven.cts_channel``      ``req_ready`` is cut from its driver:
                                                 ``xcheck: dut.u_channel0.req_ready is z``
================================================ ==============================================

Each case runs ``reset_core`` with ``+watchdog_cycles=8000``, because a broken
design can stall the bench, and takes 4 to 7 s. All three fail as they must.

Four-state X check
==================

A short run of the top-level bench in the four-state simulator shows that no
control signal of ``cts_group`` or of its partitions is unknown after reset, and
that no clock gate is enabled by an unknown value.
It runs once on the RTL and once on the final netlists with the kit's cell
models and no timing. The rules are in ``tools/xsim.mk``. The control-signal
checker is in ``tb/cts_xcheck.sv``. The gate check, the file lists and the binds
are in ``tests/xsim/``.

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
* the checker prints its ``xcheck: PASS`` line;
* the gate check prints its ``gate_enable: PASS`` line.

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

Data, tags, indices and ``scan_out`` are not watched.

The checker samples at every rising and falling edge of ``clk_core``, before that
edge's own updates. Each sample is therefore the settled value of the half cycle
that just ended. Sampling starts at the first rising edge of ``clk_core`` after
``rst_n`` is first released, which is a margin of 0 cycles (``XSIM_ARM_CYCLES``, or
``+xcheck_arm_cycles=N``). It continues to the end of the run and does not pause
for later resets. An X or Z gives one ``$error`` per signal, which names the signal,
its value, the time and the edge. At the end the checker prints how many signals it
watched and how many samples it took. It also fails if it was never armed.

Clock-gate enables
------------------

Every clock gate of the design is a kit ICG, either behind the RTL wrapper
``cts_clock_gate`` or added by synthesis (instances ``clockgate$_N`` in the
netlists). An unknown enable gives an unknown clock pulse to every register
behind the gate, which the control-signal check sees only if it reaches a
watched port. ``tests/xsim/gate_enable_check.sv`` therefore puts a check into
every gate:

================ ===================================================== =====
target           bound into                                            gates
================ ===================================================== =====
``xsim-rtl``     every ``cts_clock_gate`` (``gate_enable_rtl.sv``)       714
``xsim-netlist`` every ICG cell of the kit, all ten sizes at the three   1,289
                 Vts (``gate_enable_cells.sv``)
``xsim-channel`` the same cells, which also reach the ICG inside each    1,238
                 wrapper of the top's RTL
``xsim-cases``   the same cells                                        1,289
================ ===================================================== =====

The gate counts are those of the runs in Results below. In the netlists, 83 of
the top's 629 gates and 131 of each partition's 165 were added by synthesis.

The cells are bound by module name because the flow resizes the gates and
changes their Vt. Each check samples the gate's enable (``ENA``) and test enable
(``SE``) at every rising edge of its own clock pin, since the value at that edge
decides the next pulse. It takes the arming of the control-signal check from
``cts_tb.u_xcheck``, so it starts at the same ``clk_core`` edge and follows
``+xcheck_arm_cycles``. An X or Z gives one ``$error`` per gate, which names the
gate's path, both values and the time. At the end, ``cts_gate_enable_summary``
in the bench prints one line with the number of gates and samples. It fails when
no gate was bound or when the check never armed. A gate that never sees an edge
after arming is counted in the line, not failed: the reassembly's slot gates
stand behind a gate per group of slots, and in the short ``reset_core`` run
of the netlists 336 of them are never clocked (run ``release-1.4-signoff``,
where the first form of the check failed on this). The bench runs scan shift
only while ``rst_n`` is held, so ``SE`` is checked in functional mode alone.

A check bound inside the kit's cells makes the netlist runs several times
slower. On a machine shared with other jobs, ``reset_core`` on the netlists took
17.6 s with the check, and 5.1 to 8.7 s in three runs without it.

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

From ``make xsim xsim-cases`` on 4 threads, compile included, on the RTL of
commit ``cf799c0`` and the final netlists of runs ``cts_channel-route-4`` and
``cts_group-route-5``:

============ ================ ============ ========== ========== ==========
run          test             simulated    clk_core   wall time  memory
                                           cycles
============ ================ ============ ========== ========== ==========
RTL          ``reset_both``   11,043 ns    13,253     1.9 s      0.7 GB
RTL          ``reset_core``   2,678 ns     3,213      0.5 s      0.3 GB
netlist      ``reset_both``   11,043 ns    13,253     5.8 s      0.8 GB
netlist      ``reset_core``   2,678 ns     3,213      4.2 s      0.9 GB
============ ================ ============ ========== ========== ==========

All 76 signals were known in every sample of every run, and the bench passed.
The whole top netlist runs fast enough, so the netlist run is not shortened.
Before that commit, the RTL runs failed on the two "value held" assertions of
the ``clk_dec`` crossing in ``cts_reassembly``, which compared with ``==``: an
unwritten data word is X, so the comparison was X. They now compare with
``===``.

The gate check was first run on the RTL that adds gates to the SRAM wrappers
and to the request table's free and page maps, and on final netlists made before
the request table's gates (they hold none of its 32 group gates). From ``make
xsim-rtl`` and ``make xsim-netlist XSIM_NETLIST_DEPS=`` on 4 threads, compile
included:

============ ================ ========== ============== ========== ==========
run          test             gates      gate samples   wall time  memory
============ ================ ========== ============== ========== ==========
RTL          ``reset_both``   714        9,412,662      2.7 s      0.7 GB
RTL          ``reset_core``   714        2,250,528      0.7 s      0.5 GB
netlist      ``reset_both``   1,289      16,992,887     69.7 s     1.8 GB
netlist      ``reset_core``   1,289      4,062,928      17.6 s     1.7 GB
============ ================ ========== ============== ========== ==========

Every enable and test enable was known in every sample from 48.8 ns, the first
``clk_core`` edge after the release of ``rst_n``, to the end of each run. The
bench and the control-signal check passed in all four. ``make xsim-channel
XSIM_NETLIST_DEPS=`` also passed, with 1,238 gates.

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
``xsim_bad_gate_enable.cts_channel``             ``ENA`` of the synthesized gate
                                                 ``clockgate$_1`` is moved to an undriven net:
                                                 ``gate_enable: cts_tb.dut.u_channel0.clockgate$_1
                                                 enable is z``
================================================ ==============================================

Each case runs ``reset_core`` with ``+watchdog_cycles=8000``, because a broken
design can stall the bench. With the gate check bound in, each takes 20 to 44 s.
All four fail as they must. In ``xsim_bad_gate_enable`` the bench and the
control-signal check pass, and only the gate check fails. Its error names
``clockgate$_1`` of each of the four partitions first, and 388 of the 1,289
gates saw an unknown enable at least once. We take this to be X spreading from
the registers behind the open gate into other enables.

The cases edit netlists only, so the bind into ``cts_clock_gate`` was tried once
by hand. A private copy of ``rtl/cts_sram_256x64.sv`` with the gate's ``enable``
left open, run as ``reset_core`` with the files and flags of ``xsim-rtl``, failed
with ``gate_enable: cts_tb.dut.u_request_table.u_table.u_gate enable is z``. The
other two failures of the summary, no gate bound and never armed, were also seen
once by hand.

Release 1.4: three margins that narrowed
========================================

Release 1.4 (commit ``780dfe9``, run ``release-1.4-signoff``) meets every
limit of the specification, but three figures came closer to their limits
than the release was meant to allow. This record reads the paths and clock
arrivals behind them on the release layouts and names the fix planned for
the next base release. Nothing in the design, constraints or layouts was
changed for it.

=================================== ======= ======= =============== ============= ==============================
figure (SS)                         limit   wanted  release 1.3     release 1.4   run
=================================== ======= ======= =============== ============= ==============================
flat setup, func                    0 ps    +5 ps   +5.9 ps         **+1.1 ps**   ``make flat-timing``
crossing skew, shift, worst scope   60 ps   40 ps   33.5 ps [1]_    **40.3 ps**   ``make crossing-skew``
core skew across, shift             120 ps  100 ps  not recorded    **101.4 ps**  ``make clock-targets``
=================================== ======= ======= =============== ============= ==============================

.. [1] worst in a level over both modes and corners, as
   ``runs/release-1.3.rst`` gives it; the figure per mode was not recorded.

The 1.4 figures are those of ``release-1.4-signoff`` (build ``rel14b``)
and read the same on build ``m14``, whose final DEFs, netlists and SPEFs
are byte-identical. The 1.3 figures are from ``release-1.3-signoff-2``.
Every arrival below is the clock latency at SS, midway between the early
and late arrivals, unless it is marked late or early. Arrivals not in the
reports come from our own flat sessions on build ``m14`` (func and shift at
SS, the flat session of ``flow/common/flat_session.tcl``, folder
``/var/cache/troctolite/hB``).

Flat timing in func at SS
-------------------------

The five worst endpoints are all FTL inputs into the top's ingress, with
clk_core at both ends (``build/reports/func_slow/timing.txt``)::

    1.1  clk_core  -> clk_core  ftl_req_valid -> u_ftl_ingress.packet[65]$_DFFE_PP_/D
    2.0  clk_core  -> clk_core  ftl_req_valid -> u_ftl_ingress.packet[53]$_DFFE_PP_/D
    2.1  clk_core  -> clk_core  ftl_req_valid -> u_ftl_ingress.spare[11]$_DFFE_PP_/D
    Port budgets count from:
      clk_core   u_channel2/u_die_tracker.plane_count[169]$_SDFFE_PP0P_/CLK, nearest the mean (556.8 ps) of 35396 registers

No data path crosses a partition pin. The partition enters through the
budget: the FTL input delay of 415 ps counts from the register nearest the
mean of every clk_core register of the block, and that is a partition
register behind ``u_channel2/clockgate$_74`` and the partition's five pad
stages, reached late at 598.7 ps. The capture register
``u_ftl_ingress.packet[65]`` is a top register, reached early at 480.2 ps.

Sign-off times the same path at +23.4 ps, because it counts from the top's
own registers (``u_reassembly.g_ring[1].entry1_q[53]``, late 588.3 ps). The
22.3 ps between the two break down as follows:

============================================= =====
part of the difference, packet[65]            ps
============================================= =====
budget reference, late arrival                10.4
capture clock, flat session against sign-off  9.4
data path and setup time                      2.5
============================================= =====

In our func session the top's own registers average 538.9 ps and the
partitions' 561.6 to 574.4 ps, so the mean of all registers lies 18.0 ps
after the top's. The top register nearest the top's own mean
(``u_reassembly.g_ring[7].entry1_q[50]``) is reached late at 579.2 ps,
19.5 ps before the flat reference. Counted from it, the FTL inputs would
keep 20.6 ps in the flat session, which is the routed ECO's setup margin
at the top (``ECO_SETUP_MARGIN`` 20). So the repair did what it was asked,
and the margin is lost in the offset between the partitions and the top.

On the layouts that became release 1.3 that offset was 13 to 17 ps
(``runs/ftl-margin-2.rst``), and with the same 20 ps repair flat timing
kept +5.9 ps. The partitions now stand 23 to 36 ps after the top's
registers, although the top's tree step balanced them within 1.1 ps on
placement estimates against the partition view's 431.8 ps
(``build/cts_group/cts/cts.log``)::

    partition balance: top registers 575.6 ps, partition pins 193.3 ps plus 431.8 ps
    partition balance: 2 buffers, top registers 620.0 ps, partition registers 618.9 ps

Gating does not explain the offset inside the partition. Its gated core
registers average 574.2 ps and its 452 ungated ones 576.1 ps (u_channel0).
At the top the gated registers average 540.0 ps and the 1,123 ungated ones
527.5 ps. The core clock mux, kept at ``AO22x2`` SLVT, is common to the
reference and the capture clock. It costs about 6 ps of derate on this path,
because an input delay gets no reconvergence credit, but it was slower in
release 1.3 (``AO22x1``), so it did not take margin here. The 1.3 layouts
are not on this machine, and the split of the 4.8 ps between the moved
partitions and the moved top was not measured.

Planned fix. The top's partition balance is to be measured on the routed
partition and the routed top, with the block's mean as the aim, so that
the partitions and the top's registers stand within a few ps of each
other after routing. On these layouts that means one more balance buffer
on the top's side (25 to 35 ps). It moves every top register, so the
PHY feed-throughs, the FTL hold at FF and the skew across must be timed
again with it. If the balance cannot close the offset, the routed ECO's
setup margin at the top goes from 20 to 25 ps.

Crossing skew in shift at SS
----------------------------

The worst pair is at the top, from a core register into the decoder port,
and it is the same pair in both modes
(``build/reports/shift_slow/crossing.txt``)::

    shift slow  top: skew -40.3 ps
      launch  u_reassembly.hold_q$_DFFE_PP_ (scan_clk rise) 601.6 ps
      capture u_reassembly.u_decoder_port.hold_q$_DFF_P_/D (scan_clk rise) 561.4 ps
    func slow   top: skew -29.9 ps
      launch  u_reassembly.hold_q$_DFFE_PP_ (clk_core rise) 571.5 ps
      capture u_reassembly.u_decoder_port.hold_q$_DFF_P_/D (clk_dec rise) 541.5 ps

The launch register is gated by synthesis (``clockgate$_72``) at the end of
one of the top's slowest branches, a ``BUFx3`` leaf with 53.6 ps of slew,
which sets the -30 ps of func. Below the core root and below the divider's
mux, both trees are the same in the two modes, 436.4 and 273.5 ps. What
moves is the divided root against the core root:

===================================================== ========== ==========
arrival (ps, rise)                                    func       shift
===================================================== ========== ==========
``clock_core_root24996/Y``                            135.1      165.2
``u_clk_dec_divider.u_mux/Y``                         268.0      287.8
divided root after core root                          132.9      122.6
===================================================== ========== ==========

In func the divided edge leaves the divider's register, passes a tree
buffer on the divider's own net (``clkbuf_0__16591_``, 30.3 ps) and the
inverter, and reaches the mux 111.0 ps after the core root. In shift
scan_clk takes the bypass leg, ``u_bypass0`` and ``u_bypass1``
(``HB3xp67`` and ``HB4xp67`` at LVT), and reaches the mux 100.5 ps after
the core root. The tree step matched the two on placed wires (``bypass leg in place: HB3xp67_ASAP7_75t_L
+ HB4xp67_ASAP7_75t_L, 116.2 ps against the divider's 118.2 ps (slow)``),
and after routing the bypass leg is 10.5 ps short. Every clk_dec register
is that much earlier in shift, which takes the pair from -29.9 to -40.3 ps.
The divided root's pad stage is on both legs and does not cause the change.
In the partitions the bypass leg is 2.5 ps later than the divider's path,
and their worst pairs move from 30.3 to 32.3 ps.

Planned fix. The bypass pair is to be chosen again on the routed wires, in
the top's routed ECO, and the measure of the divider's path is to include
the tree's buffer on its net. Where no pair of the list reaches the
divider's delay, a pad stage goes on the bypass leg, which is the early
side in shift and carries no clock in func, so no func figure moves. The
gated branch above ``u_reassembly.hold_q`` keeps the func pair at -30 ps
and stays as it is.

Skew across the hierarchy in shift at SS
----------------------------------------

The spread of the core tree over all levels is set by the same two
registers in both modes (``build/reports/shift_slow/targets.txt``,
``func_slow/targets.txt``):

================================================== =========== ===========
register                                           func (ps)   shift (ps)
================================================== =========== ===========
``u_ftl_ingress.dispatch_word[52]`` (top, rise)    500.6       530.8
``u_channel0/scan_lockup_0_0`` (partition, fall)   598.4       632.2
spread                                             97.8        101.4
================================================== =========== ===========

The earliest register is an ungated register of the top's ingress, and the
latest is a partition's lockup latch, which launches on the falling edge,
behind ``u_channel0/clockgate$_119``. Func is already at 97.8 ps, from the
same offset between the partitions and the top as in the flat timing above.

In shift the whole tree moves later by about 30 ps, because scan_clk
reaches the core mux through the port buffer ``input1294``, an
``HB1xp67`` at RVT, with 26.2 ps of slew at the mux's input, where clk_core
reaches it in 1.9 ps. That buffer and the mux's scan input are slower on
the falling edge:

=========================================== ============= =============
fall after rise (ps)                        func          shift
=========================================== ============= =============
core mux input (``A1`` or ``B1``)           -0.1          2.0
core mux output                             -0.5          3.0
``u_channel0/clkbuf_0_clk_core/A``          0.8           4.5
=========================================== ============= =============

So the latch's falling edge gains 3.6 ps more than the top's rising edge,
and the spread goes from 97.8 to 101.4 ps. The divided side and the gated
trees do not enter this figure.

Planned fix. The scan clock's port buffer is to be set to a buffer with
matched edges and kept from repairs before the tree, as the core clock mux
is (``cts_prepare.tcl``). The balance of the partitions against the top in
the first section lifts the top's earliest registers, and is expected to
bring the spread under 100 ps in both modes with more room than the
3.6 ps.

Commands
--------

Reports of ``release-1.4-signoff`` in ``/var/cache/troctolite/rel14b/reports``
and of build ``m14`` in ``build/reports`` (``func_slow``, ``shift_slow``),
and sign-off's ``timing/func/SS/setup.rpt`` and ``sta.tsv`` of the top in
``rel14b/signoff/cts_group``, were read. Our two sessions used the
environment of ``flow/reports.mk`` (``flat_env``) with two threads each, and
a probe script that sources ``flat_session.tcl`` and adds
``report_checks -format full_clock_expanded`` and the clock arrivals::

    make -s --eval 'p: ; @echo $(call flat_env,slow,SS,func,/var/cache/troctolite/hB/func_slow)' p
    MODE=func ... THREADS=2 OUT=/var/cache/troctolite/hB/func_slow \
      sta -no_init -no_splash -exit /var/cache/troctolite/hB/probe.tcl
    (the same for shift, then probe2.tcl for the paths in both)

The first run of each session wrote the clock arrivals but stopped before
the paths, because the probe script reused the name of the output folder
for a loop variable. The paths came from a second run of both sessions.

Not checked
-----------

- No fix was tried, so every planned fix above is untested.
- The 1.3 layouts were not rebuilt. Their figures come from the records,
  and the split of the flat timing loss between 1.3 and 1.4 is inferred.
- Why the partitions land 23 to 36 ps after the top's registers after
  routing, where the tree step saw them balanced, was not traced, and
  neither was where the bypass leg lost 8 ps between placement and routing.
- The FF corner was not read for these three figures. Late means per level
  were not computed; the offsets above are midway figures.
- The 5 ps margin for flat timing is the aim for the next release. The
  repository gives no limit for it other than 0 ps.

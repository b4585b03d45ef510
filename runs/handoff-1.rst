Hand-off 1: views of both levels, the integrator's check and the crossing-skew reports
======================================================================================

The hand-off was built by ``make handoff`` from the final layouts of runs
``cts_channel-route-9`` and ``cts_group-route-14``, copied into a build
folder of its own. The flow's stages were held with ``-o`` on the
``final/done`` and ``views/done`` of both levels, and ``make -n`` showed no
flow stage to run. The build took 34 minutes at ``-j2`` and one thread a
session, most of it the four flat sessions of the crossing-skew report. It
was assembled at commit 7547325 with the hand-off scripts not yet committed,
and each level's ``manifest.txt`` lists that, the changed files and the
sha256 of every file.

Views
-----

Each level's folder ``build/handoff/<level>/`` holds the following.

====================================== ========================================================================
file                                   made by
====================================== ========================================================================
``<level>.gds``                        the flow's KLayout merge, without the DEF's placement regions (see
                                       below)
``<level>.lef``                        the routed views' abstract: 342 pins (partition) and 1,071 (top), OBS,
                                       VDD and VSS
``<level>_<corner>.lib``               the routed views, one session a corner (slow, typical, fast)
``<level>.v``                          the router's ``write_verilog -remove_cells`` with every master that has
                                       no signal pin: fillers, decaps and taps (22 masters in each level). Tie
                                       cells stay in.
``<level>_physical.v``                 the router's ``write_verilog -include_pwr_gnd``, every cell with its
                                       supplies
``<level>.spef``                       OpenROAD's ``extract_parasitics`` on the DEF with ``rcx_patterns.rules``
``<level>_<mode>_<corner>.sdc``        OpenROAD, one session per mode and corner, ``write_sdc`` after reading
                                       the level's SDC with the tree built and the hand-off SPEF
``crossing_skew_<mode>_<corner>.txt``  top only, from ``make crossing-skew``, see below
====================================== ========================================================================

ASAP7's extraction rules hold one model (``DensityModel 0``), so there is one
extraction corner. Sign-off's parasitics check extracts it once and writes
the same file as ``SS.spef``, ``TT.spef`` and ``FF.spef``. The hand-off SPEF
is extracted the same way, with the kit's via resistances from the
platform's ``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2,
V8 6.3), because the technology LEF gives the cuts none. Its total
capacitance is that of sign-off's SPEF on every one of the 36,815 and
67,705 nets. The flow's ``6_final.spef``, from the router's own extraction
on the same rules, carries 15% more capacitance per net on average (9% in
total in the partition, 7% at the top), so the hand-off does not use it.

The SDC is resolved per corner because each port budget counts from a
reference register that the SDC's helper picks near the mean clock arrival,
and that register differs between corners and between timers. Written from
the router's session, the top's SDC picked other registers than sign-off's
timer and moved shift FF hold from 1.6 to 9.3 ps, so OpenROAD writes it. No
written SDC sources a file or names a helper, and each loads in ``sta``.

The merged GDS of the top holds the cell ``cts_channel`` with the
partition's own box and its 498,457 instances, the standard cells with
their layouts, and the three SRAMs as empty cells, because the kit ships no
GDS for them. The merge also wrote the DEF's five placement regions of the
top as outlines on layer 31/0, which the ASAP7 layer table does not know.
The hand-off drops that layer after confirming that each shape on it is one
of those regions. Apart from it the hand-off GDS holds the same shapes on
every layer as the flow's.

Integrator's check
------------------

``make handoff-check`` times each level in ``sta`` 3.1.0 from the hand-off
files alone: the level's netlist and SPEF, the kit's Liberty as shipped, the
SRAMs' Liberty, at the top the partition's hand-off Liberty, and the SDC of
one mode and corner. It compares the worst setup and hold slack and the mean
clock arrival at the registers of each clock with the whole sign-off of the
same layouts (runs ``cts_channel-signoff-whole-3`` and
``cts_group-signoff-whole-3``), and fails on a difference above 5 ps. It
also fails on a driver with loads but no parasitics, an SDC object that
matches nothing, an SDC that sources a file, and an ideal clock.

===== ====== =============== ============== ============ ============ ================
mode  corner partition setup partition hold top setup    top hold     top core arrival
===== ====== =============== ============== ============ ============ ================
func  SS     14.5 (0.0)      28.1 (0.0)     1.6 (0.0)    -8.0 (-28.8) 807.0 (0.0)
func  TT     138.0 (0.0)     18.7 (0.0)     60.0 (+29.2) -8.0 (-20.5) 563.9 (0.0)
func  FF     198.1 (0.0)     10.9 (0.0)     60.0 (+22.4) -8.0 (-12.4) 427.4 (0.0)
shift SS     320.0 (0.0)     28.1 (0.0)     266.1 (0.0)  4.3 (-9.5)   857.0 (-8.5)
shift TT     341.2 (0.0)     18.7 (0.0)     308.4 (0.0)  2.7 (-4.3)   597.4 (-4.8)
shift FF     351.4 (0.0)     10.9 (0.0)     330.4 (0.0)  -1.8 (-3.5)  451.4 (-3.0)
===== ====== =============== ============== ============ ============ ================

Figures are the hand-off's in ps, with the difference from sign-off's in
parentheses. The core arrival is the mean clock arrival of clk_core (func)
or scan_clk (shift) at the top's registers, and clk_dec matches sign-off's
within 0.1 ps in func. The partition passes everywhere. Its clock arrivals
match sign-off's within 0.1 ps in func and come 2.4 to 3.4 ps early in
shift.

The top fails. Its func hold and its func setup at TT and FF are the south
strip's paths from the partitions' ``phy_`` outputs to the top's ports::

    u_channel1/phy_rst_n (cts_channel)        0.0
    output1831/Y (BUFx2_ASAP7_75t_SL)         0.0
    phy1_rst_n (out)                          0.0
    min_delay 0, clock uncertainty 8.0        -8.0 slack (VIOLATED)

``report_dcalc`` gives that buffer 34 ps, but the path carries none. The
partition's view has no arc to these pins except from clk_core, which the
top SDC disables, so a timer that reads the constraints as a plain file has
no slew at the pins and times nothing after them. The same happens in
OpenROAD with the written SDC. With the project's SDC, the helper's timing
update for the port budgets runs before the ``set_disable_timing`` lines,
and the delays computed then are kept, which gives sign-off's 20.8 ps at
SS. Without those lines the written SDC gives 20.8 ps too. So sign-off's
PHY output figures at the top rest on the order of the SDC's commands.

The shift figures at SS differ because sign-off reads a copy of the kit's
SEQ Liberty without the ``when`` condition on the clock gates' CLK to GCLK
arcs. With that copy, OpenROAD's SDC session on the same DEF and SPEF gives
sign-off's 13.8 ps hold at SS and 1.6 ps at FF and picks sign-off's
reference registers. The check also finds clk_ch0 to clk_ch3 and phy0_clk
to phy3_clk ideal in shift at the top, because ``shift.sdc`` creates them
after its ``set_propagated_clock [all_clocks]``. They carry no data check
in shift.

The GDS check reads each hand-off GDS in KLayout: exactly one top cell,
named as the level, every layer and datatype in the platform's layer table
``asap7.lyp``, no empty cell apart from the SRAMs, and at the top a
``cts_channel`` cell equal in box and instance count to the partition's GDS.
Both levels pass.

Bad inputs
----------

``make handoff-check-cases`` runs each ``tests/cases/handoff_bad_*`` on a
copy of one hand-off file, and each fails as it must:

================================ =============================================================
case                             failure
================================ =============================================================
``handoff_bad_gds_layer``        layer 63/0 is not in the ASAP7 layer table
``handoff_bad_gds_two_tops``     2 top cells (cts_channel cts_channel_stray)
``handoff_bad_sdc_ideal_clocks`` clock clk_core is ideal, not propagated
``handoff_bad_sdc_source``       SDC sources a script
``handoff_bad_sdc_unknown_port`` read_sdc gave 5 warning(s) of objects not found
================================ =============================================================

The ideal-clock case first survived: without ``set_propagated_clock`` the
partition's worst setup and hold moved by +4.2 and +4.1 ps, inside the
tolerance. The check then got the clock-arrival comparison and the rule
that every clock is propagated. The arrival measure alone still misses part
of it, because the arrival that ``sta`` keeps at a clock pin follows the
tree even for an ideal clock (clk_core stayed at 376.0 ps). Only the
generated clk_ch moved, from 355.6 to 170.5 ps.

Crossing skew
-------------

``make crossing-skew`` now also writes ``crossing_skew_<mode>_<corner>.txt``
for each of func and shift at SS and FF, and the hand-off carries those
four. Each report opens with the commit, the changed files and the sha256
of both levels' final DEF, netlist and SPEF and of the SDCs, then gives the
summary and every pair with its skew, its target (60 ps in a level, 120 ps
across) and ok or MISS. It fails to build when a file that the session read
has changed since. A probe with one recorded SPEF size altered failed with
``func_fast: .../cts_group/final/final.spef changed after the session read
it``. The figures are those of ``make crossing-skew`` on these layouts
before, and the target still fails only on shift at SS::

    shift  slow  top            556      551        5      6      64.9     60  MISS

============ ============ ============ ============ ============
scope        func SS      func FF      shift SS     shift FF
============ ============ ============ ============ ============
top          17.7         23.4         64.9 (MISS)  42.5
partitions   -21.1        19.3         -27.7        -15.3
across       no pair      no pair      -117.7       -51.6
============ ============ ============ ============ ============

Worst skew in ps, out of 2,004 pairs in func and 2,008 in shift. The four
pairs across the hierarchy in shift are scan links from a lockup latch into
the next partition's chain.

Open and unchecked
------------------

- The top's integrator check fails on the strip's PHY outputs in func and on
  shift hold at SS, for the two causes above. Neither the tolerance nor the
  check was changed for them.
- The flat sessions of the crossing-skew report read the flow's
  ``final.spef``, not the hand-off SPEF, so its wires carry the router's
  extraction.
- The partition's Liberty views were characterized on the flow's
  ``final.spef`` too. Sign-off and the integrator's check both read them.
- Sign-off's own slack check was run once on the top (``signoff run
  signoff/cts_group.toml --only slack``). It gave the same 12 slack figures
  as ``cts_group-signoff-whole-3``, but the partition's views in the build
  folder it reads were rewritten during the run by another build, and it
  holds no clock arrival, so the check compares with the whole sign-off
  instead. Against the slack-only report the check fails on those views.
- Not run on the hand-off: DRC and LVS of the GDS, LVS of
  ``<level>_physical.v``, a simulation or equivalence check of the hand-off
  netlists, and pulse width, slew, capacitance and fanout in ``sta``.
- The crossing-skew bad case (``crossing_skew_bad_slow_dec_tree``) was not
  run again after the pairs listing got its status column.

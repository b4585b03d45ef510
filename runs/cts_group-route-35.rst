cts_group: clock across the hierarchy, crossing skew, flat timing and global-route overflow
===========================================================================================

Runs ``cts_group-route-15`` to ``cts_group-route-35``, from the layout of
``cts_group-route-14`` (commit ``1cf7705``) to the final layout of
``cts_group-route-35`` (commit ``98f578e``; the same layout at ``01bbf91``),
with the partition of ``cts_channel-route-10``. The partition's DEF is the same, byte for byte, in
``cts_channel-route-10``, ``-11`` and ``-12``: ``-11`` and ``-12`` rebuilt it
on a new machine and after the top's clock script changed, and only its GDS
(a time stamp) differs. Runs 15 to 31 were made before the machine was
replaced. Their figures are those that their commits and the scripts'
comments quote, and no longer exist as files. Runs 32 to 34 were made on
this machine, and their reports are in ``runs/`` (35) or quoted here.

Failing lines at the start
--------------------------

``make clock-targets``, ``make flat-timing`` and ``make crossing-skew`` on
route-14 (``flat-reports-1`` in ``runs/table.csv``)::

    func   slow  core tree   across   35373   613.0   696.9   839.0   (899.6)   226.0   120  MISS
    func   slow  core tree   clk_core       839.0   (899.6)   650  MISS  u_ftl_ingress.g_channel[0].behind[33]
    func   slow  top divided tree  clk_dec  807.8   (868.7)   765  MISS  u_reassembly.u_decoder_port.data_q[420]
    func   slow   -36.0   -65.6   2   -93.3   -13058.5   183   ...   FAIL
    shift  slow  top   ...   64.9   60   MISS

Clock insertion and skew
------------------------

Diagnosis. The routed ECO was not the cause: in route-14 it took rounds
for any gain (``tools/logs/ftl-margin-1.txt``), but the clock nets after the tree and after the ECO held the
same buffers. The top's registers stood 180 ps late for two reasons found in
the tree step's database: the tree builder hung the pad chain and the
divider on an ``INVx1`` leaf 90 um from the clock mux, which took 161 ps
with a 313 ps edge, and it delayed the top's registers to meet the
partitions' registers by the latency of their views, so both trees grew.

Fixes, each in its own run and commit:

* the core side and the divider get a root buffer of their own
  (``BUFx16f``), and the partitions' clock pins come off the clock while the
  tree is built and hang afterwards on a trunk of their own, a root buffer
  beside the mux and a ``BUFx16f`` between each pair of pins on the north
  edge (``CLOCK_ROOT_SPLIT``, route-15 to 22);
* the core clock mux stands at the ``clk_core`` port, and the core root and
  the pad chain beside the divider (route-29, 30);
* leaf clusters of at most 30 registers and 40 um (route-19 to 22);
* the divider's run input comes from the core reset synchronizer ahead of
  the reset's buffer tree, which had cost 290 ps (route-25 to 27);
* the routed ECO keeps every clock cell and runs ``-skip_last_gasp``;
* the pad chain at the top is set by the two trees' mean arrivals
  (``BALANCE_DIVIDED = clk_dec``, route-32), as in the partition;
* the partitions' balance buffers are added one at a time and measured
  after each (route-34).

================================= ========= ========= ========= ========= =========
SS, func, ps (late, derated       route-14  route-27  route-30  route-32  route-34
in brackets where the report
gives both)
================================= ========= ========= ========= ========= =========
``clk_core`` insertion, max       839.0     643       595.7     557.1     577.2
(limit 650)                                                     (598.9)   (621.2)
``clk_dec`` insertion, max        807.8     587       463.9     508.1     565.5
(limit 765)                                                     (546.8)   (606.1)
skew across the hierarchy         226.0     not kept  72.4      88.1      84.4
(limit 120)
top's registers, mean             802.9     586       not kept  489.3     513.1
partitions' registers, mean       630.6     not kept  not kept  540.3     539.8
clock-targets                     MISS      not run   PASS      PASS      PASS
================================= ========= ========= ========= ========= =========

Route-27's figures are late arrivals from the router's session (commit
``7547325``); the others are ``make clock-targets``. At FF route-34 reads
321.3 ps for ``clk_core`` and 49.6 ps of skew across the hierarchy.

Crossing skew
-------------

Route-27 met func (the divided tree 531 ps against the core's 541 ps) but
missed shift by 82.5 ps, because the divider's own mux had been moved 57 um
from the divider and the bypass leg reached it 38 ps before the divided
edge. With the mux back at the divider and the bypass pair chosen again on
the placed wires (HB2xp67 + HB4xp67_R, 115.8 ps against the divider's
118.2 ps at SS in route-34), route-30 missed func instead: measured against
the divider alone, the pad chain left the core registers about 90 ps after
the clk_dec registers, and 556 pairs at the top reached -112.7 ps at SS.
With the chain set by the two trees' means (the tree step removed three of
five stages in route-34: ``core registers 73.3 ps after clk_dec, pad stage
29.1 ps, -3 stages``), every mode and corner passes.

=============================== =========== =========== ===========
worst pair at the top (ps)      route-14    route-30    route-34
=============================== =========== =========== ===========
func SS                         17.7        -112.7      -53.7
func FF                         23.4        not kept    17.3
shift SS                        64.9        not kept    -52.4
shift FF                        42.5        not kept    21.0
crossing-skew                   MISS        MISS        PASS
=============================== =========== =========== ===========

The limit is 60 ps on either side. At -53.7 ps in func at SS route-34 keeps 6.3 ps.

Flat timing
-----------

Route-32 met the clock targets and crossing skew, but flat timing missed
setup at 15 FTL input endpoints at SS, worst -10.7 ps
(``ftl_req_data[113]`` to ``u_ftl_ingress.packet[60]``). The FTL ports'
flat budgets count from the mean arrival of all clk_core registers, and the
partitions' registers stood after the top's (540.3 against 489.3 ps mean):
the balance step had taken one count of buffers from a single buffer's
delay (39.3 ps), truncated it to two, and each buffer added only 23 ps on
its wires, so the partitions stood 36 ps after the top's registers in the
tree step's own estimate. The step now adds a buffer, measures again, and
stops when the next would bring the means no closer: three buffers in
route-34 (``top registers 594.5 ps, partition registers 602.5 ps``).

=============================== =========== =========== ===========
flat timing, ps                 route-14    route-32    route-34
=============================== =========== =========== ===========
func SS setup                   -36.0       -10.7       +11.1
func SS hold                    -93.3       +14.7       +28.0
func FF hold                    -34.7       +8.2        +9.4
shift SS / FF hold              -109.0 /    not kept    +28.0 /
                                -50.8                   +4.5
flat-timing                     FAIL        FAIL        PASS
=============================== =========== =========== ===========

Global-route overflow
---------------------

The partition routes globally without overflow (``cts_channel-route-10``
and later). The top's overflow is on M6 over the SRAMs of the centre column
and over the partitions, where M6 is the only horizontal layer: the SRAMs
block M1 to M4 and the partitions route up to M5. Every via stack from M5
to M8 takes M6 tracks at its pad. In route-32 the congestion report put 61
of the 79 M6 tracks in the gcells of the SRAM grid's stacks over
``u_data_high0`` and ``u_data_low2`` (x = 150, 156, 161, 182, 188 and
193 um, y = 27 to 56 um). The nets that cross there are channel 0's
reassembly logic, which the placer splits between the 13.1 um pin channel
west of ``u_data_high0`` and the centre channel east of it (for example
the slot clock-gate enables of ``u_reassembly.g_meta[0]``, driven at
x = 146 um and read at x = 170 to 174 um), and reads of ``u_data_low2``.
The pin channel holds about a third of that logic's area.

Three attempts:

=============================================== ============ ==========================
change                                          overflow     kept
=============================================== ============ ==========================
none (route-14)                                 114          
M8 straps 1.2 um every 10 um in place of        38           no: the partitions' drop
0.6 um every 5 um (trial before route-30)                    in ir-spread rose to 2.33%
SRAM rows 4.32 um higher (trial before          111          no
route-30)
none, with the clock work (route-30)            84
none (route-32)                                 80
SRAM straps every 10.8 um with stacks of two    55 (33),     yes
rows (route-33, and route-34 with the           58 (34)
balance change)
=============================================== ============ ==========================

The two trials before route-30 were not numbered and their databases are
gone; their figures are those noted when they ran. What remains in
route-34 is 57 tracks on M6 and one on M3, worst at (143.6, 53.6) um, 103%
of what detailed routing can fill, and 0.0% of the die above 100%. The
detailed router finishes with no violation. Removing the rest needs the
reassembly logic of each channel on one side of its SRAM pair, which the
13.1 um pin channels do not hold, or a different arrangement of the centre
column within the fixed outline; neither was tried. The item stays open
in ``signoff/pending`` under ``global-route-overflow``.

The router's timer and sign-off's
---------------------------------

In route-14 the router's report after the ECO read -12.0 ps setup on two
FTL paths, where sign-off passed with +1.6 ps. The two timers differ in
three inputs, each seen in the hand-off check (``runs/handoff-1.rst``):
the router's own extraction carries 15% more capacitance per net on average
than sign-off's (7% in total at the top); the FTL port budgets count from a
reference register that the SDC helper picks near the mean clock arrival,
and the router's session picks other registers than sign-off's; and the
router's session loads both corners at once, while sign-off times one
corner at a time. Which of the three made the 13.6 ps was not separated.
In route-34 the router reads +21.9 ps setup and +8.0 ps hold after the ECO
(setup margin 10 ps, hold margin 10 ps).

Route-35: hold in shift, and the ring check
-------------------------------------------

The whole sign-off of route-34 (``cts_group-signoff-whole-7``, stopped
during drc once its layout was replaced; excerpt in
``runs/cts_group-signoff-whole-7.txt``) failed two checks besides the ir
tool row::

    fail hold/shift/FF: -0.011695 ns (at least 0), phy0_cmd_ready to u_channel0/phy_cmd_ready;
      130 of 30563 endpoints miss
    fail final/test=order: fails from seed2: %Error: cts_burst_sequencer.sv:272: Assertion failed
      in cts_tb.dut.u_u_channel0.u_burst_sequencer

The hold misses are the PHY inputs that the top passes straight to the
partitions' ``phy_cmd_ready`` and ``phy_rd_`` pins. In shift they are timed
against scan_clk from the top's mean register arrival, and with the
partitions balanced against the top's registers at SS their clock pins
stood about 25 ps after the top's registers at FF (321.3 against 307.5 ps
at the latest register, 312 against 287 ps mean in ``make clock-targets``).
The top's routed ECO left hold in shift to sign-off. It now repairs it
(``ECO_SHIFT_HOLD = 1``, commit ``98f578e``), and the router reads +11.5 ps
setup and +8.0 ps hold after it in route-35.

The gate-level runs from a random start fail at 10 ns in every test of the
final netlist with seed 2, on an RTL assertion of the partition, which the
top's gate-level run simulates from its RTL. The check was armed by the
core reset synchronizer's output, which a random start can hold low before
any reset has passed through it, and then read ``unsent_count``, which
only the clk_ch reset clears. It is now armed by the clk_ch reset
(commit ``01bbf91``); both levels synthesize to the same netlist as before,
byte for byte, so neither layout changed.

``make clock-targets``, ``flat-timing`` and ``crossing-skew`` on route-35
(``flat-reports-4``; the reports in ``runs/``) all pass:

=============================================== =========== ===========
figure (ps)                                     route-34    route-35
=============================================== =========== ===========
``clk_core`` insertion, SS / FF                 577.2/321.3 577.4/321.3
``clk_dec`` insertion, SS                       565.5       565.5
skew across the hierarchy, SS / FF              84.4/49.6   84.0/49.6
worst crossing pair at the top, func SS         -53.7       -53.0
flat setup, func SS                             +11.1       +11.1
flat hold, worst (shift FF)                     +4.5        +4.6
=============================================== =========== ===========

Flat timing passes hold in shift at the PHY inputs (+4.6 ps at FF), where
sign-off's top alone misses it: flat, the port budgets count from the mean
of all registers, the partitions' included, and the partition's registers
are timed through its own netlist rather than its view.


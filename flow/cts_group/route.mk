# Channel group top after placement: clock tree, routing and GDS

include $(PROJECT_FLOW)/cts_group/config.mk

# Clock tree
# The partitions' pins come off the clock while the tree is built and then
# hang on a trunk of their own, balanced against the top's registers by the
# mean register latency of the partition's slow view. The core side and the
# divider get a root buffer of their own (cts_prepare.tcl, cts_finish.tcl).
# The core reset synchronizer keeps its leaf: on an early net it broke
# sign-off's port skew at rst_n by 276 ps (run cts_group-signoff-whole-4).
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_ROOT_SPLIT = 1
export PARTITION_LATENCY = $(CHANNEL_ABSTRACT_DIR)/cts_channel_latency_slow.txt
export BYPASS_IN_PLACE = 1
# The pad chain is set by the two trees' mean arrivals, as in the partition:
# measured against the divider alone, the core registers stood about 90 ps
# after the clk_dec registers, and 556 crossing pairs in func at the slow
# corner missed by up to 112.7 ps (make crossing-skew on cts_group-route-30).
export BALANCE_DIVIDED = clk_dec
# Branch buffers of the tree no slower than its leaves: the tree builder left
# two BUFx2 at branches of the core tree, 133 ps of slew at SS, and the top's
# latest registers below them (run release-1.3-signoff).
export BRANCH_SLEW_REPAIR = 1
# Leaf clusters of up to 30 registers and 40 um take 20 ps off the top's
# core tree (runs cts_group-route-19 to -22).
export CTS_ARGS = -max_skew 60 -sink_clustering_size 30 -sink_clustering_max_diameter 40
# Hold is not repaired in mode shift here. At the top it put hold buffers
# on the PHY feed-throughs, which then missed setup in func by 66 ps
# (run cts_group-route-4).
export SHIFT_HOLD_REPAIR = 0

# Routing
# Hold in shift at the PHY feed-throughs gets a delay cell on each before
# global routing (route_phy_hold.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/cts_group/route_phy_hold.tcl
# The design repair on global-route parasitics aims 10% under the slew limit.
# This did not reach the scan enable's leaves, which stayed 0.7 ps over the
# limit at sign-off (run cts_channel-signoff-slack-3).
export SLEW_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing ECO on the extracted routed design, in both modes where the
# clock-tree step repairs both. The top's script extracts the routed wires
# before the ECO reads the SDC (route_timing.tcl).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/cts_group/route_timing.tcl
# Setup is repaired to 20 ps at the top. The specification counts the FTL
# budget from the mean of every register of the block, which the flat session
# sees, and the flow and sign-off count it from the top's own registers,
# 13 to 17 ps earlier at SS (doc/constraints.rst). With 10 ps the FTL inputs
# missed flat timing by 5.4 ps, with 20 ps they passed by 5.9 ps (runs
# straps-a and straps-c, runs/ftl-margin-2.rst).
export ECO_SETUP_MARGIN = 20
# Hold is repaired to 10 ps at the top: with 5 ps the FTL inputs missed
# hold by up to 14 ps at sign-off (run cts_group-signoff-slack-11), and with
# 15 ps their setup missed by 14 ps (run cts_group-route-13).
export ECO_HOLD_MARGIN = 10
export ECO_MORE_ROUNDS = 1
# Hold in shift is repaired here too. Left to sign-off, with the partitions
# balanced against the top's registers at SS, the partitions' clock pins
# stood about 25 ps after the top's registers at FF, and hold at their
# phy_cmd_ready and phy_rd_ input pins, fed straight from the PHY ports in
# shift, missed by up to 11.7 ps at 130 endpoints at FF
# (cts_group-signoff-whole-7, on cts_group-route-34). Until the modes got
# scenes of their own (read_mode.tcl) this repair timed func alone; the
# feed-throughs now get their delay cells before global routing instead.
export ECO_SHIFT_HOLD = 1
# The shift repair keeps func's setup margin (route_eco.tcl).
export ECO_SHIFT_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
# Hold in both modes is checked once more on sign-off's extraction, and
# repaired where it misses at the fast corner (route_eco.tcl).
export ECO_SIGNOFF_PARASITICS = 1
# PHY outputs whose port buffers may take LVT for hold, keeping 10 ps of setup
export ECO_HOLD_VT_PORTS = phy*_cmd_* phy*_rst_n
export ECO_HOLD_VT_SETUP = 10

# Finish
# The partition's own GDS goes into the merge in place of its abstract.
export ADDITIONAL_GDS = $(CHANNEL_GDS)
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/common/upper_metal_rc.tcl
# The platform has no metal fill rules (FILL_CONFIG), so the finish places
# filler cells only.
export USE_FILL = 0

# Channel group top after placement: clock tree, routing and GDS

include $(PROJECT_FLOW)/cts_group/config.mk

# Clock tree
# Each partition's clock pin is a sink whose insertion delay the tree builder
# takes from the partition's timing view, so routed views give the tree its
# early arrival at the pin.
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The top keeps its pad chain as measured: trimming it would move its
# registers against the partitions, which the tree balanced.
export BALANCE_DIVIDED = 
# The pad chain and divider get a root buffer of their own beside the clock
# mux, and the partitions' pins a tree of their own (cts_prepare.tcl). The
# tree builder balances the divided tree against the core tree through the
# divider, so one pad stage is kept, in the middle of the die where the core
# tree starts.
export CLOCK_PAD_STAGES = 
export EARLY_RESET_SYNC = 300
export CLOCK_ROOT_SPLIT = 1
export CLOCK_PAD_END_Y = 110
export PARTITION_LATENCY = $(CHANNEL_ABSTRACT_DIR)/cts_channel_latency_slow.txt
export DIVIDER_BUFFER = 0
export CTS_ARGS = -max_skew 60
# Hold is not repaired in mode shift here. At the top it put hold buffers
# on the PHY feed-throughs, which then missed setup in func by 66 ps
# (run cts_group-route-4).
export SHIFT_HOLD_REPAIR = 0

# Routing
# The design repair on global-route parasitics aims 10% under the slew limit.
# This did not reach the scan enable's leaves, which stayed 0.7 ps over the
# limit at sign-off (run cts_channel-signoff-slack-3).
export SLEW_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing ECO on the extracted routed design, in both modes where the
# clock-tree step repairs both
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/common/route_eco.tcl
export ECO_SETUP_MARGIN = 10
# Hold is repaired to 10 ps at the top: with 5 ps the FTL inputs missed
# hold by up to 14 ps at sign-off (run cts_group-signoff-slack-11), and with
# 15 ps their setup missed by 14 ps (run cts_group-route-13).
export ECO_HOLD_MARGIN = 10
export ECO_EXTRA_ARGS = -more_rounds
# Hold in shift is left to sign-off at the top: with the near stages placed
# by their partitions it passes there (cts_group-signoff-slack-10).
export ECO_SHIFT_HOLD = 0

# Finish
# The partition's own GDS goes into the merge in place of its abstract.
export ADDITIONAL_GDS = $(CHANNEL_GDS)
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/common/upper_metal_rc.tcl
# The platform has no metal fill rules (FILL_CONFIG), so the finish places
# filler cells only.
export USE_FILL = 0

# Channel partition after placement: clock tree, routing and final views

include $(PROJECT_FLOW)/cts_channel/config.mk

# Clock tree
# The tree builder repairs nothing itself. The hook reads the SDC again with
# the tree built, so the port budgets follow it, and then repairs setup and
# hold at both corners.
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The pad chain is trimmed after the tree so that the divided registers and
# the core registers arrive together (cts_finish.tcl).
export BALANCE_DIVIDED = clk_ch
export BYPASS_IN_PLACE = 0
export CLOCK_ROOT_SPLIT = 0
export PARTITION_LATENCY = 
# Branch buffers of the tree no slower than its leaves, as at the top
export BRANCH_SLEW_REPAIR = 1
export CTS_ARGS = -max_skew 40
# Hold is repaired in mode shift too (cts_finish.tcl). Without it the PHY
# read data missed hold into the divided registers by 37 ps at sign-off
# (run cts_channel-signoff-slack-3).
export SHIFT_HOLD_REPAIR = 1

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
export ECO_HOLD_MARGIN = 5
export ECO_MORE_ROUNDS = 0
export ECO_SHIFT_HOLD = 1
# Hold in both modes is checked once more on sign-off's extraction, and
# repaired where it misses at the fast corner (route_eco.tcl).
export ECO_SIGNOFF_PARASITICS = 1
# The top holds the partition's output pins to 320 ps at SS, the limit of
# their drivers; the routed repairs aim 10% under it at every output port.
export ECO_PORT_MAX_TRANSITION = 288

# Finish
# The platform has no metal fill rules (FILL_CONFIG), so the finish places
# filler cells only.
export USE_FILL = 0

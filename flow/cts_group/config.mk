# Channel group top level, with the four placed cts_channel partitions as blocks

export DESIGN_NAME = cts_group
export DESIGN_NICKNAME = cts_group
export PLATFORM = asap7

# Libraries and corners
# The partition's views come from its placed database, one per corner.
CHANNEL_ABSTRACT_DIR ?= $(PROJECT_FLOW)/../build/cts_channel/abstract
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(CHANNEL_ABSTRACT_DIR)/cts_channel.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CHANNEL_ABSTRACT_DIR)/cts_channel_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_ABSTRACT_DIR)/cts_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_ABSTRACT_DIR)/cts_channel_fast.lib

# Floorplan
# The core keeps the platform's four-row margin inside the die, trimmed to
# whole sites and rows.
export DIE_AREA = 0 0 395.712 212
export CORE_AREA = 1.08 1.08 394.578 210.87
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/cts_group/macros.tcl
# Rows end 2 um beside every macro, the keep-out on an SRAM's pin side.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.62
export IO_CONSTRAINTS = $(PROJECT_FLOW)/cts_group/pins.tcl
export PDN_TCL = $(PROJECT_FLOW)/cts_group/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/common/scan_stitch.tcl

# Routing layers
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

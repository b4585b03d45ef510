# Channel partition: 49.248 x 196.56 um, two queue SRAMs, routed to M5

export DESIGN_NAME = cts_channel
export DESIGN_NICKNAME = cts_channel
export PLATFORM = asap7

# Libraries and corners
# LVT first, because the first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core keeps the platform's margin of four rows (1.08 um) inside the die.
# Both die sides are whole multiples of the site, row and M3 to M5 track
# pitches (0.432 um across, 2.16 um up), so a copy placed on that grid at the
# top, mirrored or not, keeps its rows and pins on the top's grid. The target
# is 64% of the core (cells, taps and SRAMs) after routing, which leaves about
# 60% at placement.
export DIE_AREA = 0 0 49.248 196.56
export CORE_AREA = 1.08 1.08 48.168 195.48
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/cts_channel/macro_place.tcl
# Rows are cut round each macro, so no cell stands in its keep-out. The x
# keep-out faces the pins and is the wider one, to leave the M4 pins
# reachable and their hold buffers clear of the macro edge.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.62
export IO_CONSTRAINTS = $(PROJECT_FLOW)/cts_channel/pins.tcl
export PDN_TCL = $(PROJECT_FLOW)/cts_channel/pdn.tcl
# Global placement's routing estimate counts the M5 straps. At their full
# width it moved nearly every cell by about a site, and the clock tree built
# on that placement came out 48 ps later (runs/partition-straps-2.rst). The
# straps bear on no cell's place, so placement sees them at 0.12 um.
export PDN_M5_STRAP_WIDTH = 0.12
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/common/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.72
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

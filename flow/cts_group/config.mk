# cts_group top level, with the four cts_channel partitions as hardened blocks

CTS_GROUP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CTS_GROUP_DIR)/../..)

export DESIGN_NAME = cts_group
export DESIGN_NICKNAME = cts_group
export PLATFORM = asap7
export ASAP7_USE_VT = LVT

export SDC_FILE = $(PROJECT_DIR)/constraints/cts_group/func.sdc

# partition abstract
CHANNEL_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/cts_channel/abstract
export ADDITIONAL_LEFS = $(CHANNEL_ABSTRACT_DIR)/cts_channel.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(CHANNEL_ABSTRACT_DIR)/cts_channel_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan: 484 x 240 um, rows over the whole die less a track's margin
export DIE_AREA = 0 0 484 240
export CORE_AREA = 1.026 1.08 482.976 238.92

# partitions and SRAMs, then pins
export MACRO_PLACEMENT_TCL = $(CTS_GROUP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(CTS_GROUP_DIR)/pins.tcl

# power grid
export PDN_TCL = $(CTS_GROUP_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# trk_cluster on OpenROAD-flow-scripts

export DESIGN_NAME = trk_cluster
export DESIGN_NICKNAME = trk_cluster

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build/trk_cluster

# macros
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# corners, typical for the partition's views
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# constraints
export SDC_FILE = $(PROJECT_DIR)/sdc/trk_cluster.func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/sdc/trk_cluster.shift.sdc

# floorplan: the hook sizes a portrait core from the netlist
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/trk_cluster.floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/trk_cluster.macros.tcl
export PDN_TCL = $(FLOW_DIR)/trk_cluster.pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/trk_cluster.pins.tcl
export IO_PLACER_V = M5

# clock tree and global route
# Hold repair aims at 16 ps, since the partition's hold at FF read 6 ps at sign-off and 5.7 ps
# in flat timing with 10.
export HOLD_SLACK_MARGIN = 16
# Repair after the tree and after global routing aims at 50 ps of setup slack. Without a margin
# the correlator's tap adder trees ended routing at +37 ps, because repair stops at zero on
# estimated parasitics.
export SETUP_SLACK_MARGIN = 50

# routing
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_done.tcl

include $(FLOW_DIR)/common.mk

# trk_top on OpenROAD-flow-scripts

export DESIGN_NAME = trk_top
export DESIGN_NICKNAME = trk_top

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build/trk_top

# macros and the partition's views, one Liberty file a corner (its GDS joins in the Makefile's merge)
export CLUSTER_DIR ?= $(PROJECT_DIR)/build/trk_cluster
CLUSTER_VIEWS = $(CLUSTER_DIR)/abstract
MACROS = fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(CLUSTER_VIEWS)/trk_cluster.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ss.lib

# corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ff.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_tt.lib

# constraints
export SDC_FILE = $(PROJECT_DIR)/sdc/trk_top.func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/sdc/trk_top.shift.sdc

# floorplan: the hook sizes the die from the partition
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/trk_top.floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/trk_top.macros.tcl
export PDN_TCL = $(FLOW_DIR)/trk_top.pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/trk_top.pins.tcl
export IO_PLACER_V = M5 M7

# clock tree
# Hold repair aims at 16 ps, since flat timing at FF read 9.2 ps on the AXI inputs with 10.
export HOLD_SLACK_MARGIN = 16

# routing
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/trk_top.global_route.tcl

include $(FLOW_DIR)/common.mk

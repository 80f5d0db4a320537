# trk_top on OpenROAD-flow-scripts

export DESIGN_NAME = trk_top
export DESIGN_NICKNAME = trk_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build/trk_top
export WORK_HOME = $(BUILD_DIR)/orfs

# libraries, macros and the partition's views, one Liberty file a corner
export CLUSTER_DIR ?= $(PROJECT_DIR)/build/trk_cluster
CLUSTER_VIEWS = $(CLUSTER_DIR)/abstract
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
MACROS = fakeram_256x64 fakeram7_256x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(CLUSTER_VIEWS)/trk_cluster.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ss.lib
export ADDITIONAL_GDS = $(CLUSTER_DIR)/orfs/results/asap7/trk_cluster/base/6_final.gds

# Only RVT flops, and only those with a scan twin. The platform assigns this list, so it is
# overridden here to keep it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL* \
	DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL

# Synthesis sets the SLVT share, which must stay under 32%, so repair only resizes.
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# corners: setup at the slow one, hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_ff.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CLUSTER_VIEWS)/trk_cluster_tt.lib

# synthesis, done by the project's own script
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE = $(PROJECT_DIR)/sdc/trk_top.func.sdc
# The flow drops SDC_FILE after synthesis, so the hooks that read the constraints again get it
# under this name.
export FUNCTIONAL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/sdc/trk_top.shift.sdc

# floorplan: the hook sizes the die from the partition
export CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/trk_top.floorplan.tcl
# The platform sets its own tracks, so the override keeps ours.
override export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/trk_top.macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/trk_top.pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_done.tcl

# placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/trk_top.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 1.0
export POST_RESIZE_TCL = $(FLOW_DIR)/global_done.tcl
# Legalization alone, as in the standalone flow
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_done.tcl

# clock tree
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/trk_top.global_route.tcl
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report and views
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_done.tcl
export GDS_ALLOW_EMPTY = fakeram.*

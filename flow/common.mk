# Settings that both levels share, by stage of the flow; each level's config.mk includes this
# file after its own settings.

export PLATFORM = asap7
export WORK_HOME = $(BUILD_DIR)/orfs

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Only RVT flops, and only those with a scan twin. The platform assigns this list, so it is
# overridden here to keep it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL* \
	DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL

# Synthesis sets the SLVT share, which must stay under 32%, so repair only resizes.
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# corners: setup at the slow one, hold at both
export CORNERS = slow fast

# synthesis, done by the project's own script
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
# The flow drops SDC_FILE after synthesis, so the hooks that read the constraints again get it
# under this name.
export FUNCTIONAL_SDC = $(SDC_FILE)

# floorplan
export CORE_MARGIN = 0.54
# The platform sets its own tracks, so the override keeps ours.
override export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_done.tcl

# placement
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export IO_PLACER_H = M4 M6
export PLACE_PINS_ARGS = -corner_avoidance 1.0
# Every switching port gets a buffer, which the sign-off electrical check asks for. The
# budgets carry it inside the partition's share.
export DONT_BUFFER_PORTS = 0
export POST_RESIZE_TCL = $(FLOW_DIR)/global_done.tcl
# Legalization alone, as in the standalone flow
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_done.tcl

# clock tree
# Hold inside a partition reads a few ps worse in flat timing than alone, so both levels keep
# at least 10 ps.
export HOLD_SLACK_MARGIN ?= 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# timing repair on the routed level, on parasitics extracted as at sign-off (flow/eco.tcl); hold
# aims 6 ps above the 10 ps that sign-off wants, because hold inside the partition reads 4 to 6 ps
# worse in flat timing than alone
export ECO_HOLD_MARGIN ?= 16
export ECO_SETUP_MARGIN ?= 50

# final report and views
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_done.tcl
export GDS_ALLOW_EMPTY = fakeram.*

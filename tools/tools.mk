# Tool commands of the flow; the Makefile names only these variables.

THREADS ?= 8

# synthesis: SYNTH_RUN TOP SDC OUT_DIR FILE_LIST [BLACKBOX ..]
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_HELPER_DIR=/opt/signoff \
	gatesyn tools/synth.tcl

# layout: OpenROAD-flow-scripts with laypnr as its OpenROAD, $(call ORFS_RUN,LEVEL,BUILD_DIR) TARGETS.
# The outer make's flags and overrides are not passed on, so that the flow sees only its own.
ORFS_RUN = env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk BUILD_DIR=$(abspath $2) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS)

# Options of the router's own repair for the timing repair on extracted routes (flow/eco.tcl): only
# ends that miss the hold aim get buffers (by default nearly met ones are padded too, which
# took 1,392 buffers where 42 served), and no cell is moved or the die placed again.
export ECO_REPAIR_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

# equivalence reference: $(call REF_RUN,MACROS) --top TOP -o OUT FILES; the scan outputs are taken off, as the
# netlist compared with it has them gated by scan_en
REF_RUN = gatesyn ref --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,$1,--lib $(LIB_DIR)/$(macro).lib) --remove-port scan_out

# equivalence check of a job file, run in the job's folder
EQ_RUN = eqcheck --config
EQ_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(foreach macro,$3,$(LIB_DIR)/$(macro).lib),'$(lib)'))
comma = ,

# job file for one level: $(call EQ_JOB,TOP,CLOCKS,MACROS)
EQ_JOB = sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$1|" -e "s|@CLOCKS@|$2|" tools/equivalence.yaml

# job file for two synthesized netlists of one level, golden.v and candidate.v: $(call EQ_REVISION_JOB,TOP,CLOCKS,MACROS)
EQ_REVISION_JOB = $(subst tools/equivalence.yaml,tools/equivalence_revision.yaml,$(EQ_JOB))

# four-state simulation of a file list: $(FOUR_STATE_SIM) -f FILES.f --top TOP --seed N
FOUR_STATE_SIM = poppy sim

# Kirkwall-TRK: synthesis and layout of the tracking cluster partition and the top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
BUILD ?= build

include tools/tools.mk

# sources: the design file's list, or every RTL file until it exists
design_files = $(if $(wildcard designs/$1.json),$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$1.json'))['files']))"),$(sort $(wildcard rtl/*/*.sv)))
CLUSTER_FILES ?= $(call design_files,trk_cluster)
TOP_FILES ?= $(call design_files,trk_top)

CLUSTER_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
TOP_MACROS = fakeram_256x64 fakeram7_256x256

C ?= $(BUILD)/trk_cluster
T ?= $(BUILD)/trk_top

# A stage reruns only when the content of its inputs changes: each stage depends on a hash file
# that is rewritten only when the sums of its inputs and settings differ.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs of $1 changed"; fi
endef

.PHONY: FORCE
FORCE:

# Layout runs on OpenROAD-flow-scripts, one configuration a level. Each stage calls the flow's
# do-* targets, so the flow never reruns a stage by file dates; the hash stamps decide.
CLUSTER_RESULTS = $(C)/orfs/results/asap7/trk_cluster/base
TOP_RESULTS = $(T)/orfs/results/asap7/trk_top/base
CLUSTER_FLOW = $(call ORFS_RUN,trk_cluster,$(C))
TOP_FLOW = $(call ORFS_RUN,trk_top,$(T)) CLUSTER_DIR=$(abspath $(C))
CLUSTER_SETTINGS = flow/trk_cluster/config.mk flow/common.mk sdc/trk_cluster.func.sdc sdc/trk_cluster.shift.sdc tools/tools.mk
TOP_SETTINGS = flow/trk_top/config.mk flow/common.mk sdc/trk_top.func.sdc sdc/trk_top.shift.sdc tools/tools.mk

.PHONY: synth-cluster floorplan-cluster place-cluster cts-cluster grt-cluster route-cluster final-cluster abstract-cluster
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top ci-flow

# Detailed routing starts only when global route leaves setup within this many ps of zero.
ROUTE_WNS_FLOOR ?= -20

# partition synthesis
$(C)/synth.hash: FORCE
	$(call stamp,$@,$(CLUSTER_FILES) sdc/trk_cluster.func.sdc tools/synth.tcl tools/tools.mk,$(CLUSTER_MACROS))
$(C)/synth.v: $(C)/synth.hash
	@printf '%s\n' $(CLUSTER_FILES) > $(C)/files.txt
	MACROS="$(CLUSTER_MACROS)" $(SYNTH_RUN) trk_cluster sdc/trk_cluster.func.sdc $(C) $(C)/files.txt > $(C)/synth.log 2>&1 \
		|| { tail -20 $(C)/synth.log; exit 1; }
	@grep -E '^(cells|worst slack|total negative)' $(C)/synth.log | tee $(C)/synth.rpt
	@awk '/_ASAP7_75t_/ && $$1 ~ /^[A-Z]/ {n++; if ($$1 ~ /_SL$$/) s++} END {printf "slvt %d of %d cells (%.1f%%)\n", s, n, 100*s/n}' $@ | tee -a $(C)/synth.rpt
synth-cluster: $(C)/synth.v

# partition floorplan, macros, taps, power grid and scan flops
$(C)/floorplan.hash: $(C)/synth.v FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/trk_cluster.floorplan.tcl flow/tracks.tcl flow/scan_replace.tcl flow/trk_cluster.macros.tcl flow/tapcell.tcl flow/trk_cluster.pdn.tcl flow/floorplan_done.tcl)
$(CLUSTER_RESULTS)/2_floorplan.odb: $(C)/floorplan.hash
	$(CLUSTER_FLOW) do-yosys do-1_synth do-floorplan > $(C)/floorplan.log 2>&1 || { tail -30 $(C)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan replacement)' $(C)/floorplan.log | tee $(C)/floorplan.rpt
floorplan-cluster: $(CLUSTER_RESULTS)/2_floorplan.odb

# partition global placement, with scan chains stitched before the pins are placed
$(C)/global.hash: $(CLUSTER_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/scan_stitch.tcl flow/trk_cluster.pins.tcl flow/global_done.tcl flow/report.tcl)
$(CLUSTER_RESULTS)/3_4_place_resized.odb: $(C)/global.hash
	$(CLUSTER_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized > $(C)/global.log 2>&1 \
		|| { tail -30 $(C)/global.log; exit 1; }
	@grep -E '^(figure|scan chain)' $(C)/global.log | tee $(C)/global.rpt

# partition detailed placement
$(C)/place.hash: $(CLUSTER_RESULTS)/3_4_place_resized.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/place_repair.tcl flow/place_done.tcl flow/report.tcl)
$(CLUSTER_RESULTS)/3_place.odb: $(C)/place.hash
	$(CLUSTER_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc > $(C)/place.log 2>&1 || { tail -30 $(C)/place.log; exit 1; }
	@grep -E '^figure' $(C)/place.log | tee $(C)/place.rpt
place-cluster: $(CLUSTER_RESULTS)/3_place.odb

# partition clock tree, with setup and hold repair on the built tree
$(C)/cts.hash: $(CLUSTER_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/cts_sram_clocks.tcl flow/post_cts.tcl flow/report.tcl)
$(CLUSTER_RESULTS)/4_cts.odb: $(C)/cts.hash
	$(CLUSTER_FLOW) do-4_1_cts do-4_cts > $(C)/cts.log 2>&1 || { tail -30 $(C)/cts.log; exit 1; }
	@grep -E '^(figure|sram clocks: [0-9])' $(C)/cts.log | tee $(C)/cts.rpt
cts-cluster: $(CLUSTER_RESULTS)/4_cts.odb

# partition global route, with repair on its parasitics
$(C)/grt.hash: $(CLUSTER_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/global_route_done.tcl flow/report.tcl)
$(CLUSTER_RESULTS)/5_1_grt.odb: $(C)/grt.hash
	$(CLUSTER_FLOW) do-5_1_grt > $(C)/grt.log 2>&1 || { tail -30 $(C)/grt.log; exit 1; }
	@grep -E '^(figure|\[INFO GRT-0096\]|Total +[0-9])' $(C)/grt.log | tee $(C)/grt.rpt
grt-cluster: $(CLUSTER_RESULTS)/5_1_grt.odb

# partition detailed route and fillers, started only on a global route that nearly meets setup
$(C)/route.hash: $(CLUSTER_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS))
$(CLUSTER_RESULTS)/5_route.odb: $(C)/route.hash
	@awk '$$2 == "wns_ps" {wns = $$3} END {if (wns < $(ROUTE_WNS_FLOOR)) {print "global route misses setup by " wns " ps"; exit 1}}' $(C)/grt.rpt
	$(CLUSTER_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(C)/route.log 2>&1 || { tail -30 $(C)/route.log; exit 1; }
	@{ grep -E 'DRT-0199' $(C)/route.log | tail -1; grep -E '^Total (wire length =|number of vias)' $(C)/route.log; } | tee $(C)/route.rpt
route-cluster: $(CLUSTER_RESULTS)/5_route.odb

# partition final report, GDS and the sign-off files
$(C)/final.hash: $(CLUSTER_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(CLUSTER_SETTINGS) flow/final_report.tcl flow/final_done.tcl flow/report.tcl)
$(C)/final.gds: $(C)/final.hash
	$(CLUSTER_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(C)/final.log 2>&1 || { tail -30 $(C)/final.log; exit 1; }
	@grep -E '^figure' $(C)/final.log | tee $(C)/final.rpt
	cp $(CLUSTER_RESULTS)/6_final.def $(C)/final.def
	cp $(CLUSTER_RESULTS)/6_final.v $(C)/final.v
	cp $(CLUSTER_RESULTS)/6_final.spef $(C)/final.spef
	cp $(CLUSTER_RESULTS)/6_final.sdc $(C)/final.sdc
	cp $(CLUSTER_RESULTS)/6_final.gds $@
final-cluster: $(C)/final.gds

# partition abstract for the top: LEF, and Liberty at SS, TT and FF from the routed database,
# each corner in a session of its own
$(C)/abstract.hash: $(C)/final.gds FORCE
	$(call stamp,$@,$(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.spef $(CLUSTER_SETTINGS) flow/abstract.tcl)
$(C)/abstract/trk_cluster.lef: $(C)/abstract.hash
	@mkdir -p $(C)/abstract
	for corner in slow typ fast; do \
		$(CLUSTER_FLOW) CORNERS=$$corner ABSTRACT_DIR=$(abspath $(C))/abstract RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner run > $(C)/abstract_$$corner.log 2>&1 || { tail -30 $(C)/abstract_$$corner.log; exit 1; }; \
	done
	@grep -h '^abstract' $(C)/abstract_*.log
abstract-cluster: $(C)/abstract/trk_cluster.lef

# CI: partition through global placement, its checks, equivalence with the RTL, and the DEF for
# the early sign-off run
$(C)/ci.hash: $(CLUSTER_RESULTS)/3_4_place_resized.odb FORCE
	$(call stamp,$@,$< flow/ci_checks.tcl $(CLUSTER_FILES) $(CLUSTER_SETTINGS))
$(C)/ci.done: $(C)/ci.hash
	@mkdir -p $(C)/eq/net
	$(CLUSTER_FLOW) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks EQ_NETLIST=$(abspath $(C))/eq/net/trk_cluster.v \
		run > $(C)/ci.log 2>&1 || { grep -E '^check' $(C)/ci.log; tail -5 $(C)/ci.log; exit 1; }
	@grep -E '^check' $(C)/ci.log | tee $(C)/ci.rpt
	cp $(CLUSTER_RESULTS)/3_global.def $(C)/global.def
	$(call REF_RUN,$(CLUSTER_MACROS)) --top trk_cluster -o $(C)/eq/net/reference.v $(CLUSTER_FILES) > $(C)/eq/reference.log 2>&1 \
		|| { tail -20 $(C)/eq/reference.log; exit 1; }
	@rm -rf $(C)/eq/stages && cp -r $(C)/stages $(C)/eq/stages
	@$(call EQ_JOB,trk_cluster,core_clk,$(CLUSTER_MACROS)) > $(C)/eq/job.yaml
	cd $$(realpath $(C)/eq) && $(EQ_RUN) job.yaml > equivalence.log 2>&1 \
		|| { tail -20 equivalence.log; exit 1; }
	@tail -3 $(C)/eq/equivalence.log | tee -a $(C)/ci.rpt
	@touch $@
ci-flow: $(C)/ci.done

# top synthesis, with the partition as a black box
$(T)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_FILES) sdc/trk_top.func.sdc tools/synth.tcl tools/tools.mk,$(TOP_MACROS))
$(T)/synth.v: $(T)/synth.hash
	@printf '%s\n' $(TOP_FILES) > $(T)/files.txt
	MACROS="$(TOP_MACROS)" $(SYNTH_RUN) trk_top sdc/trk_top.func.sdc $(T) $(T)/files.txt trk_cluster > $(T)/synth.log 2>&1 \
		|| { tail -20 $(T)/synth.log; exit 1; }
	@grep -E '^(cells|worst slack|total negative)' $(T)/synth.log | tee $(T)/synth.rpt
	@awk '/_ASAP7_75t_/ && $$1 ~ /^[A-Z]/ {n++; if ($$1 ~ /_SL$$/) s++} END {printf "slvt %d of %d cells (%.1f%%)\n", s, n, 100*s/n}' $@ | tee -a $(T)/synth.rpt
synth-top: $(T)/synth.v

# top floorplan on the partition's abstract
$(T)/floorplan.hash: $(T)/synth.v $(C)/abstract/trk_cluster.lef FORCE
	$(call stamp,$@,$< $(C)/abstract/trk_cluster.lef $(wildcard $(C)/abstract/trk_cluster_*.lib) $(TOP_SETTINGS) flow/trk_top.floorplan.tcl flow/tracks.tcl flow/scan_replace.tcl flow/trk_top.macros.tcl flow/tapcell.tcl flow/trk_top.pdn.tcl flow/floorplan_done.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(T)/floorplan.hash
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan > $(T)/floorplan.log 2>&1 || { tail -30 $(T)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan replacement)' $(T)/floorplan.log | tee $(T)/floorplan.rpt
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(T)/global.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_SETTINGS) flow/scan_stitch.tcl flow/trk_top.pins.tcl flow/global_done.tcl flow/report.tcl)
$(TOP_RESULTS)/3_4_place_resized.odb: $(T)/global.hash
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized > $(T)/global.log 2>&1 \
		|| { tail -30 $(T)/global.log; exit 1; }
	@grep -E '^(figure|scan chain)' $(T)/global.log | tee $(T)/global.rpt

$(T)/place.hash: $(TOP_RESULTS)/3_4_place_resized.odb FORCE
	$(call stamp,$@,$< $(TOP_SETTINGS) flow/place_repair.tcl flow/place_done.tcl flow/report.tcl)
$(TOP_RESULTS)/3_place.odb: $(T)/place.hash
	$(TOP_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc > $(T)/place.log 2>&1 || { tail -30 $(T)/place.log; exit 1; }
	@grep -E '^figure' $(T)/place.log | tee $(T)/place.rpt
place-top: $(TOP_RESULTS)/3_place.odb

$(T)/cts.hash: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SETTINGS) flow/cts_sram_clocks.tcl flow/post_cts.tcl flow/report.tcl)
$(TOP_RESULTS)/4_cts.odb: $(T)/cts.hash
	$(TOP_FLOW) do-4_1_cts do-4_cts > $(T)/cts.log 2>&1 || { tail -30 $(T)/cts.log; exit 1; }
	@grep -E '^(figure|sram clocks: [0-9])' $(T)/cts.log | tee $(T)/cts.rpt
cts-top: $(TOP_RESULTS)/4_cts.odb

$(T)/grt.hash: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_SETTINGS) flow/trk_top.global_route.tcl flow/global_route_done.tcl flow/report.tcl)
$(TOP_RESULTS)/5_1_grt.odb: $(T)/grt.hash
	$(TOP_FLOW) do-5_1_grt > $(T)/grt.log 2>&1 || { tail -30 $(T)/grt.log; exit 1; }
	@grep -E '^(figure|\[INFO GRT-0096\]|Total +[0-9])' $(T)/grt.log | tee $(T)/grt.rpt
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(T)/route.hash: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(TOP_SETTINGS))
$(TOP_RESULTS)/5_route.odb: $(T)/route.hash
	@awk '$$2 == "wns_ps" {wns = $$3} END {if (wns < $(ROUTE_WNS_FLOOR)) {print "global route misses setup by " wns " ps"; exit 1}}' $(T)/grt.rpt
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(T)/route.log 2>&1 || { tail -30 $(T)/route.log; exit 1; }
	@{ grep -E 'DRT-0199' $(T)/route.log | tail -1; grep -E '^Total (wire length =|number of vias)' $(T)/route.log; } | tee $(T)/route.rpt
route-top: $(TOP_RESULTS)/5_route.odb

# top final report and GDS, with the routed partition's GDS merged in
$(T)/final.hash: $(TOP_RESULTS)/5_route.odb $(C)/final.gds FORCE
	$(call stamp,$@,$< $(C)/final.gds $(TOP_SETTINGS) flow/final_report.tcl flow/final_done.tcl flow/report.tcl)
$(T)/final.gds: $(T)/final.hash
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(T)/final.log 2>&1 || { tail -30 $(T)/final.log; exit 1; }
	@grep -E '^figure' $(T)/final.log | tee $(T)/final.rpt
	cp $(TOP_RESULTS)/6_final.def $(T)/final.def
	cp $(TOP_RESULTS)/6_final.v $(T)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(T)/final.spef
	cp $(TOP_RESULTS)/6_final.sdc $(T)/final.sdc
	cp $(TOP_RESULTS)/6_final.gds $@
final-top: $(T)/final.gds

# floorplan and scan targets of a placed level, and its picture
LEF_DIR = $(PLATFORM_DIR)/lef
BASE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CLUSTER_LEFS = $(BASE_LEFS) $(foreach macro,$(CLUSTER_MACROS),$(LEF_DIR)/$(macro).lef)
TOP_LEFS = $(BASE_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(abspath $(C)/abstract/trk_cluster.lef)
.PHONY: check-floorplan-cluster check-floorplan-top pictures routed-pictures
check-floorplan-cluster: $(CLUSTER_RESULTS)/3_place.odb
	LEVEL=trk_cluster DEF=$(CLUSTER_RESULTS)/3_place.def LEFS="$(CLUSTER_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl > $(C)/check_floorplan.log 2>&1; \
		status=$$?; grep check_floorplan $(C)/check_floorplan.log; exit $$status
check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	LEVEL=trk_top DEF=$(TOP_RESULTS)/3_place.def LEFS="$(TOP_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl > $(T)/check_floorplan.log 2>&1; \
		status=$$?; grep check_floorplan $(T)/check_floorplan.log; exit $$status
pictures: $(CLUSTER_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(PYTHON_EXE) flow/picture.py $(C)/place.png 600 $(CLUSTER_RESULTS)/3_place.def $(CLUSTER_LEFS)
	$(PYTHON_EXE) flow/picture.py $(T)/place.png 600 $(TOP_RESULTS)/3_place.def $(TOP_LEFS)
routed-pictures: $(C)/final.gds $(T)/final.gds
	$(PYTHON_EXE) flow/picture.py $(C)/routed.png 600 $(C)/final.def $(CLUSTER_LEFS)
	$(PYTHON_EXE) flow/picture.py $(T)/routed.png 600 $(T)/final.def $(TOP_LEFS)

# checks on every landing: lock, design and testbench of both levels, the partition through
# placement with its checks and equivalence, early sign-off of both levels, and the floorplan check
# (on the legalized placement, since cells of a global placement may still sit in keep-outs)
SIGNOFF_JOBS ?= 12
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci ci-function ci-early
ci-function:
	$(SIGNOFF_RUN) signoff/trk_cluster.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_trk_cluster
	$(SIGNOFF_RUN) signoff/trk_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_trk_top
ci-early: $(CLUSTER_RESULTS)/3_place.odb $(T)/synth.v
	$(SIGNOFF_RUN) signoff/trk_cluster.toml --early $(CLUSTER_RESULTS)/3_place.def --out $(BUILD)/signoff/early_trk_cluster
	$(SIGNOFF_RUN) signoff/trk_top.toml --early $(T)/synth.v --out $(BUILD)/signoff/early_trk_top
ci: ci-function ci-flow check-floorplan-cluster ci-early

# every level from its sources to GDS, then the whole sign-off runs, one at a time, and the
# project's own checks; the partition's run comes first, since the top's judges it
.PHONY: signoff
signoff: final-cluster abstract-cluster final-top
	$(SIGNOFF_RUN) signoff/trk_cluster.toml --out $(BUILD)/signoff/trk_cluster
	$(SIGNOFF_RUN) signoff/trk_top.toml --out $(BUILD)/signoff/trk_top
	$(MAKE) own-checks

include scripts/checks.mk
include formal/model.mk

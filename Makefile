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

.PHONY: units-cluster synth-cluster floorplan-cluster place-cluster cts-cluster grt-cluster route-cluster eco-cluster final-cluster abstract-cluster
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top abstract-top ci-flow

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

# The partition by unit: a second synthesis with the units kept apart, and the tables of cells and
# flops by unit and of the correlator's flops by stage (the sign-off netlist stays flat).
CLUSTER_UNITS = trk_engine trk_engine_* trk_correlator trk_corr_pipe trk_host_target trk_band_input trk_meas_port \
	trk_record_queue trk_update_queue trk_epoch_queue trk_code_gen trk_tap_sum trk_carrier_wipe
$(C)/units/synth.log: $(C)/synth.v
	@mkdir -p $(C)/units
	KEEP_UNITS="$(CLUSTER_UNITS)" MACROS="$(CLUSTER_MACROS)" $(SYNTH_RUN) trk_cluster sdc/trk_cluster.func.sdc \
		$(C)/units $(C)/files.txt > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
units-cluster: $(C)/units/synth.log
	python3 scripts/hierarchy_table.py $< $(C)/synth.v

# The partition's netlist against that of an earlier revision (REV), both synthesized by today's
# script, for RTL changes that must keep the function. The equivalence checker pairs no registers,
# so moved or renamed ones are matched by their logic.
REV ?= 3564097
R = $(C)/revision
.PHONY: equiv-revision-cluster
equiv-revision-cluster: $(C)/synth.v
	rm -rf $(R) && mkdir -p $(R)/src $(R)/eq/net
	git archive $(REV) rtl designs | tar -x -C $(R)/src
	python3 -c "import json; print('\n'.join(json.load(open('$(R)/src/designs/trk_cluster.json'))['files']))" \
		| sed 's|^|$(abspath $(R))/src/|' > $(R)/files.txt
	MACROS="$(CLUSTER_MACROS)" $(SYNTH_RUN) trk_cluster sdc/trk_cluster.func.sdc $(R) $(R)/files.txt > $(R)/synth.log 2>&1 \
		|| { tail -20 $(R)/synth.log; exit 1; }
	cp $(R)/synth.v $(R)/eq/net/golden.v
	cp $(C)/synth.v $(R)/eq/net/candidate.v
	@$(call EQ_REVISION_JOB,trk_cluster,core_clk,$(CLUSTER_MACROS)) > $(R)/eq/job.yaml
	cd $$(realpath $(R)/eq) && $(EQ_RUN) job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
	@tail -1 $(R)/eq/equivalence.log

# Layout stages of one level, from the floorplan to the repaired database: $(call layout_stages,SHORT,PREFIX,LEVEL,DIR).
# PREFIX_RESULTS, _FLOW and _SETTINGS name the level's flow, PREFIX_FLOORPLAN_NEEDS is built first,
# and PREFIX_FLOORPLAN_INPUTS and _GRT_INPUTS join those stages' stamps.
define layout_stages
# floorplan, macros, taps, power grid and scan flops
$$($(4))/floorplan.hash: $$($(4))/synth.v $$($(2)_FLOORPLAN_NEEDS) FORCE
	$$(call stamp,$$@,$$< $$($(2)_FLOORPLAN_INPUTS) $$($(2)_SETTINGS) flow/$(3).floorplan.tcl flow/tracks.tcl flow/scan_replace.tcl flow/$(3).macros.tcl flow/tapcell.tcl flow/$(3).pdn.tcl flow/floorplan_done.tcl)
$$($(2)_RESULTS)/2_floorplan.odb: $$($(4))/floorplan.hash
	$$($(2)_FLOW) do-yosys do-1_synth do-floorplan > $$($(4))/floorplan.log 2>&1 || { tail -30 $$($(4))/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan replacement)' $$($(4))/floorplan.log | tee $$($(4))/floorplan.rpt
floorplan-$(1): $$($(2)_RESULTS)/2_floorplan.odb

# global placement, with scan chains stitched before the pins are placed
$$($(4))/global.hash: $$($(2)_RESULTS)/2_floorplan.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) flow/scan_stitch.tcl flow/$(3).pins.tcl flow/global_done.tcl flow/report.tcl)
$$($(2)_RESULTS)/3_4_place_resized.odb: $$($(4))/global.hash
	$$($(2)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized > $$($(4))/global.log 2>&1 \
		|| { tail -30 $$($(4))/global.log; exit 1; }
	@grep -E '^(figure|scan chain)' $$($(4))/global.log | tee $$($(4))/global.rpt

# detailed placement
$$($(4))/place.hash: $$($(2)_RESULTS)/3_4_place_resized.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) flow/place_repair.tcl flow/place_done.tcl flow/report.tcl)
$$($(2)_RESULTS)/3_place.odb: $$($(4))/place.hash
	$$($(2)_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc > $$($(4))/place.log 2>&1 || { tail -30 $$($(4))/place.log; exit 1; }
	@grep -E '^figure' $$($(4))/place.log | tee $$($(4))/place.rpt
place-$(1): $$($(2)_RESULTS)/3_place.odb

# clock tree, with setup and hold repair on the built tree
$$($(4))/cts.hash: $$($(2)_RESULTS)/3_place.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) flow/cts_sram_clocks.tcl flow/post_cts.tcl flow/report.tcl)
$$($(2)_RESULTS)/4_cts.odb: $$($(4))/cts.hash
	$$($(2)_FLOW) do-4_1_cts do-4_cts > $$($(4))/cts.log 2>&1 || { tail -30 $$($(4))/cts.log; exit 1; }
	@grep -E '^(figure|sram clocks: [0-9])' $$($(4))/cts.log | tee $$($(4))/cts.rpt
cts-$(1): $$($(2)_RESULTS)/4_cts.odb

# global route, with repair on its parasitics
$$($(4))/grt.hash: $$($(2)_RESULTS)/4_cts.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) $$($(2)_GRT_INPUTS) flow/global_route_done.tcl flow/report.tcl)
$$($(2)_RESULTS)/5_1_grt.odb: $$($(4))/grt.hash
	$$($(2)_FLOW) do-5_1_grt > $$($(4))/grt.log 2>&1 || { tail -30 $$($(4))/grt.log; exit 1; }
	@grep -E '^(figure|\[INFO GRT-0096\]|Total +[0-9])' $$($(4))/grt.log | tee $$($(4))/grt.rpt
grt-$(1): $$($(2)_RESULTS)/5_1_grt.odb

# detailed route and fillers, started only on a global route that nearly meets setup
$$($(4))/route.hash: $$($(2)_RESULTS)/5_1_grt.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS))
$$($(2)_RESULTS)/5_route.odb: $$($(4))/route.hash
	@awk '$$$$2 == "wns_ps" {wns = $$$$3} END {if (wns < $$(ROUTE_WNS_FLOOR)) {print "global route misses setup by " wns " ps"; exit 1}}' $$($(4))/grt.rpt
	$$($(2)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $$($(4))/route.log 2>&1 || { tail -30 $$($(4))/route.log; exit 1; }
	@{ grep -E 'DRT-0199' $$($(4))/route.log | tail -1; grep -E '^Total (wire length =|number of vias)' $$($(4))/route.log; } | tee $$($(4))/route.rpt
route-$(1): $$($(2)_RESULTS)/5_route.odb

# timing repair on the extracted routes, with a database of its own
$$($(4))/eco.hash: $$($(2)_RESULTS)/5_route.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) flow/eco.tcl flow/extract.tcl)
$$($(2)_RESULTS)/5_4_eco.odb: $$($(4))/eco.hash
	$$($(2)_FLOW) RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco run > $$($(4))/eco.log 2>&1 \
		|| { tail -30 $$($(4))/eco.log; exit 1; }
	@grep -E '^eco: (before|after|[a-z]+ [0-9]+ (cells|nets)|[0-9]+ nets)' $$($(4))/eco.log | tee $$($(4))/eco.rpt
eco-$(1): $$($(2)_RESULTS)/5_4_eco.odb

endef

# Final report, sign-off files and GDS of one level from its repaired database 5_4_eco.odb:
# $(call final_stages,SHORT,PREFIX,LEVEL,DIR), with PREFIX_SETTINGS, _LEFS and _GDS_SOURCES.
define final_stages
# final report and the sign-off files, from the repaired database
$$($(4))/final.hash: $$($(2)_RESULTS)/5_4_eco.odb FORCE
	$$(call stamp,$$@,$$< $$($(2)_SETTINGS) flow/final_report.tcl flow/final_done.tcl flow/extract.tcl flow/report.tcl)
$$($(4))/final.def: $$($(4))/final.hash
	cp $$($(2)_RESULTS)/5_4_eco.odb $$($(2)_RESULTS)/6_1_fill.odb
	$$($(2)_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report > $$($(4))/final.log 2>&1 || { tail -30 $$($(4))/final.log; exit 1; }
	@grep -E '^figure' $$($(4))/final.log | tee $$($(4))/final.rpt
	cp $$($(2)_RESULTS)/6_final.def $$($(4))/final.def
	cp $$($(2)_RESULTS)/6_final.v $$($(4))/final.v
	cp $$($(2)_RESULTS)/6_final.spef $$($(4))/final.spef
	cp $$($(2)_RESULTS)/6_final.sdc $$($(4))/final.sdc

# GDS: the DEF's own wires, and every cell master once from the first source that draws it
$$($(4))/gds.hash: $$($(4))/final.def $$($(2)_GDS_SOURCES) FORCE
	$$(call stamp,$$@,$$($(4))/final.def $$($(2)_GDS_SOURCES) $$($(2)_LEFS) $$(GDS_TECH) flow/merge_gds.py)
$$($(4))/final.gds: $$($(4))/gds.hash
	$$(PYTHON_EXE) flow/merge_gds.py --def $$($(4))/final.def --tech $$(GDS_TECH) --lefs "$$($(2)_LEFS)" --top $(3) \
		--allow-empty 'fakeram.*' --out $$@ $$($(2)_GDS_SOURCES) > $$($(4))/gds.log 2>&1 || { tail -5 $$($(4))/gds.log; exit 1; }
	@grep '^merge_gds' $$($(4))/gds.log
final-$(1): $$($(4))/final.gds
endef

# LEF views of each level, for the checks, pictures and GDS that read a DEF
LEF_DIR = $(PLATFORM_DIR)/lef
BASE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CLUSTER_LEFS = $(BASE_LEFS) $(foreach macro,$(CLUSTER_MACROS),$(LEF_DIR)/$(macro).lef)
TOP_LEFS = $(BASE_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(abspath $(C)/abstract/trk_cluster.lef)

# The top is laid out on the partition's abstract and takes the partition's cells from its GDS.
TOP_FLOORPLAN_NEEDS = $(C)/abstract/trk_cluster.lef
TOP_FLOORPLAN_INPUTS = $(C)/abstract/trk_cluster.lef $(wildcard $(C)/abstract/trk_cluster_*.lib)
TOP_GRT_INPUTS = flow/trk_top.global_route.tcl

# GDS sources: the kit's cells at both threshold voltages, and at the top the merged partition
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS = $(foreach vt,R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLUSTER_GDS_SOURCES = $(KIT_GDS)
TOP_GDS_SOURCES = $(KIT_GDS) $(C)/final.gds

$(eval $(call layout_stages,cluster,CLUSTER,trk_cluster,C))
$(eval $(call layout_stages,top,TOP,trk_top,T))
$(eval $(call final_stages,cluster,CLUSTER,trk_cluster,C))
$(eval $(call final_stages,top,TOP,trk_top,T))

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

# the top's abstract LEF for the SoC, with supply pins on the M9 straps:
# $(call top_abstract,SHORT,PREFIX,DIR), with PREFIX_RESULTS, _FLOW and _SETTINGS
define top_abstract
$$($(3))/abstract.hash: $$($(3))/final.gds FORCE
	$$(call stamp,$$@,$$($(2)_RESULTS)/6_final.odb $$($(2)_SETTINGS) flow/top_abstract.tcl)
$$($(3))/abstract/trk_top.lef: $$($(3))/abstract.hash
	@mkdir -p $$($(3))/abstract
	$$($(2)_FLOW) ODB=$$(abspath $$($(2)_RESULTS))/6_final.odb OUT=$$(abspath $$@) RUN_SCRIPT=$$(CURDIR)/flow/top_abstract.tcl \
		RUN_LOG_NAME_STEM=top_abstract run > $$($(3))/abstract.log 2>&1 || { tail -30 $$($(3))/abstract.log; exit 1; }
	@grep -h '^top_abstract' $$($(3))/abstract.log
abstract-$(1): $$($(3))/abstract/trk_top.lef
endef
$(eval $(call top_abstract,top,TOP,T))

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

# top synthesis, with the partition as a black box: $(call top_synthesis,SHORT,DIR,FILES,NEEDS)
define top_synthesis
$$($(2))/synth.hash: $(4) FORCE
	$$(call stamp,$$@,$$($(3)) sdc/trk_top.func.sdc tools/synth.tcl tools/tools.mk,$$(TOP_MACROS))
$$($(2))/synth.v: $$($(2))/synth.hash
	@printf '%s\n' $$($(3)) > $$($(2))/files.txt
	MACROS="$$(TOP_MACROS)" $$(SYNTH_RUN) trk_top sdc/trk_top.func.sdc $$($(2)) $$($(2))/files.txt trk_cluster > $$($(2))/synth.log 2>&1 \
		|| { tail -20 $$($(2))/synth.log; exit 1; }
	@grep -E '^(cells|worst slack|total negative)' $$($(2))/synth.log | tee $$($(2))/synth.rpt
	@awk '/_ASAP7_75t_/ && $$$$1 ~ /^[A-Z]/ {n++; if ($$$$1 ~ /_SL$$$$/) s++} END {printf "slvt %d of %d cells (%.1f%%)\n", s, n, 100*s/n}' $$@ | tee -a $$($(2))/synth.rpt
synth-$(1): $$($(2))/synth.v
endef
$(eval $(call top_synthesis,top,T,TOP_FILES,))


# floorplan and scan targets of a placed level, and its picture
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

# checks on every landing: lock, design and testbench of both levels and of the patched top of ECO 2, the partition through
# placement with its checks and equivalence, early sign-off of both levels, and the floorplan check
# (on the legalized placement, since cells of a global placement may still sit in keep-outs)
SIGNOFF_JOBS ?= 12
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci ci-function ci-early
ECO_FUNCTION_CHECKS ?= lock,design,bench
ci-function: eco2-sources
	$(SIGNOFF_RUN) signoff/trk_cluster.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_trk_cluster
	$(SIGNOFF_RUN) signoff/trk_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_trk_top
	$(SIGNOFF_RUN) signoff/trk_top_eco2.toml --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_trk_top_eco2
ci-early: $(CLUSTER_RESULTS)/3_place.odb $(T)/synth.v
	$(SIGNOFF_RUN) signoff/trk_cluster.toml --early $(CLUSTER_RESULTS)/3_place.def --out $(BUILD)/signoff/early_trk_cluster
	$(SIGNOFF_RUN) signoff/trk_top.toml --early $(T)/synth.v --out $(BUILD)/signoff/early_trk_top
ci: ci-function ci-flow check-floorplan-cluster ci-early

# every level from its sources to GDS and ECOs 1 and 2 on the top, then the whole sign-off runs,
# one at a time, with the netlist checks on the changed top and ECO 2's equivalence runs beside
# them, then the targets (which read the runs' reports) and the hand-off views of the changed top.
# The partition's run comes first, since the top's judges it, and the run of release 1.4's top
# gives the figures before ECO 2. RELEASE=1 adds the release bars.
SIGNOFF_WHOLE = $(SIGNOFF_RUN) $(if $(RELEASE),--release)
.PHONY: signoff signoff-runs netlist-checks
signoff: final-cluster abstract-cluster final-eco1 abstract-eco1 final-eco2 abstract-eco2 synth-eco2
	$(MAKE) -j2 --output-sync=line signoff-runs eco2-checks
	$(MAKE) check-targets BUILD=$(E2_VIEW)
	$(MAKE) handoff BUILD=$(E2_VIEW) HANDOFF_TOP_ECO=eco/trk_top_eco2.tcl
signoff-runs:
	$(SIGNOFF_WHOLE) signoff/trk_cluster.toml --out $(BUILD)/signoff/trk_cluster
	$(SIGNOFF_WHOLE) signoff/trk_top_eco1.toml --out $(BUILD)/signoff/trk_top_eco1
	$(SIGNOFF_WHOLE) signoff/trk_top_eco2.toml --out $(BUILD)/signoff/trk_top_eco2

include eco/eco.mk
include eco/eco1.mk
include eco/eco2.mk
include scripts/checks.mk
include scripts/handoff.mk
include formal/model.mk

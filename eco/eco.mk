# Functional ECOs on a routed top, for inclusion from the Makefile. Each ECO has a folder in the
# build with a patched copy of the frozen RTL and testbench, the patched top synthesized by the
# same script for the equivalence proofs, its script's edit of the start database, the frozen
# flow's final stage and the top's views, and a view folder for the own checks and the hand-off.

include tools/eco.mk

# $(eval $(call eco_top,ID,DIR,PATCHES,START_DIR,START_RESULTS,SCRIPT))
# ID names the targets (synth-ID, eco-ID, final-ID, abstract-ID, ID-sources, ID-view, equiv-ID,
# equiv-ID-frozen); DIR is the variable that holds the ECO's folder; START_DIR and START_RESULTS
# are the folder and flow results of the routed top that the ECO edits. DIR_ECO_INPUTS (more
# files that the ECO step reads), DIR_ECO_ENV (its variables) and DIR_VIEW_EXTRA (more files of
# the ECO's folder for the view) may be set ahead of the call.
define eco_top
$(2)_SRC = $$($(2))/src
$(2)_RESULTS = $$($(2))/orfs/results/asap7/trk_top/base
$(2)_FLOW = $$(call ORFS_RUN,trk_top,$$($(2))) CLUSTER_DIR=$$(abspath $$(C))
$(2)_SETTINGS = $$(TOP_SETTINGS)
$(2)_LEFS = $$(TOP_LEFS)
$(2)_GDS_SOURCES = $$(TOP_GDS_SOURCES)
$(2)_TOP_FILES = $$(addprefix $$($(2)_SRC)/,$$(TOP_FILES))
$(2)_VIEW = $$(BUILD)/$(1)_view
.PHONY: $(1)-sources synth-$(1) eco-$(1) final-$(1) abstract-$(1) equiv-$(1) equiv-$(1)-frozen $(1)-view

# patched copy of the frozen sources
$$($(2))/src.hash: FORCE
	$$(call stamp,$$@,$(3) $$(TOP_FILES) $$(wildcard tb/*.sv tb/cells/*.sv tests/cases/*.sv))
$$($(2)_SRC)/patched: $$($(2))/src.hash
	rm -rf $$($(2)_SRC) && mkdir -p $$($(2)_SRC)
	cp -r rtl tb tests $$($(2)_SRC)/
	for patch in $(3); do patch -d $$($(2)_SRC) -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; done
	@touch $$@
$(1)-sources: $$($(2)_SRC)/patched

# the patched top, synthesized as the frozen one
$$(eval $$(call top_synthesis,$(1),$(2),$(2)_TOP_FILES,$$($(2)_SRC)/patched))

# the change on the start's final database
$$($(2))/eco.hash: $$($(4))/final.def $$($(2)_ECO_INPUTS) FORCE
	$$(call stamp,$$@,$$($(5))/6_final.odb $$($(5))/5_route.sdc $$($(2)_SETTINGS) $(6) flow/extract.tcl $$($(2)_ECO_INPUTS))
$$($(2)_RESULTS)/5_4_eco.odb: $$($(2))/eco.hash
	@mkdir -p $$($(2)_RESULTS)
	cp $$($(5))/5_route.sdc $$($(2)_RESULTS)/5_route.sdc
	$$($(2)_FLOW) ECO_START=$$(abspath $$($(5)))/6_final.odb RUN_SCRIPT=$$(CURDIR)/$(6) $$($(2)_ECO_ENV) \
		RUN_LOG_NAME_STEM=$(1) run > $$($(2))/eco.log 2>&1 || { tail -30 $$($(2))/eco.log; exit 1; }
	@grep -E '^$(1): ' $$($(2))/eco.log | tee $$($(2))/eco.rpt
eco-$(1): $$($(2)_RESULTS)/5_4_eco.odb

$$(eval $$(call final_stages,$(1),$(2),trk_top,$(2)))

$$(eval $$(call top_abstract,$(1),$(2),$(2)))

# Equivalence of the changed top with the patched RTL's synthesis, and the same job on the start,
# which must fail
equiv-$(1): $$($(2))/synth.v $$($(2))/final.def
	$$(call eco_equivalence,$$($(2)),$$($(2))/eq,$$($(2))/final.v)
	@tail -3 $$($(2))/eq/equivalence.log
	@test "$$$$(cat $$($(2))/eq/exit)" = 0 || { echo "equiv-$(1): the changed top is not proved equal to the patched RTL (exit $$$$(cat $$($(2))/eq/exit))"; exit 1; }
equiv-$(1)-frozen: $$($(2))/synth.v $$($(4))/final.def
	$$(call eco_equivalence,$$($(2)),$$($(2))/eq_frozen,$$($(4))/final.v)
	@tail -3 $$($(2))/eq_frozen/equivalence.log
	@test "$$$$(cat $$($(2))/eq_frozen/exit)" = 1 || { echo "equiv-$(1)-frozen: the start was not found different (exit $$$$(cat $$($(2))/eq_frozen/exit))"; exit 1; }
	@echo "equiv-$(1)-frozen: the start differs from the patched RTL, as it must"

# The own checks and the hand-off read a build folder by level. This one holds the partition, the
# changed top (with the frozen top's other files) and the sign-off reports of both.
$(1)-view: $$($(2))/final.gds $$($(2))/abstract/trk_top.lef $$($(2))/synth.v
	rm -rf $$($(2)_VIEW)/trk_cluster $$($(2)_VIEW)/trk_top $$($(2)_VIEW)/signoff
	mkdir -p $$($(2)_VIEW)/trk_top $$($(2)_VIEW)/signoff
	ln -s ../trk_cluster $$($(2)_VIEW)/trk_cluster
	for entry in $$(T)/*; do ln -s ../../trk_top/$$$$(basename $$$$entry) $$($(2)_VIEW)/trk_top/; done
	for entry in $$(ECO_VIEW_FILES) $$($(2)_VIEW_EXTRA); do ln -sfn ../../$$(notdir $$($(2)))/$$$$entry $$($(2)_VIEW)/trk_top/$$$$entry; done
	ln -s ../../signoff/trk_cluster $$($(2)_VIEW)/signoff/trk_cluster
	ln -s ../../signoff/trk_top_$(1) $$($(2)_VIEW)/signoff/trk_top

.PHONY: routed-picture-$(1)
routed-picture-$(1): $$($(2))/final.gds
	$$(PYTHON_EXE) flow/picture.py $$($(2))/routed.png 600 $$($(2))/final.def $$($(2)_LEFS)
endef

ECO_VIEW_FILES = final.v final.def final.spef final.sdc final.gds final.rpt final.log synth.v synth.log synth.rpt files.txt abstract orfs

# Equivalence job of two netlists of the top, scan outputs taken off both:
# $(call eco_equivalence,ECO_DIR,OUT,CANDIDATE)
ECO_EQ_CLOCKS = core_clk, axi_clk, sample_clk
ECO_EQ_LIBS = $(C)/abstract/trk_cluster_ss.lib
define eco_equivalence
	rm -rf $(2) && mkdir -p $(2)/net
	python3 scripts/drop_port.py scan_out $(1)/synth.v $(2)/net/golden.v
	python3 scripts/drop_port.py scan_out $(3) $(2)/net/candidate.v
	@$(call EQ_ECO_JOB,trk_top,$(ECO_EQ_CLOCKS),$(TOP_MACROS),$(ECO_EQ_LIBS)) > $(2)/job.yaml
	cd $$(realpath $(2)) && { $(EQ_RUN) job.yaml > equivalence.log 2>&1; echo $$? > exit; }
endef

# The patched bench on RTL without the change: each named run must fail with the given line.
# $(call eco_bench_frozen,OUT,RTL_DIR,TB_DIR,RUN LINE_PATTERN ...)
define eco_bench_frozen
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv $(addprefix $(2)/,$(TOP_FILES)) \
		$(addprefix $(3)/,tb/trk_asm_pkg.sv tb/trk_model_pkg.sv tests/cases/trk_firmware_pkg.sv tests/cases/trk_hazard_pkg.sv \
		tb/trk_bench_if.sv tb/trk_bench_pkg.sv tb/trk_top_tb.sv) > $(1)/files.f
	verilator --binary --timing -Wno-fatal -j 4 --top-module trk_top_tb -f $(1)/files.f -o Vtb \
		--Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

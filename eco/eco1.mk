# ECO 1 on the routed top of release 1.3, for inclusion from the Makefile. The frozen RTL and
# testbench are copied into $(E)/src and patched there, the patched top is synthesized by the
# same script for the equivalence proofs, and the ECO script edits the frozen top's final
# database, from which the frozen flow's final stage writes the views.

include tools/eco.mk

E ?= $(BUILD)/trk_top_eco1
E_SRC = $(E)/src
E_RESULTS = $(E)/orfs/results/asap7/trk_top/base
E_FLOW = $(call ORFS_RUN,trk_top,$(E)) CLUSTER_DIR=$(abspath $(C))
E_SETTINGS = $(TOP_SETTINGS)
E_LEFS = $(TOP_LEFS)
E_GDS_SOURCES = $(TOP_GDS_SOURCES)
E_TOP_FILES = $(addprefix $(E_SRC)/,$(TOP_FILES))
ECO_PATCHES = eco/trk_top_eco1.rtl.patch eco/trk_top_eco1.tb.patch

.PHONY: eco1-sources synth-eco1 eco-eco1 final-eco1 abstract-eco1 equiv-eco1

# patched copy of the frozen sources
$(E)/src.hash: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(TOP_FILES) $(wildcard tb/*.sv tb/cells/*.sv tests/cases/*.sv))
$(E_SRC)/patched: $(E)/src.hash
	rm -rf $(E_SRC) && mkdir -p $(E_SRC)
	cp -r rtl tb tests $(E_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(E_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@
eco1-sources: $(E_SRC)/patched

# the patched top, synthesized as the frozen one
$(eval $(call top_synthesis,eco1,E,E_TOP_FILES,$(E_SRC)/patched))

# the change on the frozen top's final database
$(E)/eco.hash: $(T)/final.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc $(E_SETTINGS) eco/trk_top_eco1.tcl flow/extract.tcl)
$(E_RESULTS)/5_4_eco.odb: $(E)/eco.hash
	@mkdir -p $(E_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(E_RESULTS)/5_route.sdc
	$(E_FLOW) ECO_START=$(abspath $(TOP_RESULTS))/6_final.odb RUN_SCRIPT=$(CURDIR)/eco/trk_top_eco1.tcl \
		RUN_LOG_NAME_STEM=eco1 run > $(E)/eco.log 2>&1 || { tail -30 $(E)/eco.log; exit 1; }
	@grep -E '^eco1: ' $(E)/eco.log | tee $(E)/eco.rpt
eco-eco1: $(E_RESULTS)/5_4_eco.odb

$(eval $(call final_stages,eco1,E,trk_top,E))

$(eval $(call top_abstract,eco1,E,E))

# Equivalence of the changed top with the patched RTL's synthesis, scan outputs taken off both
# netlists, and the same job on release 1.3's top, which must fail
E_EQ_CLOCKS = core_clk, axi_clk, sample_clk
E_EQ_LIBS = $(C)/abstract/trk_cluster_ss.lib
define eco1_equivalence
	rm -rf $(1) && mkdir -p $(1)/net
	python3 scripts/drop_port.py scan_out $(E)/synth.v $(1)/net/golden.v
	python3 scripts/drop_port.py scan_out $(2) $(1)/net/candidate.v
	@$(call EQ_ECO_JOB,trk_top,$(E_EQ_CLOCKS),$(TOP_MACROS),$(E_EQ_LIBS)) > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQ_RUN) job.yaml > equivalence.log 2>&1; echo $$? > exit; }
endef
equiv-eco1: $(E)/synth.v $(E)/final.def
	$(call eco1_equivalence,$(E)/eq,$(E)/final.v)
	@tail -3 $(E)/eq/equivalence.log
	@test "$$(cat $(E)/eq/exit)" = 0 || { echo "equiv-eco1: the changed top is not proved equal to the patched RTL (exit $$(cat $(E)/eq/exit))"; exit 1; }
equiv-eco1-frozen: $(E)/synth.v $(T)/final.def
	$(call eco1_equivalence,$(E)/eq_frozen,$(T)/final.v)
	@tail -3 $(E)/eq_frozen/equivalence.log
	@test "$$(cat $(E)/eq_frozen/exit)" = 1 || { echo "equiv-eco1-frozen: release 1.3's top was not found different (exit $$(cat $(E)/eq_frozen/exit))"; exit 1; }
	@echo "equiv-eco1-frozen: release 1.3's top differs from the patched RTL, as it must"

# The own checks and the hand-off read a build folder by level. This one holds the partition, the
# changed top (with the frozen top's other files) and the sign-off reports of both.
EV = $(BUILD)/eco1_view
E_VIEW_FILES = final.v final.def final.spef final.sdc final.gds final.rpt final.log synth.v synth.log synth.rpt files.txt abstract orfs
.PHONY: eco1-view eco1-checks
eco1-view: $(E)/final.gds $(E)/abstract/trk_top.lef $(E)/synth.v
	rm -rf $(EV)/trk_cluster $(EV)/trk_top $(EV)/signoff
	mkdir -p $(EV)/trk_top $(EV)/signoff
	ln -s ../trk_cluster $(EV)/trk_cluster
	for entry in $(T)/*; do ln -s ../../trk_top/$$(basename $$entry) $(EV)/trk_top/; done
	for entry in $(E_VIEW_FILES); do ln -sfn ../../trk_top_eco1/$$entry $(EV)/trk_top/$$entry; done
	ln -s ../../signoff/trk_cluster $(EV)/signoff/trk_cluster
	ln -s ../../signoff/trk_top_eco1 $(EV)/signoff/trk_top

# beside the sign-off runs: the netlist checks on the changed top, and both equivalence runs
eco1-checks: eco1-view
	$(MAKE) --no-print-directory netlist-checks BUILD=$(EV) FOUR_STATE_DESIGN=designs/trk_top_eco1.json
	$(MAKE) --no-print-directory equiv-eco1
	$(MAKE) --no-print-directory equiv-eco1-frozen
	$(MAKE) --no-print-directory eco1-bench-frozen

# The patched bench on the frozen RTL: its meas run must fail at threshold 0 on the empty FIFO.
E_FROZEN_BENCH = $(E)/bench_frozen
.PHONY: eco1-bench-frozen
eco1-bench-frozen: $(E_SRC)/patched
	rm -rf $(E_FROZEN_BENCH) && mkdir -p $(E_FROZEN_BENCH)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv $(TOP_FILES) \
		$(addprefix $(E_SRC)/,tb/trk_asm_pkg.sv tb/trk_model_pkg.sv tests/cases/trk_firmware_pkg.sv tests/cases/trk_hazard_pkg.sv \
		tb/trk_bench_if.sv tb/trk_bench_pkg.sv tb/trk_top_tb.sv) > $(E_FROZEN_BENCH)/files.f
	verilator --binary --timing -Wno-fatal -j 4 --top-module trk_top_tb -f $(E_FROZEN_BENCH)/files.f -o Vtb \
		--Mdir $(E_FROZEN_BENCH)/obj > $(E_FROZEN_BENCH)/build.log 2>&1 || { tail -20 $(E_FROZEN_BENCH)/build.log; exit 1; }
	$(E_FROZEN_BENCH)/obj/Vtb +test=meas +period_ns=1.111 > $(E_FROZEN_BENCH)/meas.log 2>&1; \
		grep '^BENCH' $(E_FROZEN_BENCH)/meas.log | head -4
	@grep -q '^BENCH FAIL .* meas: threshold 0, empty FIFO' $(E_FROZEN_BENCH)/meas.log \
		|| { echo "eco1-bench-frozen: the frozen RTL passed the threshold-0 check"; exit 1; }
	@echo "eco1-bench-frozen: the frozen RTL fails the threshold-0 check, as it must"

# picture of the changed top
.PHONY: routed-picture-eco1
routed-picture-eco1: $(E)/final.gds
	$(PYTHON_EXE) flow/picture.py $(E)/routed.png 600 $(E)/final.def $(E_LEFS)

# ECO 2 on the routed top of release 1.4 (ECO 1's result): a gather grant that keeps another
# cluster waiting is cut, and BVALID and RVALID are held low by axi_rst_n itself.

E2 ?= $(BUILD)/trk_top_eco2
ECO2_PATCHES = $(ECO1_PATCHES) eco/trk_top_eco2.rtl.patch eco/trk_top_eco2.tb.patch

# The gate change is the patched synthesis's cones that differ from the start's netlist. The scan
# outputs are left out of the comparison, since the start's chains were stitched after synthesis.
ECO_LIBERTY = $(foreach vt,RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
$(E2)/patch.tcl: $(E)/final.def $(E2)/synth.v eco/cone_patch.py
	python3 eco/cone_patch.py $(E)/final.v $(E2)/synth.v $(ECO_LIBERTY) --prefix eco2 \
		--ignore 'port:scan_out*' --out $@ > $(E2)/patch.log || { cat $(E2)/patch.log; exit 1; }
	@head -1 $(E2)/patch.log
E2_ECO_INPUTS = $(E2)/patch.tcl $(T)/global.rpt
E2_ECO_ENV = ECO_PATCH=$(abspath $(E2))/patch.tcl START_SCAN_REPORT=$(abspath $(T))/global.rpt SCAN_REPORT=$(abspath $(E2))/global.rpt
E2_VIEW_EXTRA = global.rpt
$(eval $(call eco_top,eco2,E2,$(ECO2_PATCHES),E,E_RESULTS,eco/trk_top_eco2.tcl))

# beside the sign-off runs: the netlist checks on the changed top, flat timing of release 1.4's top
# for the figures before the change, both equivalence runs, and the patched bench on release
# 1.4's RTL
.PHONY: eco2-checks eco2-bench-frozen
eco2-checks: eco2-view eco1-view
	$(MAKE) --no-print-directory netlist-checks BUILD=$(E2_VIEW) FOUR_STATE_DESIGN=designs/trk_top_eco2.json
	$(MAKE) --no-print-directory flat-timing BUILD=$(E_VIEW)
	$(MAKE) --no-print-directory equiv-eco2
	$(MAKE) --no-print-directory equiv-eco2-frozen
	$(MAKE) --no-print-directory eco2-bench-frozen

# The runs that hold ECO 2's checks must fail on release 1.4's RTL with the lines that name the
# new rules.
ECO2_FROZEN_FAILS = meas:'^BENCH FAIL .* meas: gather bound: ' reset_axi:'^BENCH FAIL .* reset_axi: BVALID or RVALID high with axi_rst_n low'
eco2-bench-frozen: $(E2_SRC)/patched $(E_SRC)/patched
	$(call eco_bench_frozen,$(E2)/bench_frozen,$(E_SRC),$(E2_SRC))
	@status=0; for entry in $(ECO2_FROZEN_FAILS); do \
		run=$${entry%%:*}; pattern=$${entry#*:}; \
		$(E2)/bench_frozen/obj/Vtb +test=$$run +period_ns=1.111 > $(E2)/bench_frozen/$$run.log 2>&1; \
		grep '^BENCH' $(E2)/bench_frozen/$$run.log | head -3; \
		if grep -q "$$pattern" $(E2)/bench_frozen/$$run.log; then echo "eco2-bench-frozen: $$run fails on release 1.4's RTL, as it must"; \
		else echo "eco2-bench-frozen: $$run did not fail on release 1.4's RTL"; status=1; fi; \
	done; exit $$status

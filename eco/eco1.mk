# ECO 1 on the routed top of release 1.3: IRQ_STATUS bit 0 counts a threshold of 0 as 1. Its
# result is the start of ECO 2.

E ?= $(BUILD)/trk_top_eco1
ECO1_PATCHES = eco/trk_top_eco1.rtl.patch eco/trk_top_eco1.tb.patch
$(eval $(call eco_top,eco1,E,$(ECO1_PATCHES),T,TOP_RESULTS,eco/trk_top_eco1.tcl))

# beside the sign-off runs of release 1.4: the netlist checks on the changed top, both
# equivalence runs, and the patched bench on release 1.3's RTL
.PHONY: eco1-checks eco1-bench-frozen
eco1-checks: eco1-view
	$(MAKE) --no-print-directory netlist-checks BUILD=$(E_VIEW) FOUR_STATE_DESIGN=designs/trk_top_eco1.json
	$(MAKE) --no-print-directory equiv-eco1
	$(MAKE) --no-print-directory equiv-eco1-frozen
	$(MAKE) --no-print-directory eco1-bench-frozen

# The meas run must fail at threshold 0 on the empty FIFO.
eco1-bench-frozen: $(E_SRC)/patched
	$(call eco_bench_frozen,$(E)/bench_frozen,.,$(E_SRC))
	$(E)/bench_frozen/obj/Vtb +test=meas +period_ns=1.111 > $(E)/bench_frozen/meas.log 2>&1; \
		grep '^BENCH' $(E)/bench_frozen/meas.log | head -4
	@grep -q '^BENCH FAIL .* meas: threshold 0, empty FIFO' $(E)/bench_frozen/meas.log \
		|| { echo "eco1-bench-frozen: the frozen RTL passed the threshold-0 check"; exit 1; }
	@echo "eco1-bench-frozen: the frozen RTL fails the threshold-0 check, as it must"

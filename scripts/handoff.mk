# Views for chip integration, built from the final databases into $(BUILD)/handoff

BUILD ?= build
C ?= $(BUILD)/trk_cluster
T ?= $(BUILD)/trk_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLUSTER_MACROS ?= fakeram_256x64 fakeram_256x128 fakeram7_64x256
TOP_MACROS ?= fakeram_256x64 fakeram7_256x256
# timer sessions at once
HANDOFF_JOBS ?= 4

# the script of a functional ECO that made the top's views, for the README
HANDOFF_TOP_ECO ?=
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) \
	CLUSTER_MACROS="$(CLUSTER_MACROS)" TOP_MACROS="$(TOP_MACROS)" HANDOFF_TOP_ECO="$(HANDOFF_TOP_ECO)"
HANDOFF_FLAT_REPORTS = $(foreach corner,slow fast,$(foreach report,setup hold ports port_skew,\
	$(BUILD)/checks/flat/$(corner).$(report).rpt))

.PHONY: handoff handoff-check

# Flat timing runs first when a report is missing or older than a final netlist. Its own exit
# status only tells of misses, so the handoff goes on and checks that each corner's session ended.
handoff:
	@stale=; for report in $(HANDOFF_FLAT_REPORTS); do \
		for netlist in $(C)/final.v $(T)/final.v; do [ -f $$report ] && [ ! $$report -ot $$netlist ] || stale=1; done; \
	done; \
	if [ -n "$$stale" ] && [ -f $(C)/final.v ] && [ -f $(T)/final.v ]; then \
		echo "handoff: flat timing reports missing or older than the final netlists, running flat-timing"; \
		$(MAKE) --no-print-directory flat-timing BUILD=$(BUILD) || echo "handoff: flat-timing ended non-zero"; \
	fi
	$(HANDOFF_ENV) scripts/handoff.sh $(BUILD)

handoff-check:
	$(HANDOFF_ENV) scripts/handoff.sh --check $(BUILD)

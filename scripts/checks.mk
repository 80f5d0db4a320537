# The project's own checks beside sign-off, for inclusion from the Makefile.
# Each target exits non-zero on a miss or when its check cannot run.

BUILD ?= build
ifndef FOUR_STATE_SIM
include tools/tools.mk
endif

.PHONY: own-checks netlist-checks flat-timing epoch-netlist-sim reset-netlist-sim scan-shift-sim four-state-sim reset-cone check-targets

own-checks: netlist-checks check-targets
netlist-checks: flat-timing epoch-netlist-sim reset-netlist-sim scan-shift-sim four-state-sim reset-cone

# One timing session a corner, and a session that ends without its closing line failed. The timer
# reads its script as it goes, so each session runs a copy to keep edits out of a run.
flat-timing:
	@mkdir -p $(BUILD)/checks/flat
	@status=0; for corner in slow fast; do \
		cp scripts/flat_timing.tcl $(BUILD)/checks/flat/$$corner.tcl; \
		CORNER=$$corner OUT=$(BUILD)/checks/flat BUILD=$(BUILD) sta -no_init -exit $(BUILD)/checks/flat/$$corner.tcl \
			> $(BUILD)/checks/flat/$$corner.log 2>&1 || status=1; \
		grep '^flat_timing' $(BUILD)/checks/flat/$$corner.log; \
		grep -q "^flat_timing: $$corner [0-9]* misses$$" $(BUILD)/checks/flat/$$corner.log \
			|| { echo "flat_timing: $$corner FAIL no closing line, see $(BUILD)/checks/flat/$$corner.log"; status=1; }; \
	done; exit $$status

epoch-netlist-sim:
	scripts/netlist_sim.sh epoch $(BUILD)

# The core reset registers of the top and the four partitions, by name, against the pin
reset-netlist-sim:
	scripts/netlist_sim.sh reset $(BUILD)

scan-shift-sim:
	@status=0; for level in trk_cluster trk_top; do scripts/scan_shift_sim.sh $$level $(BUILD) || status=1; done; exit $$status

# Stands in for the sign-off's reset crossing item at the top, which reads the partitions by their
# timing views and follows inputs that the functional constants leave without effect.
reset-cone:
	@status=0; for level in trk_cluster trk_top; do scripts/reset_cone.sh $$level $(BUILD) || status=1; done; exit $$status

# the RTL of the four-state run, from a design file
FOUR_STATE_DESIGN ?= designs/trk_top.json
four-state-sim:
	SIM="$(FOUR_STATE_SIM)" DESIGN=$(FOUR_STATE_DESIGN) scripts/four_state_sim.sh $(BUILD)

check-targets:
	python3 scripts/targets.py $(BUILD)

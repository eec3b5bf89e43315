# ============================================================================
# breakdown.mk   Hold buffers and power of the built levels by class
# ============================================================================

BREAKDOWN_DIR     := build/hold
BREAKDOWN_THREADS := 4

# The worst hold path through each hold buffer at FF, in each level's own
# timing and in the flat netlist, summed by the class of endpoint it serves
hold_level_run = env LAYOUT_DIR=build/layout/$(1) LEVEL=$(1) SDC=flow/sdc/$(1).sdc HOLD_MODE=func HOLD_CORNER=fast \
	HOLD_CSV=$(BREAKDOWN_DIR)/$(1).csv $(LAYOUT_TOOL) -no_init -exit -threads $(BREAKDOWN_THREADS) scripts/hold_level.tcl \
	> $(BREAKDOWN_DIR)/$(1).log 2>&1 || { tail -20 $(BREAKDOWN_DIR)/$(1).log; exit 1; }

hold-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	$(foreach level,$(LAYOUT_LEVELS),$(call hold_level_run,$(level));)
	env FLAT_CORNER=FF FLAT_MODE=func FLAT_HOLD_CSV=$(BREAKDOWN_DIR)/flat.csv \
	    $(CHECK_TIMER) -no_init -exit -threads $(BREAKDOWN_THREADS) scripts/flat_timing.tcl \
	    > $(BREAKDOWN_DIR)/flat.log 2>&1 || { grep "^flat: FAIL" $(BREAKDOWN_DIR)/flat.log; exit 1; }
	python3 scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py $(foreach level,$(LAYOUT_LEVELS),--hold $(level)=$(BREAKDOWN_DIR)/$(level).csv) \
	    --flat-hold $(BREAKDOWN_DIR)/flat.csv

# Power at the workload by class, from the last sign-off of each level
power-breakdown:
	python3 scripts/power_breakdown.py --signoff now=build/signoff

.PHONY: hold-breakdown power-breakdown

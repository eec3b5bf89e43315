# ============================================================================
# Makefile   Build, check and sign-off targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := wde_lane wde_stage wde_top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages go first, since each level is read as one compilation unit.
ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

RTL_COMMON    := $(sort $(wildcard rtl/common/*.sv))
RTL_wde_lane  := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv)))
RTL_wde_stage := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/stage/*.sv)))
RTL_wde_top   := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/stage/*.sv rtl/top/*.sv)))

# ----------------------------------------------------------------------------
# Layout and tools
# ----------------------------------------------------------------------------

# The layout may set EARLY_INPUT_<level> to its placed DEF and EQ_NETLIST_<level>
# to the netlist that equivalence is to prove.
include tools/tools.mk
include flow/layout.mk

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

cases:
	python3 -m model.cases tests/cases

model-test:
	python3 -m pytest -q model/tests

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

sim: simulate

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-lane:  build/synth/wde_lane/wde_lane.v
synth-stage: build/synth/wde_stage/wde_stage.v
synth-top:   build/synth/wde_top/wde_top.v
synth: synth-lane synth-stage synth-top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

eq-lane:  build/eq/wde_lane/verdict
eq-stage: build/eq/wde_stage/verdict
eq-top:   build/eq/wde_top/verdict

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# Constraints and taps of each level, on its placed DEF where the layout gives
# one, else on its synthesized netlist.
EARLY_INPUT_wde_lane  ?= build/synth/wde_lane/wde_lane.v
EARLY_INPUT_wde_stage ?= build/synth/wde_stage/wde_stage.v
EARLY_INPUT_wde_top   ?= build/synth/wde_top/wde_top.v

EARLY_TARGETS := $(addprefix early-,$(LEVELS))

early: $(EARLY_TARGETS)

.SECONDEXPANSION:
$(EARLY_TARGETS): early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/early/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CHECK_TARGETS := $(addprefix check-,$(LEVELS))

$(CHECK_TARGETS): check-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/check/$*

# Placement comes before early sign-off and equivalence, which read its results.
ci:
	$(MAKE) model-test
	$(MAKE) $(CHECK_TARGETS)
	$(MAKE) early
	$(MAKE) eq-lane
	$(MAKE) check-floorplan

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

help:
	@echo "cases model-test sim synth-lane synth-stage synth-top eq-lane early ci"

.PHONY: cases model-test sim synth synth-lane synth-stage synth-top eq-lane eq-stage eq-top \
        early $(EARLY_TARGETS) $(CHECK_TARGETS) ci help

# ============================================================================
# Makefile   Build, check and sign-off targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Release 2.0's levels, then the eight-stream derivative's, which reuses
# release 2.0's staging buffer.
LEVELS      := wde_lane wde_stage wde_top wde8_lane wde8_top
WDE8_LEVELS := wde8_lane wde8_top

# The kit's platform files lie under the flow scripts' folder, which the
# machine's environment names; a bare environment gets the usual place.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages go first, since each level is read as one compilation unit.
ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

RTL_COMMON    := $(sort $(wildcard rtl/common/*.sv))
RTL_wde_lane  := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv)))
RTL_wde_stage := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/stage/*.sv)))
RTL_wde_top   := $(call ordered,$(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/stage/*.sv rtl/top/*.sv)))

# The derivative's lane and top are derived from release 2.0's (make
# derive-wde8) and take the same units.
RTL_LANE_UNITS := $(filter-out rtl/lane/wde_lane.sv,$(sort $(wildcard rtl/lane/*.sv)))
RTL_TOP_UNITS  := $(filter-out rtl/top/wde_top.sv,$(sort $(wildcard rtl/top/*.sv)))
RTL_wde8_lane  := $(call ordered,$(RTL_COMMON) rtl/wde8/wde8_lane.sv $(RTL_LANE_UNITS))
RTL_wde8_top   := $(call ordered,$(RTL_COMMON) rtl/wde8/wde8_lane.sv $(RTL_LANE_UNITS) \
                    $(sort $(wildcard rtl/stage/*.sv)) $(RTL_TOP_UNITS) rtl/wde8/wde8_top.sv)

# A metal-only change on the routed layout (eco/eco.mk) takes its RTL and
# bench changes as patches in eco/, applied to a copy of rtl/ and tb/, so
# that the sources above still rebuild its base. It is not part of make
# signoff; it was last run for release 1.3.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_LEVELS  := wde_lane wde_top
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SOURCES := $(ECO_SRC)/stamp

ECO_RTL_wde_lane := $(addprefix $(ECO_SRC)/,$(RTL_wde_lane))
ECO_RTL_wde_top  := $(addprefix $(ECO_SRC)/,$(RTL_wde_top))

# ----------------------------------------------------------------------------
# Layout and tools
# ----------------------------------------------------------------------------

# The layout may set EARLY_INPUT_<level> to its placed DEF and EQ_NETLIST_<level>
# to the netlist that equivalence is to prove.
include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/bus.mk
include scripts/breakdown.mk
include eco/eco.mk
include formal/formal.mk

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

cases:
	python3 -m model.cases tests/cases
	python3 -m model.cases tests/cases8 --streams 8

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
synth-lane8:  build/synth/wde8_lane/wde8_lane.v
synth-top8:   build/synth/wde8_top/wde8_top.v
synth: synth-lane synth-stage synth-top

# The derivative's sources from release 2.0's
derive-wde8:
	python3 scripts/derive_wde8.py

check-derived:
	python3 scripts/derive_wde8.py --check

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
EARLY_INPUT_wde8_lane ?= build/synth/wde8_lane/wde8_lane.v
EARLY_INPUT_wde8_top  ?= build/synth/wde8_top/wde8_top.v

EARLY_TARGETS := $(addprefix early-,$(LEVELS))

early: $(EARLY_TARGETS)

.SECONDEXPANSION:
$(EARLY_TARGETS): early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/early/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The derivative's staging buffer is release 2.0's, checked again with the
# bench at eight streams.
CHECK_TARGETS := $(addprefix check-,$(LEVELS) wde8_stage)

$(CHECK_TARGETS): check-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out build/check/$*

# The lane is the main partition: CI takes it through placement, proves its
# placed netlist equal to the RTL and holds its early sign-off to that DEF.
CI_LANE_DIR  := $(BASE_DIR)/wde_lane
CI_LANE8_DIR := $(BASE_DIR)/wde8_lane

check-placed-lane: $(CI_LANE_DIR)/place.odb scripts/check_placed.tcl
	env PLACED_ODB=$(CI_LANE_DIR)/place.odb $(LAYOUT_TOOL) -no_init -exit scripts/check_placed.tcl

# Both products' checks run side by side, four threads each, since the
# tops' mutants alone take most of the time. The derivative's lane is placed
# too, for its floorplan check.
ci:
	$(MAKE) model-test
	$(MAKE) check-derived
	$(MAKE) prove-mutants prove-mutants-selftest
	$(MAKE) -j 6 --output-sync=target $(CHECK_TARGETS)
	$(MAKE) place-lane place-lane8
	$(MAKE) check-placed-lane
	$(MAKE) eq-lane EQ_NETLIST_wde_lane=$(CI_LANE_DIR)/place.v
	$(MAKE) early EARLY_INPUT_wde_lane=$(CI_LANE_DIR)/place.def EARLY_INPUT_wde8_lane=$(CI_LANE8_DIR)/place.def
	$(MAKE) check-floorplan-lane check-floorplan-selftest
	$(MAKE) check-floorplan-lane8 check-floorplan-selftest-lane8

.PHONY: ci check-derived derive-wde8 check-placed-lane $(CHECK_TARGETS) $(EARLY_TARGETS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the checkout to GDS, then one whole sign-off run at a time
# (partitions first, since the top's levels check reads their reports), then
# the project's own checks. Each step runs even when an earlier one fails, and
# the target fails if any did. SIGNOFF_ARGS=--release applies the release
# bars, beside the locked limits.
SIGNOFF_ARGS ?=

signoff:
	@$(MAKE) --no-print-directory gds-lane gds-stage views gds-top
	@failed=""; \
	for level in wde_lane wde_stage wde_top; do \
	  signoff run signoff/$$level.toml -j 8 $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	test -z "$$failed" || { echo "make signoff: failed:$$failed"; exit 1; }

# The derivative: its lane, release 2.0's staging buffer of the same build
# at the derivative's full rate (the run that the derivative's top counts),
# then the top and the derivative's own checks
WDE8_VIEWS := $(BASE_DIR)/wde8_lane/wde8_lane_slow.lib $(BASE_DIR)/wde8_lane/wde8_lane_typical.lib \
              $(BASE_DIR)/wde8_lane/wde8_lane_fast.lib

signoff-wde8:
	@$(MAKE) --no-print-directory gds-lane8 gds-stage $(WDE8_VIEWS) $(PARTITION_VIEWS_wde8_top) gds-top8
	@failed=""; \
	for level in wde8_lane wde8_stage wde8_top; do \
	  signoff run signoff/$$level.toml -j 8 $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks-wde8 || failed="$$failed own-checks-wde8"; \
	test -z "$$failed" || { echo "make signoff-wde8: failed:$$failed"; exit 1; }

.PHONY: signoff signoff-wde8

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

help:
	@echo "cases model-test sim synth-lane synth-stage synth-top eq-lane early ci signoff"
	@echo "derivative: derive-wde8 check-derived synth-lane8 synth-top8 signoff-wde8 own-checks-wde8 handoff-wde8 check-handoff-wde8"

.PHONY: cases model-test sim synth synth-lane synth-stage synth-top synth-lane8 synth-top8 eq-lane eq-stage eq-top \
        early $(EARLY_TARGETS) $(CHECK_TARGETS) ci help

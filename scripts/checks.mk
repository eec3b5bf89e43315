# ============================================================================
# checks.mk   Own checks beside sign-off
# ============================================================================

# Release 2.0 by default. PRODUCT=wde8 runs every check on the eight-stream
# derivative, whose staging buffer is release 2.0's.
PRODUCT ?= wde

CHECK_LEVELS_wde  := wde_lane wde_stage wde_top
CHECK_LEVELS_wde8 := wde8_lane wde_stage wde8_top
CHECK_DIR_wde     := build/checks
CHECK_DIR_wde8    := build/checks/wde8

ifeq ($(CHECK_LEVELS_$(PRODUCT)),)
$(error PRODUCT is wde or wde8, not $(PRODUCT))
endif

CHECK_LEVELS  := $(CHECK_LEVELS_$(PRODUCT))
CHECK_DIR     := $(CHECK_DIR_$(PRODUCT))
CHECK_SIM     ?= python3 tools/checks_sim.py
CHECK_TIMER   ?= $(LAYOUT_TOOL)
CHECK_THREADS := 4
CHECK_PRODUCT := --product $(PRODUCT)

# ----------------------------------------------------------------------------
# SLVT share and IR drop split
# ----------------------------------------------------------------------------

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_PRODUCT)

check-ir:
	python3 scripts/check_ir_split.py $(CHECK_PRODUCT)

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

check-spares:
	python3 scripts/check_spares.py $(CHECK_PRODUCT)

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

SCAN_TARGETS := $(addprefix scan-sim-,$(CHECK_LEVELS))

$(SCAN_TARGETS): scan-sim-%:
	python3 scripts/run_scan_sim.py $(CHECK_PRODUCT) --level $* --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/scan/$*

xcheck:
	python3 scripts/run_xcheck.py $(CHECK_PRODUCT) --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/xcheck

latency-rtl:
	python3 scripts/run_latency.py $(CHECK_PRODUCT) --on rtl --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency

latency-flat:
	python3 scripts/run_latency.py $(CHECK_PRODUCT) --on flat --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_CORNERS := SS FF
FLAT_MODES   := func shift

flat_log = $(CHECK_DIR)/flat/$(1)_$(2)$(3).log
flat_run = rm -f $(call flat_log,$(1),$(2),$(4)); \
	env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_PRODUCT=$(PRODUCT) $(3) \
	$(CHECK_TIMER) -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	> $(call flat_log,$(1),$(2),$(4)) 2>&1

flat-timing:
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_run,$${corner},$${mode}) || status=1; \
	    grep "^flat:" $(call flat_log,$${corner},$${mode}) || echo "flat: FAIL no result in $(call flat_log,$${corner},$${mode})"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-tests: each check on a damaged input or with a planted fault
# ----------------------------------------------------------------------------

selftest-slvt:
	python3 scripts/check_slvt.py --self-test

selftest-ir:
	python3 scripts/check_ir_split.py $(CHECK_PRODUCT) --self-test

selftest-spares:
	python3 scripts/check_spares.py --self-test

selftest-scan:
	python3 scripts/run_scan_sim.py $(CHECK_PRODUCT) --level $(firstword $(CHECK_LEVELS)) --self-test \
	    --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/scan/selftest

selftest-xcheck:
	python3 scripts/run_xcheck.py $(CHECK_PRODUCT) --self-test --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/xcheck

selftest-latency:
	python3 scripts/run_latency.py $(CHECK_PRODUCT) --self-test --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency/selftest

selftest-flat:
	@mkdir -p $(CHECK_DIR)/flat
	@$(call flat_run,SS,func,FLAT_PLANT=1,_selftest); status=$$?; \
	grep "^flat: self-test" $(call flat_log,SS,func,_selftest) || echo "flat: FAIL no self-test result"; \
	exit $$status

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

OWN_CHECKS    := check-slvt check-ir check-spares $(SCAN_TARGETS) xcheck flat-timing latency-rtl latency-flat
OWN_SELFTESTS := selftest-slvt selftest-ir selftest-spares selftest-scan selftest-xcheck selftest-latency selftest-flat

# Every target runs, and the closing line counts them.
run_all = failed=""; \
	for target in $(1); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "$$(( $(words $(1)) - count )) passed, $$count failed"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

own-checks:
	@$(call run_all,$(OWN_CHECKS))

own-checks-selftest:
	@$(call run_all,$(OWN_SELFTESTS))

# The derivative's own checks
own-checks-wde8 own-checks-selftest-wde8: %-wde8:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* PRODUCT=wde8

.PHONY: check-slvt check-ir check-spares $(SCAN_TARGETS) xcheck latency-rtl latency-flat flat-timing \
        $(OWN_SELFTESTS) own-checks own-checks-selftest own-checks-wde8 own-checks-selftest-wde8

# ----------------------------------------------------------------------------
# Floorplan self-tests of the derivative
# ----------------------------------------------------------------------------

# The floorplan check must fail on a damaged copy of each placed level, as
# the lane's own self-test in the layout rules does for release 2.0. The
# checks themselves are check-floorplan-lane8 and check-floorplan-top8.
FLOORPLAN_SELFTEST_DIR := build/checks/wde8/floorplan

check-floorplan-selftest-lane8 check-floorplan-selftest-top8: check-floorplan-selftest-%8: \
		$(BASE_DIR)/wde8_%/place.odb scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_SELFTEST_DIR)
	@env SELF_TEST=1 LEVEL=wde8_$* PLACED_DEF=$(BASE_DIR)/wde8_$*/place.def \
	    $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST_DIR)/wde8_$*.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |self-test|Damaged" $(FLOORPLAN_SELFTEST_DIR)/wde8_$*.log; exit $$status

.PHONY: check-floorplan-selftest-lane8 check-floorplan-selftest-top8

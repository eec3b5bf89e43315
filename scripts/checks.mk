# ============================================================================
# checks.mk   Own checks beside sign-off
# ============================================================================

CHECK_LEVELS := wde_lane wde_stage wde_top
CHECK_DIR    := build/checks
CHECK_SIM    ?= python3 tools/checks_sim.py
CHECK_TIMER  ?= $(LAYOUT_TOOL)

# ----------------------------------------------------------------------------
# SLVT share and IR drop split
# ----------------------------------------------------------------------------

check-slvt:
	python3 scripts/check_slvt.py

check-ir:
	python3 scripts/check_ir_split.py

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

check-spares:
	python3 scripts/check_spares.py

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

SCAN_TARGETS := $(addprefix scan-sim-,$(CHECK_LEVELS))

$(SCAN_TARGETS): scan-sim-%:
	python3 scripts/run_scan_sim.py --level $* --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/scan/$*

xcheck:
	python3 scripts/run_xcheck.py --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/xcheck

latency-rtl:
	python3 scripts/run_latency.py --on rtl --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency

latency-flat:
	python3 scripts/run_latency.py --on flat --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_CORNERS := SS FF
FLAT_MODES   := func shift

flat_log = $(CHECK_DIR)/flat/$(1)_$(2)$(3).log
flat_run = rm -f $(call flat_log,$(1),$(2),$(4)); \
	env FLAT_CORNER=$(1) FLAT_MODE=$(2) $(3) $(CHECK_TIMER) -no_init -exit scripts/flat_timing.tcl \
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
	python3 scripts/check_ir_split.py --self-test

selftest-spares:
	python3 scripts/check_spares.py --self-test

selftest-scan:
	python3 scripts/run_scan_sim.py --level wde_lane --self-test --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/scan/selftest

selftest-xcheck:
	python3 scripts/run_xcheck.py --self-test --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/xcheck

selftest-latency:
	python3 scripts/run_latency.py --self-test --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/latency/selftest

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

.PHONY: check-slvt check-ir check-spares $(SCAN_TARGETS) xcheck latency-rtl latency-flat flat-timing \
        $(OWN_SELFTESTS) own-checks own-checks-selftest

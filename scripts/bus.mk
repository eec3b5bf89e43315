# ============================================================================
# bus.mk   Bus report and congestion map of the routed top
# ============================================================================

BUS_DIR      := build/bus
BUS_DATABASE ?= build/layout/wde_top/final.odb
BUS_THREADS  := 2

# The derivative's top, in a folder of its own
BUS8_DIR      := build/bus/wde8
BUS8_DATABASE ?= build/layout/wde8_top/final.odb

# Output folder, top, database, extra settings
bus_run = mkdir -p $(1) && env LAYOUT_DIR=build/layout/$(2) BUS_DESIGN=$(2) BUS_DATABASE=$(3) BUS_OUT=$(1) $(4) \
	$(LAYOUT_TOOL) -no_init -exit -threads $(BUS_THREADS) scripts/bus_report.tcl > $(1)/bus_report.log 2>&1

bus_result = grep "^bus:" $(1)/bus_report.log || echo "bus: FAIL no result in $(1)/bus_report.log"

# The report must stop on a bus pin that the partitions do not have.
bus_self_test = \
	if $(call bus_run,$(1)/self_test,$(2),$(3),BUS_SELF_TEST=1); then \
	  echo "bus: self-test FAILED, the report passed with a wrong pin name"; exit 1; \
	fi; \
	if grep -q "^bus: FAIL read on u_lane0: no pin in_dat" $(1)/self_test/bus_report.log; then \
	  echo "bus: self-test passed, the wrong pin name stopped the report"; \
	else \
	  echo "bus: self-test FAILED, the report stopped for another reason"; \
	  grep "^bus:" $(1)/self_test/bus_report.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

bus-report:
	@$(call bus_run,$(BUS_DIR),wde_top,$(BUS_DATABASE)); status=$$?; \
	  $(call bus_result,$(BUS_DIR)); \
	  exit $$status

bus-report-self-test:
	@$(call bus_self_test,$(BUS_DIR),wde_top,$(BUS_DATABASE))

runs/wde_top_congestion.png: bus-report
	cp $(BUS_DIR)/wde_top_congestion.png $@

bus-picture: runs/wde_top_congestion.png

# ----------------------------------------------------------------------------
# Derivative wde8
# ----------------------------------------------------------------------------

bus-report-wde8:
	@$(call bus_run,$(BUS8_DIR),wde8_top,$(BUS8_DATABASE)); status=$$?; \
	  $(call bus_result,$(BUS8_DIR)); \
	  exit $$status

bus-report-self-test-wde8:
	@$(call bus_self_test,$(BUS8_DIR),wde8_top,$(BUS8_DATABASE))

.PHONY: bus-report bus-report-self-test bus-picture bus-report-wde8 bus-report-self-test-wde8

# ============================================================================
# bus.mk   Bus report and congestion map of the routed top
# ============================================================================

BUS_DIR      := build/bus
BUS_DATABASE ?= build/layout/wde_top/final.odb
BUS_THREADS  := 2

bus_run = mkdir -p $(1) && env LAYOUT_DIR=build/layout/wde_top BUS_DATABASE=$(BUS_DATABASE) BUS_OUT=$(1) $(2) \
	$(LAYOUT_TOOL) -no_init -exit -threads $(BUS_THREADS) scripts/bus_report.tcl > $(1)/bus_report.log 2>&1

bus-report:
	@$(call bus_run,$(BUS_DIR)); status=$$?; \
	  grep "^bus:" $(BUS_DIR)/bus_report.log || echo "bus: FAIL no result in $(BUS_DIR)/bus_report.log"; \
	  exit $$status

# The report must stop on a bus pin that the partitions do not have.
bus-report-self-test:
	@if $(call bus_run,$(BUS_DIR)/self_test,BUS_SELF_TEST=1); then \
	  echo "bus: self-test FAILED, the report passed with a wrong pin name"; exit 1; \
	fi; \
	if grep -q "^bus: FAIL read on u_lane0: no pin in_dat" $(BUS_DIR)/self_test/bus_report.log; then \
	  echo "bus: self-test passed, the wrong pin name stopped the report"; \
	else \
	  echo "bus: self-test FAILED, the report stopped for another reason"; \
	  grep "^bus:" $(BUS_DIR)/self_test/bus_report.log; exit 1; \
	fi

runs/wde_top_congestion.png: bus-report
	cp $(BUS_DIR)/wde_top_congestion.png $@

bus-picture: runs/wde_top_congestion.png

.PHONY: bus-report bus-report-self-test bus-picture

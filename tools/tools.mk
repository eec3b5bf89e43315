# ============================================================================
# tools.mk   Tool commands and the rules that run them
# ============================================================================

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The layout scripts keep to OpenROAD's commands; laypnr runs them, with the
# options of its own that the hook file sets.
LAYOUT_TOOL ?= $(LAYPNR)
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner Liberty of one threshold flavour (LVT, RVT or SLVT)
slow_libs = $(foreach vt,$(1),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
              $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= medium

# Late derate of the estimate on top of the SDC's, room for what layout loses
SYNTH_MARGIN ?= 0.05

SYNTH_VT_wde_lane  ?= LVT RVT
SYNTH_VT_wde_stage ?= LVT RVT
SYNTH_VT_wde_top   ?= LVT RVT
SYNTH_VT_wde8_lane ?= LVT RVT
SYNTH_VT_wde8_top  ?= LVT RVT

SYNTH_MACROS_wde_lane  := fakeregfile_128x64
SYNTH_MACROS_wde_stage := fakeram_256x64
SYNTH_MACROS_wde_top   :=
SYNTH_MACROS_wde8_lane := fakeregfile_128x64
SYNTH_MACROS_wde8_top  :=

SYNTH_BLACKBOXES_wde_top  := wde_lane wde_stage
SYNTH_BLACKBOXES_wde8_top := wde8_lane wde_stage

SYNTH_NETLISTS := $(foreach level,$(LEVELS),build/synth/$(level)/$(level).v)

# The stamp changes only when an input's content or a setting changes.
# synth_stamp and synth_run take the level and its source list.
synth_stamp = @mkdir -p $(@D); \
	{ sha256sum $(2) flow/sdc/$(1).sdc tools/synth.tcl tools/gate_scan_enable.py; \
	  echo "$(SYNTH_VT_$(1)) $(SYNTH_EFFORT) $(SYNTH_MARGIN) $(SYNTH_MACROS_$(1)) $(SYNTH_BLACKBOXES_$(1))"; \
	} > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth_run = env SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MARGIN=$(SYNTH_MARGIN) \
	    SYNTH_VT="$(SYNTH_VT_$(1))" SYNTH_MACROS="$(SYNTH_MACROS_$(1))" \
	    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_SDC=flow/sdc/$(1).sdc \
	    SYNTH_SOURCES="$(2)" \
	    $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	grep -h "FLOW-040\|FLOW-046\|SEQ-011" $(@D)/synth.log >> $(@D)/summary.txt; \
	python3 tools/gate_scan_enable.py $(@D)/$(1).mapped.v $@; \
	cat $(@D)/summary.txt

$(SYNTH_NETLISTS:.v=.inputs): build/synth/%.inputs: FORCE
	$(call synth_stamp,$(notdir $*),$(RTL_$(notdir $*)))

$(SYNTH_NETLISTS): build/synth/%.v: build/synth/%.inputs
	$(call synth_run,$(notdir $*),$(RTL_$(notdir $*)))

# A metal-only change's levels from its patched copy of the RTL, with the
# same script and settings as the layout's
ECO_SYNTH_NETLISTS := $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/synth/$(level)/$(level).v)

$(ECO_SYNTH_NETLISTS:.v=.inputs): $(ECO_DIR)/synth/%.inputs: FORCE $(ECO_SOURCES)
	$(call synth_stamp,$(notdir $*),$(ECO_RTL_$(notdir $*)))

$(ECO_SYNTH_NETLISTS): $(ECO_DIR)/synth/%.v: $(ECO_DIR)/synth/%.inputs
	$(call synth_run,$(notdir $*),$(ECO_RTL_$(notdir $*)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one level below.
EQ_ROOT = $(realpath build)/eq

EQ_CLOCKS_wde_lane  := core_clk
EQ_CLOCKS_wde_stage := core_clk
EQ_CLOCKS_wde_top   := core_clk fab_clk
EQ_CLOCKS_wde8_lane := core_clk
EQ_CLOCKS_wde8_top  := core_clk fab_clk
EQ_RESETS_wde_lane  := core_rst_n=0
EQ_RESETS_wde_stage := core_rst_n=0
EQ_RESETS_wde_top   := core_rst_n=0 fab_rst_n=0
EQ_RESETS_wde8_lane := core_rst_n=0
EQ_RESETS_wde8_top  := core_rst_n=0 fab_rst_n=0

# The newest of the synthesized netlist and the layout's netlists
eq_netlist = $(or $(EQ_NETLIST_$(1)),$(firstword $(shell ls -t build/synth/$(1)/$(1).v $(wildcard build/layout/$(1)/*.v) 2>/dev/null)))

EQ_RESULTS := $(foreach level,$(LEVELS),build/eq/$(level)/verdict)

# The hints of the level's synthesis guide every proof of it.
$(foreach level,$(LEVELS),$(eval build/eq/$(level)/inputs: build/synth/$(level)/$(level).v))

$(EQ_RESULTS:verdict=inputs): build/eq/%/inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call eq_netlist,$*) $(RTL_$*) tools/eq_job.py; echo "$(call eq_netlist,$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_RESULTS): build/eq/%/verdict: build/eq/%/inputs
	rm -rf $(EQ_ROOT)/$*/job && mkdir -p $(EQ_ROOT)/$*/job/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(call slow_libs,$(sort $(SYNTH_VT_$*) SLVT))) \
	    $(foreach macro,$(SYNTH_MACROS_$*),--lib $(ASAP7_LIB)/$(macro).lib) \
	    $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) --remove-port scan_out \
	    -o $(EQ_ROOT)/$*/job/in/ref.v --findings $(EQ_ROOT)/$*/job/in/ref.found $(RTL_$*) > $(EQ_ROOT)/$*/job/ref.log 2>&1
	cp -r build/synth/$*/hints $(EQ_ROOT)/$*/job/in/hints
	python3 tools/eq_job.py --top $* --netlist $(call eq_netlist,$*) --folder $(EQ_ROOT)/$*/job \
	    $(addprefix --lib ,$(call slow_libs,$(sort $(SYNTH_VT_$*) SLVT)) $(foreach macro,$(SYNTH_MACROS_$*),$(ASAP7_LIB)/$(macro).lib)) \
	    $(addprefix --clock ,$(EQ_CLOCKS_$*)) $(addprefix --reset ,$(EQ_RESETS_$*)) \
	    --constant scan_en=0 --remove-port scan_out --hints in/hints --threads $(THREADS)
	cd $(EQ_ROOT)/$*/job && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code
	@grep -h "Verdict" $(EQ_ROOT)/$*/job/run.log | tail -1 | sed 's/.*\[eqcheck\] //'
	@test "$$(cat $(EQ_ROOT)/$*/job/exit_code)" = 0
	echo "$(call eq_netlist,$*)" > $@

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Benches run in the simulator from each level's design description.
SIM_DESIGNS ?= $(wildcard designs/*.json design.json)

simulate:
	python3 tools/sim.py --simulator $(POPPY) --threads $(THREADS) --out build/sim $(SIM_DESIGNS)

.PHONY: simulate FORCE
FORCE:

# ----------------------------------------------------------------------------
# ECO patches
# ----------------------------------------------------------------------------

# A patch written against a base's nets, mapped onto the spare kinds alone
$(ECO_DIR)/patch/%.v: eco/%_patch.sv tools/patch_synth.tcl
	mkdir -p $(@D)
	env PATCH_OUT=$@ PATCH_TOP=$*_patch PATCH_SOURCE=$< PATCH_CELLS="$(SPARE_GATES)" \
	    $(GATESYN) tools/patch_synth.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

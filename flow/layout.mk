# ============================================================================
# layout.mk   Layout stages of the lane, staging buffer and top
# ============================================================================

# The place-and-route command is set with the other tools; any OpenROAD
# build runs these scripts. The thread count is fixed, because the placer
# repeats its result exactly only at the same count.
LAYOUT_TOOL    ?= openroad
PICTURE_TOOL   ?= openroad
LAYOUT_THREADS := 8

LAYOUT_LEVELS := wde_lane wde_stage wde_top
LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl)

LAYOUT_NETLIST_wde_lane  ?= build/synth/wde_lane/wde_lane.v
LAYOUT_NETLIST_wde_stage ?= build/synth/wde_stage/wde_stage.v
LAYOUT_NETLIST_wde_top   ?= build/synth/wde_top/wde_top.v

# The top is placed on the outlines and pins of its partitions.
PARTITION_VIEWS := build/layout/wde_lane/wde_lane.lef build/layout/wde_stage/wde_stage.lef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One stage of one level: its script reads the database of the stage before
# and writes its own, so a changed script restarts the flow from its stage.
run_layout = mkdir -p build/layout/$(1) && \
	env LAYOUT_DIR=build/layout/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=flow/sdc/$(1).sdc \
	$(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/$(1)/$(2).tcl \
	> build/layout/$(1)/$(2).log 2>&1 || { tail -30 build/layout/$(1)/$(2).log; exit 1; }

define layout_level
build/layout/$(1)/floorplan.odb: $(LAYOUT_NETLIST_$(1)) flow/sdc/$(1).sdc flow/$(1)/setup.tcl \
		flow/$(1)/floorplan.tcl $(LAYOUT_LIBRARY) $(if $(filter wde_top,$(1)),$(PARTITION_VIEWS))
	$$(call run_layout,$(1),floorplan)

build/layout/$(1)/place.odb: build/layout/$(1)/floorplan.odb flow/$(1)/place.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),place)

build/layout/$(1)/clock.odb: build/layout/$(1)/place.odb flow/$(1)/clock.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),clock)

build/layout/$(1)/route.odb: build/layout/$(1)/clock.odb flow/$(1)/route.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),route)

build/layout/$(1)/final.odb: build/layout/$(1)/route.odb flow/$(1)/eco.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),eco)

build/layout/$(1)/place.png: build/layout/$(1)/place.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LAYOUT_DIR=build/layout/$(1) \
	    DEF=build/layout/$(1)/place.def PICTURE=$$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > build/layout/$(1)/picture.log 2>&1

build/layout/$(1)/check_floorplan.log: build/layout/$(1)/place.odb scripts/check_floorplan.tcl
	@env LEVEL=$(1) FLOORPLAN_DEF=build/layout/$(1)/floorplan.def PLACED_DEF=build/layout/$(1)/place.def \
	    $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $$@.new 2>&1; \
	    status=$$$$?; grep -E "^(ok|FAIL) |check_floorplan" $$@.new; mv $$@.new $$@; exit $$$$status
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# A partition's floorplan writes its first abstract.
build/layout/wde_lane/wde_lane.lef:   build/layout/wde_lane/floorplan.odb
build/layout/wde_stage/wde_stage.lef: build/layout/wde_stage/floorplan.odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

layout_short = $(patsubst wde_%,%,$(1))

define layout_targets
floorplan-$(call layout_short,$(1)): build/layout/$(1)/floorplan.odb
place-$(call layout_short,$(1)):     build/layout/$(1)/place.odb build/layout/$(1)/place.png
clock-$(call layout_short,$(1)):     build/layout/$(1)/clock.odb
route-$(call layout_short,$(1)):     build/layout/$(1)/route.odb
eco-$(call layout_short,$(1)):       build/layout/$(1)/final.odb
check-floorplan-$(call layout_short,$(1)): build/layout/$(1)/check_floorplan.log
.PHONY: floorplan-$(call layout_short,$(1)) place-$(call layout_short,$(1)) clock-$(call layout_short,$(1)) \
        route-$(call layout_short,$(1)) eco-$(call layout_short,$(1)) check-floorplan-$(call layout_short,$(1))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_targets,$(level))))

# The checker must fail on a damaged copy of the placed lane.
check-floorplan-selftest: build/layout/wde_lane/place.odb scripts/check_floorplan.tcl
	@env SELF_TEST=1 LEVEL=wde_lane PLACED_DEF=build/layout/wde_lane/place.def \
	    $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > build/layout/wde_lane/check_selftest.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |self-test|Damaged" build/layout/wde_lane/check_selftest.log; exit $$status

place: place-lane place-stage place-top
check-floorplan: check-floorplan-lane check-floorplan-stage check-floorplan-top check-floorplan-selftest

# Early sign-off reads the placed DEF of each partition.
EARLY_INPUT_wde_lane  := build/layout/wde_lane/place.def
EARLY_INPUT_wde_stage := build/layout/wde_stage/place.def

build/layout/%/place.def: build/layout/%/place.odb ;

.PHONY: place check-floorplan check-floorplan-selftest

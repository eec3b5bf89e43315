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

# The eight-stream derivative: its own lane and top, on release 2.0's
# staging buffer
WDE8_LAYOUT_LEVELS := wde8_lane wde8_top

# Every level is laid out from the sources in rtl/. This layout is also the
# base that a later metal-only change (eco/eco.mk) starts from.
BASE_DIR := build/layout
LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl) $(LAYOUT_HOOKS)

LAYOUT_NETLIST_wde_lane  ?= build/synth/wde_lane/wde_lane.v
LAYOUT_NETLIST_wde_stage ?= build/synth/wde_stage/wde_stage.v
LAYOUT_NETLIST_wde_top   ?= build/synth/wde_top/wde_top.v
LAYOUT_NETLIST_wde8_lane ?= build/synth/wde8_lane/wde8_lane.v
LAYOUT_NETLIST_wde8_top  ?= build/synth/wde8_top/wde8_top.v

# The top is placed on the abstracts of its routed partitions and timed with
# their views, one Liberty file a corner.
PARTITIONS      := wde_lane wde_stage
VIEW_CORNERS    := slow typical fast
PARTITION_LEFS  := $(foreach level,$(PARTITIONS),$(BASE_DIR)/$(level)/$(level).lef)
PARTITION_LIBS  := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(BASE_DIR)/$(level)/$(level)_$(corner).lib))
PARTITION_VIEWS := $(PARTITION_LEFS) $(PARTITION_LIBS)

WDE8_PARTITIONS := wde8_lane wde_stage
WDE8_PARTITION_VIEWS := $(foreach level,$(WDE8_PARTITIONS),$(BASE_DIR)/$(level)/$(level).lef \
                          $(foreach corner,$(VIEW_CORNERS),$(BASE_DIR)/$(level)/$(level)_$(corner).lib))
PARTITION_VIEWS_wde_top  := $(PARTITION_VIEWS)
PARTITION_VIEWS_wde8_top := $(WDE8_PARTITION_VIEWS)

# GDS of the kit's cells, and the LEF files that the DEF is read with
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_GDS      := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_TOOL  ?= klayout

MACRO_LEFS_wde_lane  := $(KIT_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEFS_wde_stage := $(KIT_DIR)/lef/fakeram_256x64.lef
MACRO_LEFS_wde_top   := $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEFS)
MACRO_GDS_wde_top    := $(foreach level,$(PARTITIONS),$(BASE_DIR)/$(level)/final.gds)
MACRO_LEFS_wde8_lane := $(MACRO_LEFS_wde_lane)
MACRO_LEFS_wde8_top  := $(MACRO_LEFS_wde_top:$(BASE_DIR)/wde_lane/wde_lane.lef=$(BASE_DIR)/wde8_lane/wde8_lane.lef)
MACRO_GDS_wde8_top   := $(foreach level,$(WDE8_PARTITIONS),$(BASE_DIR)/$(level)/final.gds)

# The kit's macros have no layout and stay empty cells of the GDS.
EMPTY_CELLS := fake.*

# The top's GDS holds the partitions' own layouts as cells, and its script
# reads each cell of the kit or a via only once.
STREAM_SCRIPT_wde_lane  := flow/stream.py
STREAM_SCRIPT_wde_stage := flow/stream.py
STREAM_SCRIPT_wde_top   := flow/wde_top/stream.py
STREAM_SCRIPT_wde8_lane := flow/stream.py
STREAM_SCRIPT_wde8_top  := flow/wde_top/stream.py

# The spare pictures show the die and the M2 wires, with the islands marked
# over them.
SPARE_PICTURE_LAYERS := 235 20
SPARE_PICTURE_RESOLUTION_wde_lane  := 0.05
SPARE_PICTURE_RESOLUTION_wde_stage := 0.1
SPARE_PICTURE_RESOLUTION_wde_top   := 0.4
SPARE_PICTURE_RESOLUTION_wde8_lane := 0.05
SPARE_PICTURE_RESOLUTION_wde8_top  := 0.4

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One stage of one level: its script reads the database of the stage before
# and writes its own, so a changed script restarts the flow from its stage.
run_layout = mkdir -p $(BASE_DIR)/$(1) && \
	env LAYOUT_DIR=$(BASE_DIR)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=flow/sdc/$(1).sdc \
	$(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/$(1)/$(2).tcl \
	> $(BASE_DIR)/$(1)/$(2).log 2>&1 || { tail -30 $(BASE_DIR)/$(1)/$(2).log; exit 1; }

define layout_level
$(BASE_DIR)/$(1)/floorplan.odb: $(LAYOUT_NETLIST_$(1)) flow/sdc/$(1).sdc flow/$(1)/setup.tcl \
		flow/$(1)/floorplan.tcl $(LAYOUT_LIBRARY) $(PARTITION_VIEWS_$(1))
	$$(call run_layout,$(1),floorplan)

$(BASE_DIR)/$(1)/place.odb: $(BASE_DIR)/$(1)/floorplan.odb flow/$(1)/place.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),place)

$(BASE_DIR)/$(1)/clock.odb: $(BASE_DIR)/$(1)/place.odb flow/$(1)/clock.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),clock)

$(BASE_DIR)/$(1)/route.odb: $(BASE_DIR)/$(1)/clock.odb flow/$(1)/route.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),route)

$(BASE_DIR)/$(1)/final.odb: $(BASE_DIR)/$(1)/route.odb flow/$(1)/eco.tcl $(LAYOUT_LIBRARY)
	$$(call run_layout,$(1),eco)

$(BASE_DIR)/$(1)/final.gds: $(BASE_DIR)/$(1)/final.odb $(STREAM_SCRIPT_$(1)) $(MACRO_GDS_$(1))
	$(STREAM_TOOL) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(MACRO_LEFS_$(1))" -rd def_file=$(BASE_DIR)/$(1)/final.def \
	    -rd gds="$(KIT_GDS) $(MACRO_GDS_$(1))" -rd top=$(1) -rd empty='$(EMPTY_CELLS)' -rd out=$$@ \
	    -r $(STREAM_SCRIPT_$(1)) > $(BASE_DIR)/$(1)/stream.log 2>&1 || { tail -20 $(BASE_DIR)/$(1)/stream.log; exit 1; }

$(BASE_DIR)/$(1)/%.png: $(BASE_DIR)/$(1)/%.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LAYOUT_DIR=$(BASE_DIR)/$(1) \
	    DEF=$(BASE_DIR)/$(1)/$$*.def PICTURE=$$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(BASE_DIR)/$(1)/picture.log 2>&1

$(BASE_DIR)/$(1)/spares.png: $(BASE_DIR)/$(1)/final.gds flow/spare_picture.py
	$(STREAM_TOOL) -zz -rd gds=$(BASE_DIR)/$(1)/final.gds -rd def_file=$(BASE_DIR)/$(1)/final.def \
	    -rd lefs="$(KIT_LEFS) $(MACRO_LEFS_$(1))" -rd top=$(1) -rd keep="$(SPARE_PICTURE_LAYERS)" \
	    -rd resolution=$(SPARE_PICTURE_RESOLUTION_$(1)) -rd out=$$@ -r flow/spare_picture.py \
	    > $(BASE_DIR)/$(1)/spare_picture.log 2>&1 || { tail -20 $(BASE_DIR)/$(1)/spare_picture.log; exit 1; }

$(BASE_DIR)/$(1)/check_floorplan.log: $(BASE_DIR)/$(1)/place.odb scripts/check_floorplan.tcl
	@env LEVEL=$(1) FLOORPLAN_DEF=$(BASE_DIR)/$(1)/floorplan.def PLACED_DEF=$(BASE_DIR)/$(1)/place.def \
	    $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $$@.new 2>&1; \
	    status=$$$$?; grep -E "^(ok|FAIL) |check_floorplan" $$@.new; mv $$@.new $$@; exit $$$$status
endef

$(foreach level,$(LAYOUT_LEVELS) $(WDE8_LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Views of a routed partition, each corner in a session of its own
define partition_views
$(BASE_DIR)/$(1)/$(1)_%.lib: $(BASE_DIR)/$(1)/final.odb flow/views.tcl
	env LAYOUT_DIR=$(BASE_DIR)/$(1) LEVEL=$(1) CORNER=$$* SDC=flow/sdc/$(1).sdc \
	    $(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/views.tcl \
	    > $(BASE_DIR)/$(1)/views_$$*.log 2>&1 || { tail -30 $(BASE_DIR)/$(1)/views_$$*.log; exit 1; }

$(BASE_DIR)/$(1)/$(1).lef: $(BASE_DIR)/$(1)/$(1)_slow.lib ;
endef

$(foreach level,$(PARTITIONS) wde8_lane,$(eval $(call partition_views,$(level))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

layout_short = $(patsubst wde8_%,%8,$(patsubst wde_%,%,$(1)))

define layout_targets
floorplan-$(call layout_short,$(1)): $(BASE_DIR)/$(1)/floorplan.odb
place-$(call layout_short,$(1)):     $(BASE_DIR)/$(1)/place.odb $(BASE_DIR)/$(1)/place.png
clock-$(call layout_short,$(1)):     $(BASE_DIR)/$(1)/clock.odb
route-$(call layout_short,$(1)):     $(BASE_DIR)/$(1)/route.odb
eco-$(call layout_short,$(1)):       $(BASE_DIR)/$(1)/final.odb
gds-$(call layout_short,$(1)):       $(BASE_DIR)/$(1)/final.gds $(BASE_DIR)/$(1)/final.png $(BASE_DIR)/$(1)/spares.png
check-floorplan-$(call layout_short,$(1)): $(BASE_DIR)/$(1)/check_floorplan.log
.PHONY: floorplan-$(call layout_short,$(1)) place-$(call layout_short,$(1)) clock-$(call layout_short,$(1)) \
        route-$(call layout_short,$(1)) eco-$(call layout_short,$(1)) gds-$(call layout_short,$(1)) \
        check-floorplan-$(call layout_short,$(1))
endef

$(foreach level,$(LAYOUT_LEVELS) $(WDE8_LAYOUT_LEVELS),$(eval $(call layout_targets,$(level))))

# The checker must fail on a damaged copy of the placed lane.
check-floorplan-selftest: $(BASE_DIR)/wde_lane/place.odb scripts/check_floorplan.tcl
	@env SELF_TEST=1 LEVEL=wde_lane PLACED_DEF=$(BASE_DIR)/wde_lane/place.def \
	    $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(BASE_DIR)/wde_lane/check_selftest.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |self-test|Damaged" $(BASE_DIR)/wde_lane/check_selftest.log; exit $$status

place: place-lane place-stage place-top
views: $(PARTITION_VIEWS)
layout: gds-lane gds-stage $(PARTITION_VIEWS) place-top
check-floorplan: check-floorplan-lane check-floorplan-stage check-floorplan-top check-floorplan-selftest

# Early sign-off reads the placed DEF of each partition.
EARLY_INPUT_wde_lane  := $(BASE_DIR)/wde_lane/place.def
EARLY_INPUT_wde_stage := $(BASE_DIR)/wde_stage/place.def

$(BASE_DIR)/%/place.def: $(BASE_DIR)/%/place.odb ;
$(BASE_DIR)/%/final.def: $(BASE_DIR)/%/final.odb ;

.PHONY: place views layout check-floorplan check-floorplan-selftest

# Digest of every level's routed base and the partitions' views. Two
# rebuilds of one commit, each in a build folder of its own, must give the
# same file.
BASE_FILES := $(foreach level,$(LAYOUT_LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds,\
                $(BASE_DIR)/$(level)/$(file))) $(PARTITION_VIEWS)

base-digest: $(BASE_FILES)
	cd $(BASE_DIR) && sha256sum $(patsubst $(BASE_DIR)/%,%,$(BASE_FILES)) > base.sha256
	@cat $(BASE_DIR)/base.sha256

.PHONY: base-digest

# The same for the derivative's own levels and the lane's views
WDE8_FILES := $(foreach level,$(WDE8_LAYOUT_LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds,\
                $(BASE_DIR)/$(level)/$(file))) $(filter $(BASE_DIR)/wde8_lane/%,$(WDE8_PARTITION_VIEWS))

wde8-digest: $(WDE8_FILES)
	cd $(BASE_DIR) && sha256sum $(patsubst $(BASE_DIR)/%,%,$(WDE8_FILES)) > wde8.sha256
	@cat $(BASE_DIR)/wde8.sha256

.PHONY: wde8-digest

# The top's bump feed points in its sign-off file follow the M9 straps of
# its floorplan.
bumps: $(BASE_DIR)/wde_top/floorplan.odb scripts/layout_bumps.py
	python3 scripts/layout_bumps.py $(BASE_DIR)/wde_top/floorplan.def --update signoff/wde_top.toml > /dev/null

bumps-top8: $(BASE_DIR)/wde8_top/floorplan.odb scripts/layout_bumps.py
	python3 scripts/layout_bumps.py $(BASE_DIR)/wde8_top/floorplan.def --update signoff/wde8_top.toml > /dev/null

.PHONY: bumps bumps-top8

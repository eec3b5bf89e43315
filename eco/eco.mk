# ============================================================================
# eco.mk   Metal-only change on the routed layout's spare cells
# ============================================================================

# The stage takes the routed layout of build/layout as its base and writes
# the changed levels under build/eco/layout. It is not part of make signoff:
# it was last run for release 1.3, on release 1.2's base, and its patches
# for that release are in that release's commit. A later change writes
# eco/rtl.patch, eco/tb.patch and each level's eco/LEVEL_patch.sv and map.
ECO_OUT := $(ECO_DIR)/layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/stamp
eco-synth: $(ECO_SYNTH_NETLISTS)

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Patches on the spare cells
# ----------------------------------------------------------------------------

# Gates of one island's mix (flow/lib/database.tcl), flops and ties aside
SPARE_GATES := INVx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
               AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
               XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R

# Each patch is written against the base's nets, mapped onto the spare
# kinds and laid on the nearest free spares. The results are committed, so
# 'make eco-patches' is only needed after a change of the patch or its map.
eco-patches: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/patch/$(level).v)
	for level in $(ECO_LEVELS); do \
	  python3 flow/spare_patch.py --netlist $(BASE_DIR)/$$level/final.v --def $(BASE_DIR)/$$level/final.def \
	    --patch $(ECO_DIR)/patch/$$level.v --map eco/$${level}_patch.map \
	    --tcl eco/$${level}_spares.tcl --listing eco/$${level}_spares.txt > /dev/null || exit 1; \
	done

.PHONY: eco-patches

# ----------------------------------------------------------------------------
# Changed layouts
# ----------------------------------------------------------------------------

# The lane and the top are their bases with the patch's metal; the staging
# buffer is its base unchanged.
eco_run = mkdir -p $(ECO_OUT)/$(1) && \
	env LAYOUT_DIR=$(ECO_OUT)/$(1) BASE_LAYOUT=$(BASE_DIR)/$(1) PATCH=eco/$(1)_spares.tcl SDC=flow/sdc/$(1).sdc \
	$(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/$(1)/metal.tcl \
	> $(ECO_OUT)/$(1)/metal.log 2>&1 || { tail -30 $(ECO_OUT)/$(1)/metal.log; exit 1; }

$(ECO_OUT)/wde_lane/final.odb: $(BASE_DIR)/wde_lane/final.odb eco/wde_lane_spares.tcl flow/wde_lane/metal.tcl flow/metal.tcl $(LAYOUT_LIBRARY)
	$(call eco_run,wde_lane)

# The staging buffer's files are its base's
STAGE_FILES := final.odb final.def final.v final.spef final.gds wde_stage.lef \
               $(foreach corner,$(VIEW_CORNERS),wde_stage_$(corner).lib)

$(addprefix $(ECO_OUT)/wde_stage/,$(STAGE_FILES)): $(ECO_OUT)/wde_stage/%: $(BASE_DIR)/wde_stage/%
	mkdir -p $(@D) && cp $< $@

# The start of the staging buffer's [frozen] check
$(BASE_DIR)/wde_stage/frozen_start.odb: $(BASE_DIR)/wde_stage/final.odb flow/base_database.tcl
	env MACRO_LEFS="$(MACRO_LEFS_wde_stage)" BASE_DEF=$(BASE_DIR)/wde_stage/final.def OUT_DB=$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/base_database.tcl > $(BASE_DIR)/wde_stage/base_database.log 2>&1 \
	    || { tail -20 $(BASE_DIR)/wde_stage/base_database.log; exit 1; }

ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/wde_lane/wde_lane_$(corner).lib) \
             $(ECO_OUT)/wde_lane/wde_lane.lef \
             $(addprefix $(ECO_OUT)/wde_stage/,$(STAGE_FILES))

$(ECO_OUT)/wde_top/final.odb: $(BASE_DIR)/wde_top/final.odb eco/wde_top_spares.tcl flow/wde_top/metal.tcl flow/metal.tcl \
		$(LAYOUT_LIBRARY) $(ECO_VIEWS)
	$(call eco_run,wde_top)

$(ECO_OUT)/%/final.def: $(ECO_OUT)/%/final.odb ;
$(ECO_OUT)/wde_lane/final.v $(ECO_OUT)/wde_lane/final.spef: $(ECO_OUT)/wde_lane/final.odb ;
$(ECO_OUT)/wde_top/final.v $(ECO_OUT)/wde_top/final.spef: $(ECO_OUT)/wde_top/final.odb ;

# Views of the changed lane, each corner in a session of its own. Its LEF
# must come out as the base's.
$(ECO_OUT)/wde_lane/wde_lane_%.lib: $(ECO_OUT)/wde_lane/final.odb flow/views.tcl
	env LAYOUT_DIR=$(ECO_OUT)/wde_lane LEVEL=wde_lane CORNER=$* SDC=flow/sdc/wde_lane.sdc \
	    $(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/views.tcl \
	    > $(ECO_OUT)/wde_lane/views_$*.log 2>&1 || { tail -30 $(ECO_OUT)/wde_lane/views_$*.log; exit 1; }

$(ECO_OUT)/wde_lane/wde_lane.lef: $(ECO_OUT)/wde_lane/wde_lane_slow.lib
	cmp $@ $(BASE_DIR)/wde_lane/wde_lane.lef

# GDS and pictures, as for the base
ECO_GDS_wde_top := $(ECO_OUT)/wde_lane/final.gds $(ECO_OUT)/wde_stage/final.gds

define eco_gds
$(ECO_OUT)/$(1)/final.gds: $(ECO_OUT)/$(1)/final.odb $(STREAM_SCRIPT_$(1)) $(ECO_GDS_$(1))
	$(STREAM_TOOL) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(subst $(BASE_DIR)/,$(ECO_OUT)/,$(MACRO_LEFS_$(1)))" -rd def_file=$(ECO_OUT)/$(1)/final.def \
	    -rd gds="$(KIT_GDS) $(ECO_GDS_$(1))" -rd top=$(1) -rd empty='$(EMPTY_CELLS)' -rd out=$$@ \
	    -r $(STREAM_SCRIPT_$(1)) > $(ECO_OUT)/$(1)/stream.log 2>&1 || { tail -20 $(ECO_OUT)/$(1)/stream.log; exit 1; }

$(ECO_OUT)/$(1)/final.png: $(ECO_OUT)/$(1)/final.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LAYOUT_DIR=$(ECO_OUT)/$(1) \
	    DEF=$(ECO_OUT)/$(1)/final.def PICTURE=$$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(ECO_OUT)/$(1)/picture.log 2>&1

$(ECO_OUT)/$(1)/spares.png: $(ECO_OUT)/$(1)/final.gds flow/spare_picture.py
	$(STREAM_TOOL) -zz -rd gds=$(ECO_OUT)/$(1)/final.gds -rd def_file=$(ECO_OUT)/$(1)/final.def \
	    -rd lefs="$(KIT_LEFS) $(subst $(BASE_DIR)/,$(ECO_OUT)/,$(MACRO_LEFS_$(1)))" -rd top=$(1) \
	    -rd keep="$(SPARE_PICTURE_LAYERS)" -rd resolution=$(SPARE_PICTURE_RESOLUTION_$(1)) -rd out=$$@ \
	    -r flow/spare_picture.py > $(ECO_OUT)/$(1)/spare_picture.log 2>&1 || { tail -20 $(ECO_OUT)/$(1)/spare_picture.log; exit 1; }
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_gds,$(level))))

metal-lane: $(ECO_OUT)/wde_lane/final.gds $(ECO_OUT)/wde_lane/final.png $(ECO_OUT)/wde_lane/spares.png $(ECO_VIEWS)
metal-stage: $(addprefix $(ECO_OUT)/wde_stage/,$(STAGE_FILES)) $(BASE_DIR)/wde_stage/frozen_start.odb
metal-top: $(ECO_OUT)/wde_top/final.gds $(ECO_OUT)/wde_top/final.png $(ECO_OUT)/wde_top/spares.png

# The change of each level on the base
metal-layout: metal-lane metal-stage metal-top

.PHONY: metal-lane metal-stage metal-top metal-layout

# Digest of the changed layouts and views, as the base's. The staging
# buffer's lines must equal the base's.
ECO_FILES := $(foreach level,$(LAYOUT_LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds,\
               $(ECO_OUT)/$(level)/$(file))) \
             $(foreach level,$(PARTITIONS),$(ECO_OUT)/$(level)/$(level).lef \
               $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/$(level)/$(level)_$(corner).lib))

metal-digest: $(ECO_FILES) base-digest
	cd $(ECO_OUT) && sha256sum $(patsubst $(ECO_OUT)/%,%,$(ECO_FILES)) > eco.sha256
	@cat $(ECO_OUT)/eco.sha256
	@grep wde_stage/ $(ECO_OUT)/eco.sha256 | sort > $(ECO_OUT)/eco_stage.sha256
	@grep wde_stage/ $(BASE_DIR)/base.sha256 | sort | cmp -s - $(ECO_OUT)/eco_stage.sha256 \
	    && echo "the staging buffer's files equal the base's" \
	    || { echo "the staging buffer's files differ from the base's"; exit 1; }

.PHONY: metal-digest

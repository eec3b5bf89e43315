# ============================================================================
# eco.mk   Release 1.3 metal-only ECO on the release 1.2 base
# ============================================================================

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
# Layouts of release 1.3
# ----------------------------------------------------------------------------

# The lane and the top are their bases with the patch's metal; the staging
# buffer is its base unchanged.
eco_run = mkdir -p build/layout/$(1) && \
	env LAYOUT_DIR=build/layout/$(1) BASE_LAYOUT=$(BASE_DIR)/$(1) PATCH=eco/$(1)_spares.tcl SDC=flow/sdc/$(1).sdc \
	$(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/$(1)/metal.tcl \
	> build/layout/$(1)/metal.log 2>&1 || { tail -30 build/layout/$(1)/metal.log; exit 1; }

build/layout/wde_lane/final.odb: $(BASE_DIR)/wde_lane/final.odb eco/wde_lane_spares.tcl flow/wde_lane/metal.tcl flow/metal.tcl $(LAYOUT_LIBRARY)
	$(call eco_run,wde_lane)

# The staging buffer's files are its base's
STAGE_FILES := final.odb final.def final.v final.spef final.gds wde_stage.lef \
               $(foreach corner,$(VIEW_CORNERS),wde_stage_$(corner).lib)

$(addprefix build/layout/wde_stage/,$(STAGE_FILES)): build/layout/wde_stage/%: $(BASE_DIR)/wde_stage/%
	mkdir -p $(@D) && cp $< $@

# The start of the staging buffer's [frozen] check
$(BASE_DIR)/wde_stage/frozen_start.odb: $(BASE_DIR)/wde_stage/final.odb flow/base_database.tcl
	env MACRO_LEFS="$(MACRO_LEFS_wde_stage)" BASE_DEF=$(BASE_DIR)/wde_stage/final.def OUT_DB=$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/base_database.tcl > $(BASE_DIR)/wde_stage/base_database.log 2>&1 \
	    || { tail -20 $(BASE_DIR)/wde_stage/base_database.log; exit 1; }

ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/layout/wde_lane/wde_lane_$(corner).lib) \
             build/layout/wde_lane/wde_lane.lef \
             $(addprefix build/layout/wde_stage/,$(STAGE_FILES))

build/layout/wde_top/final.odb: $(BASE_DIR)/wde_top/final.odb eco/wde_top_spares.tcl flow/wde_top/metal.tcl flow/metal.tcl \
		$(LAYOUT_LIBRARY) $(ECO_VIEWS)
	$(call eco_run,wde_top)

build/layout/%/final.def: build/layout/%/final.odb ;
build/layout/wde_lane/final.v build/layout/wde_lane/final.spef: build/layout/wde_lane/final.odb ;
build/layout/wde_top/final.v build/layout/wde_top/final.spef: build/layout/wde_top/final.odb ;

# Views of the changed lane, each corner in a session of its own. Its LEF
# must come out as the base's.
build/layout/wde_lane/wde_lane_%.lib: build/layout/wde_lane/final.odb flow/views.tcl
	env LAYOUT_DIR=build/layout/wde_lane LEVEL=wde_lane CORNER=$* SDC=flow/sdc/wde_lane.sdc \
	    $(LAYOUT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) flow/views.tcl \
	    > build/layout/wde_lane/views_$*.log 2>&1 || { tail -30 build/layout/wde_lane/views_$*.log; exit 1; }

build/layout/wde_lane/wde_lane.lef: build/layout/wde_lane/wde_lane_slow.lib
	cmp $@ $(BASE_DIR)/wde_lane/wde_lane.lef

# GDS and pictures, as for the base
ECO_GDS_wde_top := build/layout/wde_lane/final.gds build/layout/wde_stage/final.gds

define eco_gds
build/layout/$(1)/final.gds: build/layout/$(1)/final.odb $(STREAM_SCRIPT_$(1)) $(ECO_GDS_$(1))
	$(STREAM_TOOL) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(subst $(BASE_DIR)/,build/layout/,$(MACRO_LEFS_$(1)))" -rd def_file=build/layout/$(1)/final.def \
	    -rd gds="$(KIT_GDS) $(ECO_GDS_$(1))" -rd top=$(1) -rd empty='$(EMPTY_CELLS)' -rd out=$$@ \
	    -r $(STREAM_SCRIPT_$(1)) > build/layout/$(1)/stream.log 2>&1 || { tail -20 build/layout/$(1)/stream.log; exit 1; }

build/layout/$(1)/final.png: build/layout/$(1)/final.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LAYOUT_DIR=build/layout/$(1) \
	    DEF=build/layout/$(1)/final.def PICTURE=$$@ \
	    $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > build/layout/$(1)/picture.log 2>&1

build/layout/$(1)/spares.png: build/layout/$(1)/final.gds flow/spare_picture.py
	$(STREAM_TOOL) -zz -rd gds=build/layout/$(1)/final.gds -rd def_file=build/layout/$(1)/final.def \
	    -rd lefs="$(KIT_LEFS) $(subst $(BASE_DIR)/,build/layout/,$(MACRO_LEFS_$(1)))" -rd top=$(1) \
	    -rd keep="$(SPARE_PICTURE_LAYERS)" -rd resolution=$(SPARE_PICTURE_RESOLUTION_$(1)) -rd out=$$@ \
	    -r flow/spare_picture.py > build/layout/$(1)/spare_picture.log 2>&1 || { tail -20 build/layout/$(1)/spare_picture.log; exit 1; }
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_gds,$(level))))

eco-lane: build/layout/wde_lane/final.gds build/layout/wde_lane/final.png build/layout/wde_lane/spares.png $(ECO_VIEWS)
eco-stage: $(addprefix build/layout/wde_stage/,$(STAGE_FILES)) $(BASE_DIR)/wde_stage/frozen_start.odb
eco-top: build/layout/wde_top/final.gds build/layout/wde_top/final.png build/layout/wde_top/spares.png

# Release 1.3: the base, then the change of each level
eco-layout: eco-lane eco-stage eco-top

.PHONY: eco-lane eco-stage eco-top eco-layout

# Digest of release 1.3's layouts and views, as the base's. The staging
# buffer's lines must equal the base's.
ECO_FILES := $(foreach level,$(LAYOUT_LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds,\
               build/layout/$(level)/$(file))) \
             $(foreach level,$(PARTITIONS),build/layout/$(level)/$(level).lef \
               $(foreach corner,$(VIEW_CORNERS),build/layout/$(level)/$(level)_$(corner).lib))

eco-digest: $(ECO_FILES) base-digest
	cd build/layout && sha256sum $(patsubst build/layout/%,%,$(ECO_FILES)) > eco.sha256
	@cat build/layout/eco.sha256
	@grep wde_stage/ build/layout/eco.sha256 | sort > build/layout/eco_stage.sha256
	@grep wde_stage/ $(BASE_DIR)/base.sha256 | sort | cmp -s - build/layout/eco_stage.sha256 \
	    && echo "the staging buffer's files equal the base's" \
	    || { echo "the staging buffer's files differ from the base's"; exit 1; }

.PHONY: eco-digest

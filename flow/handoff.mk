# ============================================================================
# handoff.mk   Hand-off views of both products' levels
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  := wde_lane wde_stage wde_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 4

# The derivative's views stand in a folder of their own. Its staging buffer
# is release 2.0's, and its views are copies of release 2.0's hand-off files.
WDE8_HANDOFF_DIR    := $(HANDOFF_DIR)/wde8
WDE8_HANDOFF_WORK   := $(WDE8_HANDOFF_DIR)/work
WDE8_HANDOFF_LEVELS := wde8_lane wde_stage wde8_top

handoff_session = $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS)

# Every file that chip integration receives for one level, in one folder
handoff_files = $(addprefix $(2)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_FILES      := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(HANDOFF_DIR)))
WDE8_HANDOFF_FILES := $(foreach level,$(WDE8_HANDOFF_LEVELS),$(call handoff_files,$(level),$(WDE8_HANDOFF_DIR)))

# The eco stage writes the netlist and parasitics beside the final database.
build/layout/%/final.v:    build/layout/%/final.odb ;
build/layout/%/final.spef: build/layout/%/final.odb ;

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints of every level
# ----------------------------------------------------------------------------

# A top's constraints resolve against its partitions' views.
HANDOFF_TIMING_wde_top  := $(PARTITION_LIBS)
HANDOFF_TIMING_wde8_top := $(filter %.lib,$(WDE8_PARTITION_VIEWS))

# Level, hand-off folder, work folder
define handoff_level
$(2)/$(1)/$(1).gds: build/layout/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)/$(1).v: build/layout/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so the three corners' files are
# the same extraction.
$(2)/$(1)/$(1)_%.spef: build/layout/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)/$(1)_%.sdc: build/layout/$(1)/final.odb build/layout/$(1)/final.spef flow/sdc/$(1).sdc \
		flow/handoff_sdc.tcl flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(HANDOFF_TIMING_$(1))
	@mkdir -p $$(@D) $(3)/$(1)
	env LAYOUT_DIR=build/layout/$(1) LEVEL=$(1) SIGNOFF_MODE=$$* SDC=flow/sdc/$(1).sdc OUT=$$@ \
	    $(handoff_session) flow/handoff_sdc.tcl > $(3)/$(1)/sdc_$$*.log 2>&1 \
	    || { tail -30 $(3)/$(1)/sdc_$$*.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_DIR),$(HANDOFF_WORK))))
$(foreach level,$(WDE8_LAYOUT_LEVELS),$(eval $(call handoff_level,$(level),$(WDE8_HANDOFF_DIR),$(WDE8_HANDOFF_WORK))))

# ----------------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------------

# The partitions' views are the ones that the top was built and timed with.
define handoff_partition
$(2)/$(1)/$(1).lef: build/layout/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)/$(1)_%.lib: build/layout/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition,$(level),$(HANDOFF_DIR))))
$(eval $(call handoff_partition,wde8_lane,$(WDE8_HANDOFF_DIR)))

# A top's views, each corner in a session of its own
define handoff_top
$(2)/$(1)/$(1)_%.lib: build/layout/$(1)/final.odb build/layout/$(1)/final.spef \
		flow/sdc/$(1).sdc flow/handoff_views.tcl flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(HANDOFF_TIMING_$(1))
	@mkdir -p $$(@D) $(3)/$(1)
	env LAYOUT_DIR=build/layout/$(1) LEVEL=$(1) HANDOFF_DIR=$$(@D) WORK_DIR=$(3)/$(1) \
	    CORNER=$$* SIGNOFF_MODE=func SDC=flow/sdc/$(1).sdc \
	    $(handoff_session) flow/handoff_views.tcl > $(3)/$(1)/views_$$*.log 2>&1 \
	    || { tail -30 $(3)/$(1)/views_$$*.log; rm -f $$@; exit 1; }

$(2)/$(1)/$(1).lef: $(2)/$(1)/$(1)_slow.lib ;
endef

$(eval $(call handoff_top,wde_top,$(HANDOFF_DIR),$(HANDOFF_WORK)))
$(eval $(call handoff_top,wde8_top,$(WDE8_HANDOFF_DIR),$(WDE8_HANDOFF_WORK)))

# The derivative's staging buffer
$(WDE8_HANDOFF_DIR)/wde_stage/%: $(HANDOFF_DIR)/wde_stage/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_FILES)

handoff-wde8: $(WDE8_HANDOFF_FILES)

# Each LEF against its routed database, and each Liberty model against the
# level's own timing of its worst interface paths
handoff_check = python3 scripts/check_handoff.py --timer "$(handoff_session)" \
	--handoff $(1) --out $(1)/check

check-handoff: handoff
	$(call handoff_check,$(HANDOFF_DIR)) --levels "$(HANDOFF_LEVELS)" --corners "$(HANDOFF_CORNERS)" \
	    --modes "$(HANDOFF_MODES)"

# The derivative's staging buffer files must equal release 2.0's byte for
# byte before its levels are checked as release 2.0's are.
WDE8_STAGE_REFERENCE := $(HANDOFF_DIR)/wde_stage

check-handoff-wde8: handoff-wde8
	@for file in $(notdir $(call handoff_files,wde_stage,$(WDE8_HANDOFF_DIR))); do \
	  cmp $(WDE8_STAGE_REFERENCE)/$$file $(WDE8_HANDOFF_DIR)/wde_stage/$$file \
	    || { echo "check_handoff: FAIL wde_stage/$$file differs from $(WDE8_STAGE_REFERENCE)"; exit 1; }; \
	done; \
	echo "check_handoff: wde_stage, $(words $(call handoff_files,wde_stage,.)) files equal to $(WDE8_STAGE_REFERENCE)"
	$(call handoff_check,$(WDE8_HANDOFF_DIR)) --levels "$(WDE8_HANDOFF_LEVELS)" --corners "$(HANDOFF_CORNERS)" \
	    --modes "$(HANDOFF_MODES)"

# The same check must fail on a damaged copy of the lane's views.
check-handoff-selftest: $(call handoff_files,wde_lane,$(HANDOFF_DIR))
	$(call handoff_check,$(HANDOFF_DIR)) --levels wde_lane --corners slow --modes "$(HANDOFF_MODES)" --self-test

check-handoff-selftest-wde8: $(call handoff_files,wde8_lane,$(WDE8_HANDOFF_DIR))
	$(call handoff_check,$(WDE8_HANDOFF_DIR)) --levels wde8_lane --corners slow --modes "$(HANDOFF_MODES)" --self-test

.PHONY: handoff handoff-wde8 check-handoff check-handoff-wde8 check-handoff-selftest check-handoff-selftest-wde8

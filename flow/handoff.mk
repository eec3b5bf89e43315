# ============================================================================
# handoff.mk   Hand-off views of the lane, staging buffer and top
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  := wde_lane wde_stage wde_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 4

handoff_session = $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS)

# Every file that chip integration receives for one level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# The eco stage writes the netlist and parasitics beside the final database.
build/layout/%/final.v:    build/layout/%/final.odb ;
build/layout/%/final.spef: build/layout/%/final.odb ;

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints of every level
# ----------------------------------------------------------------------------

# The top's constraints resolve against the partitions' views.
HANDOFF_TIMING_wde_top := $(PARTITION_LIBS)

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/layout/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: build/layout/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so the three corners' files are
# the same extraction.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: build/layout/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: build/layout/$(1)/final.odb build/layout/$(1)/final.spef flow/sdc/$(1).sdc \
		flow/handoff_sdc.tcl flow/$(1)/setup.tcl $(LAYOUT_LIBRARY) $(HANDOFF_TIMING_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	env LAYOUT_DIR=build/layout/$(1) LEVEL=$(1) SIGNOFF_MODE=$$* SDC=flow/sdc/$(1).sdc OUT=$$@ \
	    $(handoff_session) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/sdc_$$*.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------------

# The partitions' views are the ones that the top was built and timed with.
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef: build/layout/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: build/layout/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition,$(level))))

# The top's views, each corner in a session of its own
$(HANDOFF_DIR)/wde_top/wde_top_%.lib: build/layout/wde_top/final.odb build/layout/wde_top/final.spef \
		flow/sdc/wde_top.sdc flow/handoff_views.tcl flow/wde_top/setup.tcl $(LAYOUT_LIBRARY) $(PARTITION_LIBS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/wde_top
	env LAYOUT_DIR=build/layout/wde_top HANDOFF_DIR=$(@D) WORK_DIR=$(HANDOFF_WORK)/wde_top \
	    CORNER=$* SIGNOFF_MODE=func SDC=flow/sdc/wde_top.sdc \
	    $(handoff_session) flow/handoff_views.tcl > $(HANDOFF_WORK)/wde_top/views_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/wde_top/views_$*.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/wde_top/wde_top.lef: $(HANDOFF_DIR)/wde_top/wde_top_slow.lib ;

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_FILES)

# Each LEF against its routed database, and each Liberty model against the
# level's own timing of its worst interface paths
HANDOFF_CHECK := python3 scripts/check_handoff.py --timer "$(handoff_session)" \
	--handoff $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check

check-handoff: handoff
	$(HANDOFF_CHECK) --levels "$(HANDOFF_LEVELS)" --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)"

# The same check must fail on a damaged copy of the lane's views.
check-handoff-selftest: $(call handoff_files,wde_lane)
	$(HANDOFF_CHECK) --levels wde_lane --corners slow --modes "$(HANDOFF_MODES)" --self-test

.PHONY: handoff check-handoff check-handoff-selftest

# ============================================================================
# handoff.mk : handoff views of the lane and the top
# ============================================================================

BUILD ?= build

# Design data to hand off, and where the views go
HANDOFF_BUILD      ?= $(BUILD)
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_LANE_DB    ?= $(HANDOFF_BUILD)/csc_lane/6_final.odb
HANDOFF_LANE_GDS   ?= $(HANDOFF_BUILD)/csc_lane/6_final.gds
HANDOFF_LANE_VIEWS ?= $(HANDOFF_BUILD)/csc_lane/views
HANDOFF_TOP_DB     ?= $(HANDOFF_BUILD)/csc/6_final.odb
HANDOFF_TOP_GDS    ?= $(HANDOFF_BUILD)/csc/6_final.gds
HANDOFF_TOP_VIEWS  ?= $(HANDOFF_BUILD)/csc/views
COMMITTED_VIEWS    ?= views
HANDOFF_SELFTEST   ?= $(BUILD)/selftest/handoff

HANDOFF_LEVELS  := csc_lane csc
HANDOFF_CORNERS := slow typical fast

# Settings, database, layout and flow views of each level
HANDOFF_CONFIG_csc_lane := flow/csc_lane.mk
HANDOFF_CONFIG_csc      := flow/top/csc.mk
HANDOFF_DB_csc_lane      = $(HANDOFF_LANE_DB)
HANDOFF_DB_csc           = $(HANDOFF_TOP_DB)
HANDOFF_GDS_csc_lane     = $(HANDOFF_LANE_GDS)
HANDOFF_GDS_csc          = $(HANDOFF_TOP_GDS)
HANDOFF_VIEWS_csc_lane   = $(HANDOFF_LANE_VIEWS)
HANDOFF_VIEWS_csc        = $(HANDOFF_TOP_VIEWS)
HANDOFF_BLOCKS_csc      := csc_lane
HANDOFF_MODES_csc_lane  := $(basename $(notdir $(wildcard constraints/csc_lane/*.sdc)))
HANDOFF_MODES_csc       := $(basename $(notdir $(wildcard constraints/csc/*.sdc)))

# The lane's timing models of the corner, read by the top's sessions
HANDOFF_LANE_LIBS = $(HANDOFF)/csc_lane/csc_lane_CORNER.lib

# level(stem): csc_lane of the stem csc_lane/csc_lane_slow
handoff_level = $(patsubst %/,%,$(dir $(1)))

# Views of one level, each beside the others in $(HANDOFF)/LEVEL
handoff_views = $(1).gds $(1).lef $(1).v $(1)_logic.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES_$(1)),$(1)_$(mode).sdc)
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_views,$(level))))

# Views committed beside the sources: abstracts and timing models
HANDOFF_COMMITTED := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(level).lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)))

.SECONDEXPANSION:
.PHONY: handoff handoff-lane handoff-top handoff-commit-views handoff-selftest
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef.raw) \
            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/csc/csc_$(corner).lib.raw)

handoff: $(HANDOFF)/manifest.rst

# The committed views of one level, which sign-off's rebuilt check compares
handoff-lane: $(addprefix $(HANDOFF)/,$(filter csc_lane/%,$(HANDOFF_COMMITTED)))
handoff-top:  $(addprefix $(HANDOFF)/,$(filter csc/%,$(HANDOFF_COMMITTED)))

# ============================================================================
# Layout: the flow's final GDS, with its fill and taps
# ============================================================================

$(HANDOFF)/%.gds: $$(HANDOFF_GDS_$$(notdir $$*)) scripts/handoff/gds.py
	@mkdir -p $(@D)/logs
	HANDOFF_GDS_SOURCE=$< HANDOFF_GDS=$@ HANDOFF_DESIGN=$(notdir $*) HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(notdir $*))" \
	    klayout -zz -r scripts/handoff/gds.py > $(@D)/logs/gds.log 2>&1 || (tail -3 $(@D)/logs/gds.log; exit 1)

# ============================================================================
# Abstract and netlists with and without the physical cells
# ============================================================================

$(HANDOFF)/%.lef.raw: $$(HANDOFF_DB_$$(notdir $$*)) scripts/handoff/views.tcl flow/settings.tcl
	@mkdir -p $(@D)/logs
	FLOW_CONFIG=$(HANDOFF_CONFIG_$(notdir $*)) HANDOFF_DIR=$(@D) HANDOFF_DB=$< \
	    $(OPENROAD) -log $(@D)/logs/views.log scripts/handoff/views.tcl

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_logic.v): \
    $(HANDOFF)/%.v: $$(HANDOFF)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*).lef.raw

# The generator is named in each committed view's first line
$(HANDOFF)/%.lef: $(HANDOFF)/%.lef.raw scripts/handoff/stamp.py
	python3 scripts/handoff/stamp.py $< $@ scripts/handoff/views.tcl

# ============================================================================
# Timing models a corner each: the lane's from its flow, the top's here
# ============================================================================

$(HANDOFF)/csc_lane/csc_lane_%.lib: $(HANDOFF_LANE_VIEWS)/csc_lane_%.lib scripts/handoff/stamp.py
	@mkdir -p $(@D)
	python3 scripts/handoff/stamp.py $< $@ flow/views.tcl

$(HANDOFF)/csc/csc_%.lib.raw: $(HANDOFF_TOP_DB) $(HANDOFF)/csc/csc_%.spef $(HANDOFF)/csc_lane/csc_lane_%.lib \
                             scripts/handoff/model.tcl flow/settings.tcl $(SDC_csc)
	@mkdir -p $(@D)/logs
	FLOW_CONFIG=$(HANDOFF_CONFIG_csc) CORNER=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) LANE_LIB=$(word 3,$^) \
	HANDOFF_LIB=$@ $(OPENROAD) -log $(@D)/logs/model_$*.log scripts/handoff/model.tcl

$(HANDOFF)/csc/csc_%.lib: $(HANDOFF)/csc/csc_%.lib.raw scripts/handoff/stamp.py
	python3 scripts/handoff/stamp.py $< $@ scripts/handoff/model.tcl

# ============================================================================
# Parasitics a corner each, as the flow extracted them
# ============================================================================

$(HANDOFF)/%.spef: $$(HANDOFF_VIEWS_$$(call handoff_level,$$*))/$$(notdir $$*).spef
	@mkdir -p $(@D)
	cp $< $@

# The lane's flow writes its SPEF in the session of its timing model
$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/csc_lane/views/csc_lane_$(corner).spef): \
    %.spef: %.lib

# ============================================================================
# Constraints of each mode, written whole on the final layout
# ============================================================================

$(HANDOFF)/%.sdc: $$(HANDOFF_DB_$$(call handoff_level,$$*)) \
                  $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF)/$$(call handoff_level,$$*)/$$(call handoff_level,$$*)_$$(corner).spef) \
                  $$(if $$(filter csc,$$(call handoff_level,$$*)),$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF)/csc_lane/csc_lane_$$(corner).lib)) \
                  $$(wildcard constraints/$$(call handoff_level,$$*)/*) scripts/handoff/sdc.tcl flow/settings.tcl
	@mkdir -p $(@D)/logs
	FLOW_CONFIG=$(HANDOFF_CONFIG_$(call handoff_level,$*)) HANDOFF_DB=$< \
	HANDOFF_SPEF=$(@D)/$(call handoff_level,$*)_CORNER.spef \
	$(if $(filter csc,$(call handoff_level,$*)),LANE_LIBS=$(HANDOFF_LANE_LIBS)) \
	MODE_SDC=constraints/$(call handoff_level,$*)/$(patsubst $(call handoff_level,$*)_%,%,$(notdir $*)).sdc \
	HANDOFF_SDC=$@ $(OPENROAD) -log $(@D)/logs/sdc_$(notdir $*).log scripts/handoff/sdc.tcl

# ============================================================================
# Manifest: every view with its size, checksum and the commit
# ============================================================================

# Written on every run, since the commit may have moved
$(HANDOFF)/manifest.rst: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/handoff/manifest.py FORCE
	python3 scripts/handoff/manifest.py --handoff $(HANDOFF) --source $(HANDOFF_BUILD) --output $@ $(HANDOFF_VIEWS)

FORCE:

# ============================================================================
# Abstracts, timing models and manifest into the repository
# ============================================================================

handoff-commit-views: $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) $(HANDOFF)/manifest.rst
	@for view in $(HANDOFF_COMMITTED); do \
	    mkdir -p $(COMMITTED_VIEWS)/$$(dirname $$view); \
	    cp $(HANDOFF)/$$view $(COMMITTED_VIEWS)/$$view; \
	done
	cp $(HANDOFF)/manifest.rst $(COMMITTED_VIEWS)/manifest.rst
	@echo "handoff: $(words $(HANDOFF_COMMITTED)) views and the manifest in $(COMMITTED_VIEWS)"

# ============================================================================
# Self-test: a layout without fill and an empty view are refused
# ============================================================================

# handoff_fails(name, command, pattern)
handoff_fails = @mkdir -p $(HANDOFF_SELFTEST); \
	if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	    echo "handoff passed its bad case $(1)"; exit 1; \
	fi; \
	if ! grep -q "HANDOFF FAILED: $(3)" $(HANDOFF_SELFTEST)/$(1).log; then \
	    tail -3 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff failed its bad case $(1) for another reason"; exit 1; \
	fi; \
	echo "handoff rejects $(1)"

handoff-selftest: $(HANDOFF_LANE_GDS)
	@mkdir -p $(HANDOFF_SELFTEST)
	HANDOFF_GDS_SOURCE=$< HANDOFF_GDS=$(HANDOFF_SELFTEST)/no_fill.gds HANDOFF_DESIGN=csc_lane \
	    klayout -zz -r tests/cases/gds_no_fill.py > $(HANDOFF_SELFTEST)/gds_no_fill_make.log 2>&1
	$(call handoff_fails,gds_no_fill,HANDOFF_GDS_SOURCE=$(HANDOFF_SELFTEST)/no_fill.gds \
	    HANDOFF_GDS=$(HANDOFF_SELFTEST)/handoff.gds HANDOFF_DESIGN=csc_lane \
	    klayout -zz -r scripts/handoff/gds.py,csc_lane in .* has no FILLER cell)
	@mkdir -p $(HANDOFF_SELFTEST)/empty/csc_lane
	@: > $(HANDOFF_SELFTEST)/empty/csc_lane/csc_lane.lef
	$(call handoff_fails,empty_view,python3 scripts/handoff/manifest.py --handoff $(HANDOFF_SELFTEST)/empty \
	    --source $(HANDOFF_SELFTEST)/empty --output $(HANDOFF_SELFTEST)/manifest.rst \
	    csc_lane/csc_lane.lef,csc_lane/csc_lane.lef is empty)

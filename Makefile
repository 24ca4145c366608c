# ============================================================================
# Makefile : Marbach-CSC implementation flow
# ============================================================================

NUM_THREADS ?= 4
BUILD       ?= build
SUM         := $(BUILD)/.sums

YOSYS           := TMPDIR=/tmp yosys -q
OPENROAD        := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(NUM_THREADS)

RTL_csc_lane := $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
SDC_csc_lane := $(wildcard constraints/csc_lane/*)

# Tool environment of one stage: level settings, build folder, threads
STAGE_ENV = FLOW_CONFIG=flow/$*.mk OUT_DIR=$(BUILD)/$* NUM_THREADS=$(NUM_THREADS)

# Stages rerun when the content of an input changes, not its time
sums = $(addprefix $(SUM)/,$(addsuffix .md5,$(1)))

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PRECIOUS: $(SUM)/%.md5
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane scan-stitch-lane cts-lane \
        global-route-lane route-lane eco-lane eco-route-lane final-lane views-lane images-lane check-lane clean-lane \
        check-floorplan-selftest vectors check-vectors check-model model ci signoff

$(SUM)/%.md5: %
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ============================================================================
# Levels
# ============================================================================

synth-lane:     $(BUILD)/csc_lane/1_synth.v
floorplan-lane: $(BUILD)/csc_lane/2_floorplan.odb
pdn-lane:       $(BUILD)/csc_lane/3_pdn.odb
scan-lane:      $(BUILD)/csc_lane/4_1_scan.odb
place-lane:     $(BUILD)/csc_lane/4_place.odb
scan-stitch-lane: $(BUILD)/csc_lane/4_2_stitch.odb
cts-lane:       $(BUILD)/csc_lane/5_cts.odb
global-route-lane: $(BUILD)/csc_lane/6_1_grt.odb
route-lane:     $(BUILD)/csc_lane/6_2_route.odb
eco-lane:       $(BUILD)/csc_lane/6_3_eco_grt.odb
eco-route-lane: $(BUILD)/csc_lane/6_3_eco.odb
final-lane:     $(BUILD)/csc_lane/6_final.odb $(BUILD)/csc_lane/6_final.gds
views-lane:     $(foreach corner,slow typical fast,$(BUILD)/csc_lane/views/csc_lane_$(corner).lib)
images-lane:    runs/images/csc_lane_place.png runs/images/csc_lane_final.png

check-lane: $(BUILD)/csc_lane/4_place.odb
	FLOW_CONFIG=flow/csc_lane.mk $(OPENROAD_PYTHON) scripts/check_floorplan.py $<

# The check must fail on a lane whose SRAM is moved off the grid, and on
# the outline of 2.24:1
check-floorplan-selftest: $(BUILD)/csc_lane/4_place.odb
	@mkdir -p $(BUILD)/selftest
	$(OPENROAD_PYTHON) tests/cases/floorplan_off_grid.py $< $(BUILD)/selftest/off_grid.odb
	@if FLOW_CONFIG=flow/csc_lane.mk $(OPENROAD_PYTHON) scripts/check_floorplan.py \
	    $(BUILD)/selftest/off_grid.odb > $(BUILD)/selftest/off_grid.log 2>&1; then \
	    echo "floorplan check passed a lane with an SRAM off its grid"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAILED" $(BUILD)/selftest/off_grid.log
	@grep -q "off the grid" $(BUILD)/selftest/off_grid.log
	@echo "floorplan check rejects the off-grid SRAM"
	$(OPENROAD_PYTHON) tests/cases/floorplan_tall.py $< $(BUILD)/selftest/tall.odb
	@if FLOW_CONFIG=flow/csc_lane.mk $(OPENROAD_PYTHON) scripts/check_floorplan.py \
	    $(BUILD)/selftest/tall.odb > $(BUILD)/selftest/tall.log 2>&1; then \
	    echo "floorplan check passed a lane of 2.24:1"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAILED" $(BUILD)/selftest/tall.log
	@grep -q "aspect 2.24:1 is outside 1.55 to 1.65" $(BUILD)/selftest/tall.log
	@echo "floorplan check rejects the 2.24:1 outline"

clean-lane:
	rm -rf $(BUILD)/csc_lane

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/%/1_synth.v: $$(call sums,$$(RTL_$$*) flow/synth.tcl flow/settings.tcl flow/$$*.mk)
	@mkdir -p $(@D)/logs
	$(STAGE_ENV) RTL_FILES="$(RTL_$*)" $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl

# ============================================================================
# Floorplan: outline, rows, tracks, macros, pins
# ============================================================================

$(BUILD)/%/2_floorplan.odb: $$(call sums,$(BUILD)/$$*/1_synth.v flow/floorplan.py flow/settings.py flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD_PYTHON) -log $(@D)/logs/2_floorplan.log flow/floorplan.py

# ============================================================================
# Power grid: tapcells, rails and straps
# ============================================================================

$(BUILD)/%/3_pdn.odb: $$(call sums,$(BUILD)/$$*/2_floorplan.odb flow/pdn.tcl flow/settings.tcl flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/3_pdn.log flow/pdn.tcl

# ============================================================================
# Scan flops in place of DFFHQN
# ============================================================================

$(BUILD)/%/4_1_scan.odb: $$(call sums,$(BUILD)/$$*/3_pdn.odb flow/scan_swap.py flow/settings.py flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD_PYTHON) -log $(@D)/logs/4_1_scan.log flow/scan_swap.py

# ============================================================================
# Placement: global, repair, detailed, placed timing
# ============================================================================

$(BUILD)/%/4_place.odb: $$(call sums,$(BUILD)/$$*/4_1_scan.odb flow/place.tcl flow/report.tcl flow/common.tcl flow/settings.tcl flow/$$*.mk $$(SDC_$$*))
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/4_place.log flow/place.tcl
	$(STAGE_ENV) STAGE=4_place $(OPENROAD) -log $(@D)/logs/4_place_report.log flow/report.tcl

# ============================================================================
# Scan chains stitched by placement
# ============================================================================

$(BUILD)/%/4_2_stitch.odb: $$(call sums,$(BUILD)/$$*/4_place.odb flow/scan_stitch.py flow/settings.py flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD_PYTHON) -log $(@D)/logs/4_2_stitch.log flow/scan_stitch.py

# ============================================================================
# Clock tree and repair at both corners
# ============================================================================

$(BUILD)/%/5_cts.odb: $$(call sums,$(BUILD)/$$*/4_2_stitch.odb flow/cts.tcl flow/corners.tcl flow/common.tcl flow/settings.tcl flow/$$*.mk $$(SDC_$$*))
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/5_cts.log flow/cts.tcl

# ============================================================================
# Routing: global with antennas and repair, then detailed
# ============================================================================

$(BUILD)/%/6_1_grt.odb: $$(call sums,$(BUILD)/$$*/5_cts.odb flow/global_route.tcl flow/corners.tcl flow/common.tcl flow/settings.tcl flow/$$*.mk $$(SDC_$$*))
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/6_1_grt.log flow/global_route.tcl

$(BUILD)/%/6_2_route.odb: $$(call sums,$(BUILD)/$$*/6_1_grt.odb flow/detail_route.tcl flow/settings.tcl flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/6_2_route.log flow/detail_route.tcl

# ============================================================================
# ECO on the routed database: port buffers, slew, setup and hold
# ============================================================================

$(BUILD)/%/6_3_eco_grt.odb: $$(call sums,$(BUILD)/$$*/6_2_route.odb flow/eco.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl flow/settings.tcl flow/$$*.mk $$(SDC_$$*))
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/6_3_eco_grt.log flow/eco.tcl

$(BUILD)/%/6_3_eco.odb: $$(call sums,$(BUILD)/$$*/6_3_eco_grt.odb flow/eco_route.tcl flow/settings.tcl flow/$$*.mk)
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/6_3_eco.log flow/eco_route.tcl

# ============================================================================
# Fill, final database and DEF, GDS
# ============================================================================

$(BUILD)/%/6_final.odb: $$(call sums,$(BUILD)/$$*/6_3_eco.odb flow/final.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl flow/settings.tcl flow/$$*.mk $$(SDC_$$*))
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/logs/6_final.log flow/final.tcl

$(BUILD)/%/6_final.gds: $$(call sums,$(BUILD)/$$*/6_final.odb flow/gds.py flow/settings.py)
	$(STAGE_ENV) klayout -zz -r flow/gds.py > $(@D)/logs/6_final_gds.log 2>&1 || (tail $(@D)/logs/6_final_gds.log; exit 1)

# ============================================================================
# Views for the top: abstract, timing models a corner each, netlist, SPEF
# ============================================================================

$(BUILD)/csc_lane/views/csc_lane_%.lib: $(call sums,$(BUILD)/csc_lane/6_final.odb flow/views.tcl flow/lane_model.tcl flow/extract.tcl flow/settings.tcl flow/csc_lane.mk $(SDC_csc_lane))
	@mkdir -p $(@D)
	FLOW_CONFIG=flow/csc_lane.mk OUT_DIR=$(BUILD)/csc_lane NUM_THREADS=$(NUM_THREADS) CORNER=$* \
	    $(OPENROAD) -log $(@D)/csc_lane_$*.log flow/views.tcl

# ============================================================================
# Pictures of the placed and the final lane
# ============================================================================

$(BUILD)/csc_lane/4_place.def: $(call sums,$(BUILD)/csc_lane/4_place.odb flow/write_def.tcl)
	FLOW_CONFIG=flow/csc_lane.mk OUT_DIR=$(BUILD)/csc_lane STAGE=4_place $(OPENROAD) flow/write_def.tcl > /dev/null

runs/images/csc_lane_place.png: $(BUILD)/csc_lane/4_place.def flow/image.py
	@mkdir -p $(@D)
	FLOW_CONFIG=flow/csc_lane.mk IMAGE_SOURCE=$< IMAGE_FILE=$@ IMAGE_LAYERS="1000 1001" klayout -zz -r flow/image.py

runs/images/csc_lane_final.png: $(BUILD)/csc_lane/6_final.gds flow/image.py
	@mkdir -p $(@D)
	FLOW_CONFIG=flow/csc_lane.mk IMAGE_SOURCE=$< IMAGE_FILE=$@ klayout -zz -r flow/image.py

# ============================================================================
# Top level
# ============================================================================

include flow/top.mk
include scripts/checks.mk
include scripts/sim.mk
include scripts/maps.mk
include scripts/handoff.mk
include scripts/images.mk

# ============================================================================
# Reference model, vectors and protocol models
# ============================================================================

check-model:
	python3 model/test_model.py

# Murphi models of the metadata cache, outside CI (several minutes)
model:
	$(MAKE) -C formal model BUILD=$(abspath $(BUILD))/formal

# Vectors are generated; the committed files must equal a fresh run
vectors:
	python3 model/make_vectors.py --out tests/cases

check-vectors:
	python3 model/make_vectors.py --check

# ============================================================================
# Landing checks (the README's test command)
# ============================================================================

ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, the sign-off runs and own checks
signoff:
	bash scripts/signoff.sh

# ============================================================================
# images.mk : pictures of the final layouts and clock trees
# ============================================================================

BUILD ?= build

IMAGE_LANE_DB  ?= $(BUILD)/csc_lane/6_final.odb
IMAGE_TOP_DB   ?= $(BUILD)/csc/6_final.odb
IMAGE_TOP_GDS  ?= $(BUILD)/csc/6_final.gds
IMAGE_MARKS    ?= $(BUILD)/images
IMAGE_DB_csc_lane = $(IMAGE_LANE_DB)
IMAGE_DB_csc      = $(IMAGE_TOP_DB)

IMAGES_HANDOFF := runs/images/csc_layout.png runs/images/csc_lane_units.png \
                  runs/images/csc_clock_tree.png runs/images/csc_lane_clock_tree.png

.SECONDEXPANSION:
.PHONY: images-handoff

images-handoff: $(IMAGES_HANDOFF)

# The top from its GDS, the lanes' layout drawn in, every macro outlined
runs/images/csc_layout.png: $(IMAGE_TOP_GDS) scripts/images/layout.py
	@mkdir -p $(@D)
	FLOW_CONFIG=flow/top/csc.mk IMAGE_SOURCE=$< IMAGE_FILE=$@ IMAGE_BLOCKS=csc_lane klayout -zz -r scripts/images/layout.py

# Marks from the final databases: the lane's cells by unit, each level's
# clock nets and buffers
$(IMAGE_MARKS)/csc_lane_units.txt: $(IMAGE_LANE_DB) scripts/images/units.py $(RTL_csc_lane)
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/images/units.py $< $@ rtl/lane/csc_lane.sv $(RTL_csc_lane)

$(IMAGE_MARKS)/%_clock_tree.txt: $$(IMAGE_DB_$$*) scripts/images/clock.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/images/clock.py $< $@

$(filter-out runs/images/csc_layout.png,$(IMAGES_HANDOFF)): runs/images/%.png: $(IMAGE_MARKS)/%.txt scripts/images/draw.py
	@mkdir -p $(@D)
	IMAGE_MARKS=$< IMAGE_FILE=$@ klayout -zz -r scripts/images/draw.py

# ============================================================================
# maps.mk : chain, pin and unit area maps from the layouts
# ============================================================================

BUILD ?= build

MAP_RUN         ?= T17 (lane L17)
MAP_DIR         ?= $(BUILD)/maps
MAP_SELFTEST    ?= $(BUILD)/selftest/maps
MAP_TOP_ODB     ?= $(BUILD)/csc/6_final.odb
MAP_LANE_ODB    ?= $(BUILD)/csc_lane/6_final.odb
MAP_TOP_CHAINS  ?= $(BUILD)/csc/reports/scan_chains.txt
MAP_LANE_CHAINS ?= $(BUILD)/csc_lane/reports/scan_chains.txt
MAP_BUMPS       ?= $(BUILD)/csc/reports/bumps.toml
MAP_TOP_SYNTH   ?= $(BUILD)/csc/1_synth.v
MAP_LANE_SYNTH  ?= $(BUILD)/csc_lane/1_synth.v
MAP_SIGNOFF     ?= $(wildcard $(BUILD)/signoff/csc_lane/report.json $(BUILD)/signoff/csc/report.json)

MAP_PYTHON := openroad -python -no_splash -exit -threads 2
comma := ,

# chain_map(top database, output), pin_map(top database, output), unit_area(lane netlist, output)
chain_map = $(MAP_PYTHON) scripts/maps/chain_map.py --top-db $(1) --lane-db $(MAP_LANE_ODB) \
	--top-chains $(MAP_TOP_CHAINS) --lane-chains $(MAP_LANE_CHAINS) --run "$(MAP_RUN)" --out $(2)
pin_map = $(MAP_PYTHON) scripts/maps/pin_map.py --top-db $(1) --lane-db $(MAP_LANE_ODB) \
	--bumps $(MAP_BUMPS) --run "$(MAP_RUN)" --out $(2)
unit_area = python3 scripts/maps/unit_area.py --lane $(1) --top $(MAP_TOP_SYNTH) \
	--lane-rtl rtl/lane/csc_lane.sv --top-rtl rtl/top/csc.sv --run "$(MAP_RUN)" --out $(2) \
	$(if $(MAP_SIGNOFF),--signoff $(MAP_SIGNOFF))

.PHONY: maps check-maps check-maps-selftest chain-map check-chain-map check-chain-map-selftest \
        pin-map check-pin-map check-pin-map-selftest unit-area check-unit-area check-unit-area-selftest

maps: chain-map pin-map unit-area
check-maps: check-chain-map check-pin-map check-unit-area
check-maps-selftest: check-chain-map-selftest check-pin-map-selftest check-unit-area-selftest

# ============================================================================
# Maps into the build folder
# ============================================================================

chain-map:
	@mkdir -p $(MAP_DIR)
	$(call chain_map,$(MAP_TOP_ODB),$(MAP_DIR)/chain_map.rst) > $(MAP_DIR)/chain_map.log 2>&1 \
	    || { tail -3 $(MAP_DIR)/chain_map.log; exit 1; }
	@grep "^chain map:" $(MAP_DIR)/chain_map.log

pin-map:
	@mkdir -p $(MAP_DIR)
	$(call pin_map,$(MAP_TOP_ODB),$(MAP_DIR)/pin_map.rst) > $(MAP_DIR)/pin_map.log 2>&1 \
	    || { tail -3 $(MAP_DIR)/pin_map.log; exit 1; }
	@grep "^pin map:" $(MAP_DIR)/pin_map.log

unit-area:
	@mkdir -p $(MAP_DIR)
	$(call unit_area,$(MAP_LANE_SYNTH),$(MAP_DIR)/unit_area.rst)

# ============================================================================
# Checks: the committed documents equal a fresh run
# ============================================================================

check-chain-map: chain-map
	python3 scripts/maps/compare.py doc/chain_map.rst $(MAP_DIR)/chain_map.rst

check-pin-map: pin-map
	python3 scripts/maps/compare.py doc/pin_map.rst $(MAP_DIR)/pin_map.rst

check-unit-area: unit-area
	python3 scripts/maps/compare.py doc/unit_area.rst $(MAP_DIR)/unit_area.rst

# ============================================================================
# Self-tests: each check must fail on its bad input with the expected line
# ============================================================================

# map_expect_fail(check, bad input, log, command, expected line)
map_expect_fail = @mkdir -p $(MAP_SELFTEST); \
	if ( $(4) ) > $(3) 2>&1; then \
	    echo "$(1) passed $(2)"; exit 1; \
	fi; \
	if ! grep -qxF "$(strip $(5))" $(3); then \
	    tail -5 $(3); echo "$(1) failed $(2) without the line: $(strip $(5))"; exit 1; \
	fi; \
	echo "$(1) rejects $(2)"

# map_changed(check, fresh map, row pattern): the map with one figure of the
# row changed must differ at that row's line
define map_changed
python3 tests/cases/map_changed.py $(MAP_SELFTEST)/$(2) $(MAP_SELFTEST)/changed_$(2) '$(3)' \
    > $(MAP_SELFTEST)/changed_$(2).line
$(call map_expect_fail,$(1),changed_$(2),$(MAP_SELFTEST)/changed_$(2).log,python3 scripts/maps/compare.py \
    $(MAP_SELFTEST)/changed_$(2) $(MAP_SELFTEST)/$(2),MAP CHECK FAILED: $(MAP_SELFTEST)/changed_$(2) differs \
from $(MAP_SELFTEST)/$(2) at line $$(cat $(MAP_SELFTEST)/changed_$(2).line))
endef

check-chain-map-selftest:
	@mkdir -p $(MAP_SELFTEST)
	$(call chain_map,$(MAP_TOP_ODB),$(MAP_SELFTEST)/chain_map.rst) > $(MAP_SELFTEST)/chain_map.log 2>&1
	$(call map_changed,check-chain-map,chain_map.rst,^3 +scan_in\[3\] )
	$(call map_expect_fail,chain-map,a missing top database,$(MAP_SELFTEST)/chain_map_missing.log,\
	    $(call chain_map,$(MAP_SELFTEST)/missing.odb,$(MAP_SELFTEST)/chain_map_missing.rst),\
	    CHAIN MAP FAILED: no database $(MAP_SELFTEST)/missing.odb)

check-pin-map-selftest:
	@mkdir -p $(MAP_SELFTEST)
	$(call pin_map,$(MAP_TOP_ODB),$(MAP_SELFTEST)/pin_map.rst) > $(MAP_SELFTEST)/pin_map.log 2>&1
	$(call map_changed,check-pin-map,pin_map.rst,^west +M4 +sec_ready )
	$(call map_expect_fail,pin-map,a missing top database,$(MAP_SELFTEST)/pin_map_missing.log,\
	    $(call pin_map,$(MAP_SELFTEST)/missing.odb,$(MAP_SELFTEST)/pin_map_missing.rst),\
	    PIN MAP FAILED: no database $(MAP_SELFTEST)/missing.odb)

check-unit-area-selftest:
	@mkdir -p $(MAP_SELFTEST)
	$(call unit_area,$(MAP_LANE_SYNTH),$(MAP_SELFTEST)/unit_area.rst) > $(MAP_SELFTEST)/unit_area.log 2>&1
	$(call map_changed,check-unit-area,unit_area.rst,^u_predictor )
	$(call map_expect_fail,unit-area,a missing lane netlist,$(MAP_SELFTEST)/unit_area_missing.log,\
	    $(call unit_area,$(MAP_SELFTEST)/missing.v,$(MAP_SELFTEST)/unit_area_missing.rst),\
	    UNIT AREA FAILED: no netlist $(MAP_SELFTEST)/missing.v)
	$(call map_expect_fail,unit-area,a sign-off report of 1 cell,$(MAP_SELFTEST)/unit_area_signoff.log,\
	    $(call unit_area,$(MAP_LANE_SYNTH),$(MAP_SELFTEST)/unit_area_signoff.rst) --signoff tests/cases/unit_area_signoff.json,\
	    UNIT AREA FAILED: csc_lane: $$(sed -n 's/^unit area: lane \([0-9]*\) cells.*/\1/p' $(MAP_SELFTEST)/unit_area.log) \
cells counted$(comma) sign-off's synth_cells is 1 (tests/cases/unit_area_signoff.json))

# ============================================================================
# flat.mk : flat timing of the top with its four lanes
# ============================================================================

BUILD       ?= build
FLAT_DIR    ?= $(BUILD)/flat
FLAT_CORNERS ?= slow fast
FLAT_MODES  ?= func bist shift capture tap
FLAT_THREADS ?= 4
FLAT_UNANNOTATED_LIMIT ?= 50

# Final databases and their views; a top before routing passes TOP_SPEF=none
TOP_DIR     ?= $(BUILD)/csc
LANE_DIR    ?= $(BUILD)/csc_lane
TOP_NETLIST ?= $(TOP_DIR)/views/csc.v
LANE_NETLIST ?= $(LANE_DIR)/views/csc_lane.v
TOP_SPEF    ?= $(TOP_DIR)/views/csc_$$corner.spef
LANE_SPEF   ?= $(LANE_DIR)/views/csc_lane_$$corner.spef

FLAT_ENV = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_THREADS=$(FLAT_THREADS) \
           $(foreach corner,$(FLAT_CORNERS),FLAT_TOP_SPEF_$(corner)=$(subst $$corner,$(corner),$(TOP_SPEF)) \
                                            FLAT_LANE_SPEF_$(corner)=$(subst $$corner,$(corner),$(LANE_SPEF)))

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	$(FLAT_ENV) bash scripts/flat_timing.sh $(FLAT_DIR) "$(FLAT_CORNERS)" "$(FLAT_MODES)"

# ============================================================================
# Self-test: each bad input must stop the run
# ============================================================================

SELFTEST_DIR := $(FLAT_DIR)/selftest

flat-timing-selftest:
	@mkdir -p $(SELFTEST_DIR)/sdc
	@sed 's/u_lane3 (/u_lane9 (/' $(TOP_NETLIST) > $(SELFTEST_DIR)/no_lane3.v
	@head -40 $(subst $$corner,slow,$(LANE_SPEF)) | sed 's/^\*DESIGN .*/*DESIGN "csc_tile"/' > $(SELFTEST_DIR)/other.spef
	@sed 's/set_case_analysis 0 \[get_ports test_mode\]/set_case_analysis 2 [get_ports test_mode]/' \
	    constraints/csc/func.sdc > $(SELFTEST_DIR)/sdc/func.sdc
	@mkdir -p $(SELFTEST_DIR)/sdc_slew
	@cp constraints/csc/*.sdc $(SELFTEST_DIR)/sdc_slew/
	@echo "set_max_transition 20 [current_design]" >> $(SELFTEST_DIR)/sdc_slew/func.sdc
	@run() { name=$$1; reason=$$2; shift 2; \
	    if env $(FLAT_ENV) "$$@" bash scripts/flat_timing.sh $(SELFTEST_DIR)/$$name slow func \
	        > $(SELFTEST_DIR)/$$name.log 2>&1; then \
	        echo "flat timing passed with $$name"; exit 1; fi; \
	    grep -q "FLAT ERROR: .*$$reason" $(SELFTEST_DIR)/$$name/flat_summary.txt || \
	        { echo "flat timing failed without '$$reason' for $$name"; exit 1; }; \
	    echo "flat timing rejects $$name: $$(grep -m1 "FLAT ERROR: .*$$reason" $(SELFTEST_DIR)/$$name/flat_summary.txt)"; }; \
	run wrong_spef "holds design" FLAT_LANE_SPEF_slow=$(SELFTEST_DIR)/other.spef && \
	run missing_spef "missing input" FLAT_LANE_SPEF_slow=$(SELFTEST_DIR)/absent.spef && \
	run missing_lane "no instance u_lane3" FLAT_TOP_NETLIST=$(SELFTEST_DIR)/no_lane3.v && \
	run sdc_error "func.sdc" FLAT_SDC_DIR=$(SELFTEST_DIR)/sdc && \
	run slew_limit "pins over the max_slew limit" FLAT_SDC_DIR=$(SELFTEST_DIR)/sdc_slew

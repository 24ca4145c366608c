# ============================================================================
# checks.mk : own physical checks of the lane and the top
# ============================================================================

LANE_ODB      ?= $(BUILD)/csc_lane/6_final.odb
LANE_CHAINS   ?= $(BUILD)/csc_lane/reports/scan_chains.txt
TOP_ODB       ?= $(firstword $(wildcard $(BUILD)/csc/6_final.odb) $(BUILD)/csc/4_place.odb)
TOP_CHAINS    ?= $(BUILD)/csc/reports/scan_chains.txt
LANE_SPEF     ?= $(BUILD)/signoff/csc_lane/parasitics/TT.spef
LANE_WORKLOAD ?= $(BUILD)/signoff/csc_lane/activity/activity.tcl
LANE_IDLE     ?=
LANE_BIST     ?=
CHECK_SCRATCH ?= $(BUILD)/selftest/checks

CHECK_TCL = FLOW_CONFIG=$(1) CHECK_ARGS="$(2)" $(OPENROAD)

OWN_CHECKS := chain_balance scan_wiring utilization channel slvt_share idle_power peak_power clock_slew

.PHONY: own-checks own-checks-selftest $(foreach check,$(OWN_CHECKS),check-$(check) check-$(check)-selftest) \
        check-chain_balance-lane check-chain_balance-top check-scan_wiring-lane check-scan_wiring-top \
        check-clock_slew-lane check-clock_slew-top

# ============================================================================
# Checks, each level
# ============================================================================

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; done; exit $$status

check-chain_balance: check-chain_balance-lane check-chain_balance-top

check-chain_balance-lane:
	python3 scripts/checks/chain_balance.py $(LANE_CHAINS)

check-chain_balance-top:
	python3 scripts/checks/chain_balance.py $(TOP_CHAINS)

check-scan_wiring: check-scan_wiring-lane check-scan_wiring-top

check-scan_wiring-lane:
	$(OPENROAD_PYTHON) scripts/checks/scan_wiring.py $(LANE_ODB)

check-scan_wiring-top:
	$(OPENROAD_PYTHON) scripts/checks/scan_wiring.py $(TOP_ODB)

check-utilization:
	$(OPENROAD_PYTHON) scripts/checks/utilization.py $(LANE_ODB) flow/csc_lane.mk

check-channel:
	$(OPENROAD_PYTHON) scripts/checks/channel.py $(TOP_ODB) flow/top/csc.mk

check-slvt_share:
	$(OPENROAD_PYTHON) scripts/checks/slvt_share.py $(LANE_ODB) $(TOP_ODB)

check-idle_power:
	$(call CHECK_TCL,flow/csc_lane.mk,idle_power $(LANE_ODB) $(LANE_SPEF) constraints/csc_lane/func.sdc \
	    $(LANE_WORKLOAD) $(LANE_IDLE)) scripts/checks/power.tcl

check-peak_power:
	$(call CHECK_TCL,flow/csc_lane.mk,peak_power $(LANE_ODB) $(LANE_SPEF) constraints/csc_lane/func.sdc \
	    $(LANE_WORKLOAD) $(LANE_BIST)) scripts/checks/power.tcl

check-clock_slew: check-clock_slew-lane check-clock_slew-top

check-clock_slew-lane:
	$(call CHECK_TCL,flow/csc_lane.mk,$(LANE_ODB) constraints/csc_lane/func.sdc) scripts/checks/clock_slew.tcl

check-clock_slew-top:
	$(call CHECK_TCL,flow/top/csc.mk,$(TOP_ODB) constraints/csc/func.sdc) scripts/checks/clock_slew.tcl

# ============================================================================
# Self-tests: each check must fail on its bad case with the expected line
# ============================================================================

# expect_fail(name, log, command, pattern)
expect_fail = @mkdir -p $(CHECK_SCRATCH); \
	if $(3) > $(CHECK_SCRATCH)/$(2).log 2>&1; then \
	    echo "$(1) passed its bad case $(2)"; exit 1; \
	fi; \
	grep -q "CHECK $(1) FAIL.*$(4)" $(CHECK_SCRATCH)/$(2).log || (tail -3 $(CHECK_SCRATCH)/$(2).log; exit 1); \
	echo "$(1) rejects $(2)"

own-checks-selftest: $(foreach check,$(OWN_CHECKS),check-$(check)-selftest)

check-chain_balance-selftest:
	$(call expect_fail,chain_balance,chains_unbalanced,python3 scripts/checks/chain_balance.py \
	    tests/cases/chains_unbalanced.txt,below the longest)

check-scan_wiring-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/scan_wiring_dominant.py $(LANE_ODB) $(CHECK_SCRATCH)/scan_dominant.odb
	$(call expect_fail,scan_wiring,scan_dominant,$(OPENROAD_PYTHON) scripts/checks/scan_wiring.py \
	    $(CHECK_SCRATCH)/scan_dominant.odb,scan-only nets)

check-utilization-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/utilization_crowded.py $(LANE_ODB) $(CHECK_SCRATCH)/crowded.odb
	$(call expect_fail,utilization,crowded,$(OPENROAD_PYTHON) scripts/checks/utilization.py \
	    $(CHECK_SCRATCH)/crowded.odb flow/csc_lane.mk,um2 of cells)

check-channel-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/channel_wide.py $(TOP_ODB) $(CHECK_SCRATCH)/channel_wide.odb
	$(call expect_fail,channel,channel_wide,$(OPENROAD_PYTHON) scripts/checks/channel.py \
	    $(CHECK_SCRATCH)/channel_wide.odb flow/top/csc.mk,um widest)

check-slvt_share-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/slvt_heavy.py $(TOP_ODB) $(CHECK_SCRATCH)/slvt_heavy.odb
	$(call expect_fail,slvt_share,slvt_heavy,$(OPENROAD_PYTHON) scripts/checks/slvt_share.py \
	    $(LANE_ODB) $(CHECK_SCRATCH)/slvt_heavy.odb,top 100.00%)

# The power checks must refuse to judge without the activity they compare
check-idle_power-selftest:
	$(call expect_fail,idle_power,idle_missing,$(call CHECK_TCL,flow/csc_lane.mk,idle_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(CHECK_SCRATCH)/none.tcl) \
	    scripts/checks/power.tcl,power not measured)

check-peak_power-selftest:
	$(call expect_fail,peak_power,bist_missing,$(call CHECK_TCL,flow/csc_lane.mk,peak_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(CHECK_SCRATCH)/none.tcl) \
	    scripts/checks/power.tcl,power not measured)

check-clock_slew-selftest:
	$(call expect_fail,clock_slew,clock_slew_tight,$(call CHECK_TCL,flow/csc_lane.mk,$(LANE_ODB) \
	    constraints/csc_lane/func.sdc tests/cases/clock_slew_tight.sdc) scripts/checks/clock_slew.tcl,ps worst)

# ============================================================================
# checks.mk : own physical checks of the lane and the top
# ============================================================================

LANE_ODB      ?= $(BUILD)/csc_lane/6_final.odb
LANE_CHAINS   ?= $(BUILD)/csc_lane/reports/scan_chains.txt
TOP_ODB       ?= $(firstword $(wildcard $(BUILD)/csc/6_final.odb) $(BUILD)/csc/4_place.odb)
TOP_CHAINS    ?= $(BUILD)/csc/reports/scan_chains.txt
LANE_SPEF     ?= $(BUILD)/signoff/csc_lane/parasitics/TT.spef
LANE_WORKLOAD ?= $(BUILD)/signoff/csc_lane/activity/activity.tcl
LANE_IDLE     ?= $(BUILD)/power/csc_lane/idle.tcl
LANE_BIST     ?= $(BUILD)/power/csc_lane/bist.tcl
TOP_SPEF      ?= $(BUILD)/signoff/csc/parasitics/TT.spef
TOP_WORKLOAD  ?= $(BUILD)/signoff/csc/activity/activity.tcl
TOP_IDLE      ?= $(BUILD)/power/csc/idle.tcl
TOP_BIST      ?= $(BUILD)/power/csc/bist.tcl
TOP_FINAL      = $(filter %6_final.odb,$(TOP_ODB))
CHECK_SCRATCH ?= $(BUILD)/selftest/checks

CHECK_TCL = FLOW_CONFIG=$(1) CHECK_ARGS="$(2)" $(OPENROAD)

# generated(file, target): the target that makes the file, if it is one of ours
generated = $(if $(filter $(BUILD)/power/%,$(1)),$(2))

OWN_CHECKS := chain_balance scan_wiring utilization channel spine slvt_share idle_power peak_power clock_slew

.PHONY: own-checks own-checks-selftest $(foreach check,$(OWN_CHECKS),check-$(check) check-$(check)-selftest) \
        check-chain_balance-lane check-chain_balance-top check-scan_wiring-lane check-scan_wiring-top \
        check-clock_slew-lane check-clock_slew-top check-idle_power-lane check-idle_power-top \
        check-peak_power-lane check-peak_power-top activity-idle-lane activity-bist-lane activity-idle-top \
        activity-bist-top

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

check-spine:
	$(OPENROAD_PYTHON) scripts/checks/spine.py $(TOP_ODB) flow/top/csc.mk scripts/checks/limits.mk

check-slvt_share:
	$(OPENROAD_PYTHON) scripts/checks/slvt_share.py $(LANE_ODB) $(TOP_ODB)

# The top adds the standard-cell power of its four lanes, measured in the
# lane's own check, to both of its figures. Its activity is simulated here
# only once the final database exists, because the synthesized netlist has
# other names.
check-idle_power: check-idle_power-lane check-idle_power-top

check-idle_power-lane: $(call generated,$(LANE_IDLE),activity-idle-lane)
	@mkdir -p $(CHECK_SCRATCH)
	@rm -f $(CHECK_SCRATCH)/idle_power_lane.txt
	POWER_FIGURES=$(CHECK_SCRATCH)/idle_power_lane.txt $(call CHECK_TCL,flow/csc_lane.mk,idle_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(LANE_IDLE)) scripts/checks/power.tcl

check-idle_power-top: check-idle_power-lane $(if $(TOP_FINAL),$(call generated,$(TOP_IDLE),activity-idle-top))
	$(call CHECK_TCL,flow/top/csc.mk,idle_power $(TOP_ODB) $(TOP_SPEF) constraints/csc/func.sdc \
	    $(TOP_WORKLOAD) $(TOP_IDLE) $(CHECK_SCRATCH)/idle_power_lane.txt 4) scripts/checks/power.tcl

check-peak_power: check-peak_power-lane check-peak_power-top

check-peak_power-lane: $(call generated,$(LANE_BIST),activity-bist-lane)
	@mkdir -p $(CHECK_SCRATCH)
	@rm -f $(CHECK_SCRATCH)/peak_power_lane.txt
	POWER_FIGURES=$(CHECK_SCRATCH)/peak_power_lane.txt $(call CHECK_TCL,flow/csc_lane.mk,peak_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(LANE_BIST)) scripts/checks/power.tcl

check-peak_power-top: check-peak_power-lane $(if $(TOP_FINAL),$(call generated,$(TOP_BIST),activity-bist-top))
	MACRO_MW="64 74.5" $(call CHECK_TCL,flow/top/csc.mk,peak_power $(TOP_ODB) $(TOP_SPEF) constraints/csc/func.sdc \
	    $(TOP_WORKLOAD) $(TOP_BIST) $(CHECK_SCRATCH)/peak_power_lane.txt 4) scripts/checks/power.tcl

check-clock_slew: check-clock_slew-lane check-clock_slew-top

check-clock_slew-lane:
	$(call CHECK_TCL,flow/csc_lane.mk,$(LANE_ODB) constraints/csc_lane/func.sdc) scripts/checks/clock_slew.tcl

check-clock_slew-top:
	$(call CHECK_TCL,flow/top/csc.mk,$(TOP_ODB) constraints/csc/func.sdc) scripts/checks/clock_slew.tcl

# ============================================================================
# Idle and BIST activity of the final netlists
# ============================================================================

# Until its final database exists the top is simulated from its synthesized
# netlist, which checks the bench but gives names that no power run can use
TOP_ACTIVITY_SOURCE ?= $(if $(TOP_FINAL),$(TOP_ODB),$(BUILD)/csc/1_synth.v)

ACTIVITY_SOURCE_csc_lane := $(LANE_ODB)
ACTIVITY_CONFIG_csc_lane := flow/csc_lane.mk
ACTIVITY_VIEWS_csc_lane  :=
ACTIVITY_SRAMS_csc_lane  :=
ACTIVITY_BENCH_csc_lane  := activity_tb
ACTIVITY_SIM_csc_lane    := tb/activity_tb.sv macros/fakeram7_64x256.sv

ACTIVITY_SOURCE_csc := $(TOP_ACTIVITY_SOURCE)
ACTIVITY_CONFIG_csc := flow/top/csc.mk
ACTIVITY_VIEWS_csc  := $(LANE_VIEWS)/csc_lane.lef $(LANE_VIEWS)/csc_lane_typical.lib
ACTIVITY_SRAMS_csc  := fakeram_256x128 fakeram_256x64
ACTIVITY_BENCH_csc  := activity_top_tb
ACTIVITY_SIM_csc    := tb/activity_top_tb.sv $(BUILD)/power/csc_lane/netlist.v macros/fakeram7_64x256.sv

ACTIVITY_LIBS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_*)))

.PRECIOUS: $(foreach file,source.md5 netlist.v pins.txt cells.v bench.vvp,$(BUILD)/power/%/$(file))

# A level's database is followed by content through a sum of its own, kept
# by a make of its own first: a rule for it in this make would rebuild the
# level through the flow's rules, or rerun everything behind it
ACTIVITY_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

activity-idle-lane:
	@$(ACTIVITY_MAKE) activity-sum-csc_lane
	@$(ACTIVITY_MAKE) $(BUILD)/power/csc_lane/idle.tcl

activity-bist-lane:
	@$(ACTIVITY_MAKE) activity-sum-csc_lane
	@$(ACTIVITY_MAKE) $(BUILD)/power/csc_lane/bist.tcl

activity-idle-top:
	@$(ACTIVITY_MAKE) activity-sum-csc_lane activity-sum-csc
	@$(ACTIVITY_MAKE) $(BUILD)/power/csc/idle.tcl

activity-bist-top:
	@$(ACTIVITY_MAKE) activity-sum-csc_lane activity-sum-csc
	@$(ACTIVITY_MAKE) $(BUILD)/power/csc/bist.tcl

activity-sum-%:
	@mkdir -p $(BUILD)/power/$*
	@md5sum $(ACTIVITY_SOURCE_$*) > $(BUILD)/power/$*/source.md5.new || (rm $(BUILD)/power/$*/source.md5.new; exit 1)
	@cd $(BUILD)/power/$* && if cmp -s source.md5.new source.md5; then rm source.md5.new; \
	else mv source.md5.new source.md5; fi

$(BUILD)/power/%/netlist.v $(BUILD)/power/%/pins.txt: $(BUILD)/power/%/source.md5 scripts/power/netlist.tcl
	FLOW_CONFIG=$(ACTIVITY_CONFIG_$*) \
	ACTIVITY_ARGS="$(ACTIVITY_SOURCE_$*) $(@D)/netlist.v $(@D)/pins.txt $(ACTIVITY_VIEWS_$*)" \
	    $(OPENROAD) -log $(@D)/netlist.log scripts/power/netlist.tcl > /dev/null

# Cell models from the Liberty functions; the clock gates have none there
$(BUILD)/power/%/cells.v: scripts/power/activity.py
	@mkdir -p $(@D)
	$(YOSYS) -l $(@D)/cells.log \
	    -p "read_liberty -ignore_miss_func $(ACTIVITY_LIBS); write_verilog -noattr $(@D)/liberty_cells.v" > /dev/null
	python3 scripts/power/activity.py models $(@D)/liberty_cells.v $@ $(ACTIVITY_LIBS) --sram $(ACTIVITY_SRAMS_$*)

$(BUILD)/power/%/bench.vvp: $(BUILD)/power/%/netlist.v $(BUILD)/power/%/cells.v $$(ACTIVITY_SIM_$$*)
	iverilog -g2012 -s $(ACTIVITY_BENCH_$*) -o $@ $(ACTIVITY_SIM_$*) $(@D)/netlist.v $(@D)/cells.v \
	    > $(@D)/compile.log 2>&1 || (tail -5 $(@D)/compile.log; exit 1)

$(BUILD)/power/%.vcd: $$(@D)/bench.vvp
	vvp -n $< +test=$(notdir $*) +dump=$@ > $(BUILD)/power/$*.log 2>&1
	@grep -q "ACTIVITY PASS $(notdir $*)" $(BUILD)/power/$*.log || (tail -3 $(BUILD)/power/$*.log; exit 1)

$(BUILD)/power/%.tcl: $(BUILD)/power/%.vcd $$(@D)/pins.txt scripts/power/activity.py
	python3 scripts/power/activity.py annotate $< $(@D)/pins.txt $@

# ============================================================================
# Self-tests: each check must fail on its bad case with the expected line
# ============================================================================

# expect_fail(name, log, command, pattern)
expect_fail = @mkdir -p $(CHECK_SCRATCH); \
	if $(3) > $(CHECK_SCRATCH)/$(2).log 2>&1; then \
	    echo "$(1) passed its bad case $(2)"; exit 1; \
	fi; \
	if ! grep -q "CHECK $(1) FAIL.*$(4)" $(CHECK_SCRATCH)/$(2).log; then \
	    tail -3 $(CHECK_SCRATCH)/$(2).log; echo "$(1) failed its bad case $(2) for another reason"; exit 1; \
	fi; \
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
	$(OPENROAD_PYTHON) tests/cases/utilization_shifted.py $(LANE_ODB) 52 $(CHECK_SCRATCH)/sparse.odb
	$(call expect_fail,utilization,sparse,$(OPENROAD_PYTHON) scripts/checks/utilization.py \
	    $(CHECK_SCRATCH)/sparse.odb flow/csc_lane.mk,-2.0 points from the target)
	$(OPENROAD_PYTHON) tests/cases/utilization_shifted.py $(LANE_ODB) 56 $(CHECK_SCRATCH)/crowded.odb
	$(call expect_fail,utilization,crowded,$(OPENROAD_PYTHON) scripts/checks/utilization.py \
	    $(CHECK_SCRATCH)/crowded.odb flow/csc_lane.mk,+2.0 points from the target)

check-channel-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/channel_wide.py $(TOP_ODB) $(CHECK_SCRATCH)/channel_wide.odb
	$(call expect_fail,channel,channel_wide,$(OPENROAD_PYTHON) scripts/checks/channel.py \
	    $(CHECK_SCRATCH)/channel_wide.odb flow/top/csc.mk,um widest)

check-spine-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/spine_crowded.py $(TOP_ODB) 75 $(CHECK_SCRATCH)/spine_crowded.odb
	$(call expect_fail,spine,spine_crowded,$(OPENROAD_PYTHON) scripts/checks/spine.py \
	    $(CHECK_SCRATCH)/spine_crowded.odb flow/top/csc.mk scripts/checks/limits.mk,75.0% cell utilization.*cell utilization over the limit)

check-slvt_share-selftest:
	@mkdir -p $(CHECK_SCRATCH)
	$(OPENROAD_PYTHON) tests/cases/slvt_heavy.py $(TOP_ODB) $(CHECK_SCRATCH)/slvt_heavy.odb
	$(call expect_fail,slvt_share,slvt_heavy,$(OPENROAD_PYTHON) scripts/checks/slvt_share.py \
	    $(LANE_ODB) $(CHECK_SCRATCH)/slvt_heavy.odb,top 100.00%)

# The power checks must refuse to judge without the activity they compare,
# or with one whose names miss the netlist (hierarchy written with slashes)
check-idle_power-selftest:
	$(call expect_fail,idle_power,idle_missing,$(call CHECK_TCL,flow/csc_lane.mk,idle_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(CHECK_SCRATCH)/none.tcl) \
	    scripts/checks/power.tcl,power not measured)
	$(call expect_fail,idle_power,idle_foreign,$(call CHECK_TCL,flow/csc_lane.mk,idle_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) tests/cases/activity_foreign.tcl) \
	    scripts/checks/power.tcl,annotates 0.00% of the pins)

check-peak_power-selftest:
	$(call expect_fail,peak_power,bist_missing,$(call CHECK_TCL,flow/csc_lane.mk,peak_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) $(CHECK_SCRATCH)/none.tcl) \
	    scripts/checks/power.tcl,power not measured)
	$(call expect_fail,peak_power,bist_foreign,$(call CHECK_TCL,flow/csc_lane.mk,peak_power $(LANE_ODB) \
	    $(LANE_SPEF) constraints/csc_lane/func.sdc $(LANE_WORKLOAD) tests/cases/activity_foreign.tcl) \
	    scripts/checks/power.tcl,annotates 0.00% of the pins)

check-clock_slew-selftest:
	$(call expect_fail,clock_slew,clock_slew_tight,$(call CHECK_TCL,flow/csc_lane.mk,$(LANE_ODB) \
	    constraints/csc_lane/func.sdc tests/cases/clock_slew_tight.sdc) scripts/checks/clock_slew.tcl,ps worst)

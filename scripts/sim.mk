# ============================================================================
# sim.mk : scan shift, reset and BIST simulations of the netlists
# ============================================================================

BUILD ?= build

SIM_DIR         ?= $(BUILD)/sim
SIM_LANE_ODB    ?= $(BUILD)/csc_lane/6_final.odb
SIM_LANE_CHAINS ?= $(BUILD)/csc_lane/reports/scan_chains.txt
SIM_TOP_ODB     ?= $(BUILD)/csc/6_final.odb
SIM_TOP_CHAINS  ?= $(BUILD)/csc/reports/scan_chains.txt
RESET_TOP       ?= $(BUILD)/csc/1_synth.v
RESET_LANE      ?= $(BUILD)/csc_lane/1_synth.v
SIM_SELFTEST    ?= $(BUILD)/selftest/sim

SIM_CELLS       := $(SIM_DIR)/cells.v
SIM_LANE_MODELS := --model $(SIM_CELLS) --model macros/fakeram7_64x256.sv
SIM_TOP_MODELS  := $(SIM_LANE_MODELS) --model scripts/sim/fakeram_top.v
SIM_NETLIST      = SIM_ODB=$(1) SIM_NETLIST=$(2) openroad -no_init -no_splash -exit -threads 4 scripts/sim/netlist.tcl

.PHONY: scan-shift-lane scan-shift-top reset-xcheck reset-xcheck-final bist-netlist check-tap-update \
        scan-shift-lane-selftest scan-shift-top-selftest reset-xcheck-selftest bist-netlist-selftest \
        bist-netlist-selftest-lane bist-netlist-selftest-cache check-tap-update-selftest

# ============================================================================
# Models and netlists
# ============================================================================

$(SIM_CELLS): scripts/sim/cells.py scripts/sim/asap7_seq.v
	@mkdir -p $(@D)
	python3 scripts/sim/cells.py --sequential scripts/sim/asap7_seq.v $@

# Netlists are written on every run, since a variable may point at another
# layout. The database is no prerequisite: in the main Makefile it would
# rebuild the level through the flow's rules.
$(SIM_DIR)/csc_lane.v: scripts/sim/netlist.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(SIM_LANE_ODB) || { echo "no lane database $(SIM_LANE_ODB)"; exit 1; }
	$(call SIM_NETLIST,$(SIM_LANE_ODB),$@) > $(SIM_DIR)/csc_lane_netlist.log 2>&1

$(SIM_DIR)/csc.v: scripts/sim/netlist.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(SIM_TOP_ODB) || { echo "no top database $(SIM_TOP_ODB)"; exit 1; }
	$(call SIM_NETLIST,$(SIM_TOP_ODB),$@) > $(SIM_DIR)/csc_netlist.log 2>&1

FORCE:

# ============================================================================
# Scan shift: every chain of the final netlists
# ============================================================================

scan-shift-lane: $(SIM_CELLS) $(SIM_DIR)/csc_lane.v
	python3 scripts/sim/scan_shift.py --level lane --report $(SIM_LANE_CHAINS) --work $(SIM_DIR)/lane \
	    --netlist $(SIM_DIR)/csc_lane.v $(SIM_LANE_MODELS)

# The lanes inside the top are the lane netlist
scan-shift-top: $(SIM_CELLS) $(SIM_DIR)/csc.v $(SIM_DIR)/csc_lane.v
	python3 scripts/sim/scan_shift.py --level top --report $(SIM_TOP_CHAINS) --work $(SIM_DIR)/top \
	    --netlist $(SIM_DIR)/csc.v --netlist $(SIM_DIR)/csc_lane.v $(SIM_TOP_MODELS)

# ============================================================================
# Reset: control outputs of the synthesized top known after reset
# ============================================================================

# reset_xcheck(top netlist, work folder[, lane netlist])
reset_xcheck = mkdir -p $(2) && rm -f $(2)/reset_xcheck.log && \
	iverilog -g2012 -s reset_xcheck_tb -o $(2)/reset_xcheck.vvp tb/reset_xcheck_tb.sv $(1) $(if $(3),$(3),$(RESET_LANE)) \
	    $(SIM_CELLS) macros/fakeram7_64x256.sv scripts/sim/fakeram_top.v && \
	vvp -n $(2)/reset_xcheck.vvp > $(2)/reset_xcheck.log 2>&1; \
	status=$$?; cat $(2)/reset_xcheck.log; \
	test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(2)/reset_xcheck.log && \
	! grep -q "RESET XCHECK FAIL" $(2)/reset_xcheck.log

reset-xcheck: $(SIM_CELLS)
	@$(call reset_xcheck,$(RESET_TOP),$(SIM_DIR)/reset)

# The same bench on the final netlists of both levels
reset-xcheck-final: $(SIM_CELLS) $(SIM_DIR)/csc.v $(SIM_DIR)/csc_lane.v
	@$(call reset_xcheck,$(SIM_DIR)/csc.v,$(SIM_DIR)/reset_final,$(SIM_DIR)/csc_lane.v)

# ============================================================================
# BIST: every macro alone and all at once through the TAP, final netlists
# ============================================================================

BIST_IMAGE   := $(SIM_DIR)/bist/bist_netlist.vvp
BIST_TIMEOUT ?= 2400

$(BIST_IMAGE): tb/bist_netlist_tb.sv $(SIM_DIR)/csc.v $(SIM_DIR)/csc_lane.v $(SIM_CELLS) \
               macros/fakeram7_64x256.sv scripts/sim/fakeram_top.v
	@mkdir -p $(@D)
	iverilog -g2012 -s bist_netlist_tb -o $@ $^ > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }

# bist_netlist(log, plusargs)
bist_netlist = mkdir -p $(dir $(1)) && rm -f $(1); \
	timeout $(BIST_TIMEOUT) vvp -n $(BIST_IMAGE) $(2) > $(1) 2>&1; \
	status=$$?; test $$status -ne 124 || echo "BIST NETLIST FAIL: no verdict in $(BIST_TIMEOUT) s" >> $(1); \
	cat $(1); \
	test $$status -eq 0 && grep -q "^BIST NETLIST PASS" $(1) && ! grep -q "BIST NETLIST FAIL" $(1)

bist-netlist: $(BIST_IMAGE)
	@$(call bist_netlist,$(SIM_DIR)/bist/bist_netlist.log,)

# ============================================================================
# TAP: update edges of the RTL with tck stopped low
# ============================================================================

# Icarus refuses the TAP's enum assignments, so this bench is built by Verilator
# tap_update(TAP source, work folder)
tap_update = mkdir -p $(2) && rm -f $(2)/tap_update.log && \
	{ verilator --binary --timing -Wno-fatal -j 3 --top-module tap_update_tb --Mdir $(2)/obj -o tap_update \
	    tb/tap_update_tb.sv $(1) > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; false; }; } && \
	$(2)/obj/tap_update > $(2)/tap_update.log 2>&1; \
	status=$$?; cat $(2)/tap_update.log; \
	test $$status -eq 0 && grep -q "^TAP UPDATE PASS" $(2)/tap_update.log && \
	! grep -q "TAP UPDATE FAIL" $(2)/tap_update.log

check-tap-update:
	@$(call tap_update,rtl/top/csc_tap.sv,$(SIM_DIR)/tap_update)

# ============================================================================
# Self-tests: each check must fail on its bad netlist with the expected line
# ============================================================================

# sim_expect_fail(check, bad input, log, command, pattern)
sim_expect_fail = @mkdir -p $(SIM_SELFTEST); \
	if ( $(4) ) > $(3) 2>&1; then \
	    echo "$(1) passed $(2)"; exit 1; \
	fi; \
	if ! grep -q "$(5)" $(3); then \
	    tail -5 $(3); echo "$(1) failed $(2) without the expected line"; exit 1; \
	fi; \
	echo "$(1) rejects $(2)"

scan-shift-lane-selftest: $(SIM_CELLS) $(SIM_DIR)/csc_lane.v
	@mkdir -p $(SIM_SELFTEST)
	python3 tests/cases/scan_chain_broken.py $(SIM_DIR)/csc_lane.v $(SIM_LANE_CHAINS) \
	    $(SIM_SELFTEST)/lane_open.v --open 3
	$(call sim_expect_fail,scan-shift-lane,lane_open.v,$(SIM_SELFTEST)/lane_open.log,python3 scripts/sim/scan_shift.py \
	    --level lane --report $(SIM_LANE_CHAINS) --work $(SIM_SELFTEST)/lane_open \
	    --netlist $(SIM_SELFTEST)/lane_open.v $(SIM_LANE_MODELS),SCAN SHIFT FAIL: chain 3 has X at scan_out\[3\])
	python3 tests/cases/scan_chain_broken.py $(SIM_DIR)/csc_lane.v $(SIM_LANE_CHAINS) \
	    $(SIM_SELFTEST)/lane_swap.v --swap 5
	$(call sim_expect_fail,scan-shift-lane,lane_swap.v,$(SIM_SELFTEST)/lane_swap.log,python3 scripts/sim/scan_shift.py \
	    --level lane --report $(SIM_LANE_CHAINS) --work $(SIM_SELFTEST)/lane_swap \
	    --netlist $(SIM_SELFTEST)/lane_swap.v $(SIM_LANE_MODELS),SCAN SHIFT FAIL: chain 5 wrong length)

scan-shift-top-selftest: $(SIM_CELLS) $(SIM_DIR)/csc.v $(SIM_DIR)/csc_lane.v
	@mkdir -p $(SIM_SELFTEST)
	python3 tests/cases/scan_chain_broken.py $(SIM_DIR)/csc.v $(SIM_TOP_CHAINS) $(SIM_SELFTEST)/top_open.v --open 17
	$(call sim_expect_fail,scan-shift-top,top_open.v,$(SIM_SELFTEST)/top_open.log,python3 scripts/sim/scan_shift.py \
	    --level top --report $(SIM_TOP_CHAINS) --work $(SIM_SELFTEST)/top_open \
	    --netlist $(SIM_SELFTEST)/top_open.v --netlist $(SIM_DIR)/csc_lane.v $(SIM_TOP_MODELS),SCAN SHIFT FAIL: chain 17 has X at scan_out\[17\])
	python3 tests/cases/scan_chain_broken.py $(SIM_DIR)/csc.v $(SIM_TOP_CHAINS) $(SIM_SELFTEST)/top_gate.v --gate 23
	$(call sim_expect_fail,scan-shift-top,top_gate.v,$(SIM_SELFTEST)/top_gate.log,python3 scripts/sim/scan_shift.py \
	    --level top --report $(SIM_TOP_CHAINS) --work $(SIM_SELFTEST)/top_gate \
	    --netlist $(SIM_SELFTEST)/top_gate.v --netlist $(SIM_DIR)/csc_lane.v $(SIM_TOP_MODELS),SCAN SHIFT FAIL: chain 23 cannot be traced)

reset-xcheck-selftest: $(SIM_CELLS)
	@mkdir -p $(SIM_SELFTEST)
	python3 tests/cases/reset_removed.py $(RESET_TOP) core_rst_n_reg '\u_cache.outstanding[0]_reg' $(SIM_SELFTEST)/reset_removed.v
	$(call sim_expect_fail,reset-xcheck,reset_removed.v,$(SIM_SELFTEST)/reset_removed.log,\
	    $(call reset_xcheck,$(SIM_SELFTEST)/reset_removed.v,$(SIM_SELFTEST)/reset_removed),RESET XCHECK FAIL: md_rsp_ready is x)

# A stuck bit in one macro's model: that macro alone must read failing, at
# the faulty word, in its own run and in the run of all 19
BIST_STUCK      = $(shell sed -n 's/^$(1) *//p' tests/cases/bist_stuck_bits.txt)
BIST_LANE_LINE  = ^BIST NETLIST FAIL: 2 of 20 runs failed; fail read from macro 6 (lane 1 residual SRAM 0) at word 37$$
BIST_CACHE_LINE = ^BIST NETLIST FAIL: 2 of 20 runs failed; fail read from macro 17 (cache data way 1) at word 200$$

bist-netlist-selftest: bist-netlist-selftest-lane bist-netlist-selftest-cache

bist-netlist-selftest-lane: $(BIST_IMAGE)
	$(call sim_expect_fail,bist-netlist,a stuck bit in lane 1 residual SRAM 0,$(SIM_SELFTEST)/bist_lane.log,$(call \
	    bist_netlist,$(SIM_SELFTEST)/bist_lane/run.log,$(call BIST_STUCK,lane)),$(BIST_LANE_LINE))

bist-netlist-selftest-cache: $(BIST_IMAGE)
	$(call sim_expect_fail,bist-netlist,a stuck bit in cache data way 1,$(SIM_SELFTEST)/bist_cache.log,$(call \
	    bist_netlist,$(SIM_SELFTEST)/bist_cache/run.log,$(call BIST_STUCK,cache)),$(BIST_CACHE_LINE))

# Copies of the TAP that load the instruction or BIST_CTRL on the rising edge
# leaving the Update state. Each copy must differ from the RTL in one line
# alone, else the test stops before the bench runs.
TAP_IR_MARK   := Instruction update, falling edge
TAP_CTRL_MARK := Update, falling edge
TAP_IR_LINE   := ^TAP UPDATE FAIL: instruction is 0001, not 0010, 1 ns after the falling edge in Update-IR
TAP_CTRL_LINE := ^TAP UPDATE FAIL: BIST_CTRL is 00000, not 2a5c3, 1 ns after the falling edge in Update-DR

# tap_rising(comment above the update, copy)
tap_rising = mkdir -p $(dir $(2)) && \
	sed '/\/\/ $(1)$$/{n;s/@(negedge tck or/@(posedge tck or/;}' rtl/top/csc_tap.sv > $(2) && \
	test "$$(diff rtl/top/csc_tap.sv $(2) | grep -c '^>')" -eq 1 || \
	{ echo "$(2) is not the TAP with one update edge changed"; exit 1; }

check-tap-update-selftest:
	@$(call tap_rising,$(TAP_IR_MARK),$(SIM_SELFTEST)/tap_ir_rising.sv)
	$(call sim_expect_fail,check-tap-update,tap_ir_rising.sv,$(SIM_SELFTEST)/tap_ir_rising.log,$(call \
	    tap_update,$(SIM_SELFTEST)/tap_ir_rising.sv,$(SIM_SELFTEST)/tap_ir_rising),$(TAP_IR_LINE))
	@$(call tap_rising,$(TAP_CTRL_MARK),$(SIM_SELFTEST)/tap_ctrl_rising.sv)
	$(call sim_expect_fail,check-tap-update,tap_ctrl_rising.sv,$(SIM_SELFTEST)/tap_ctrl_rising.log,$(call \
	    tap_update,$(SIM_SELFTEST)/tap_ctrl_rising.sv,$(SIM_SELFTEST)/tap_ctrl_rising),$(TAP_CTRL_LINE))

#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of both levels
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# One check: its name, then its command; the log keeps the output
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 30 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes only with its own verdict line
signoff_check() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
check model_selftest python3 model/test_model.py
check vectors_current python3 model/make_vectors.py --check

# ----------------------------------------------------------------------------
# Lane flow through placement and top synthesis, in the background
# ----------------------------------------------------------------------------
# One make a stage: a stage rule reaches the previous database through its
# checksum, and make will not chain that rule twice in one search.
lane_stages="synth-lane floorplan-lane pdn-lane scan-lane place-lane lane-views"
( for stage in $lane_stages; do make $stage || exit 1; done > "$LOGS/flow_lane_run.log" 2>&1
  echo $? > "$LOGS/flow_lane.status" ) &
flow_lane_job=$!
( make synth-top > "$LOGS/flow_top_run.log" 2>&1; echo $? > "$LOGS/flow_top.status" ) &
flow_top_job=$!

# ----------------------------------------------------------------------------
# TAP update edges on the RTL, and on its two bad copies
# ----------------------------------------------------------------------------
check tap_update make check-tap-update
check tap_update_fails_on_bad_input make check-tap-update-selftest

# ----------------------------------------------------------------------------
# Function checks of both levels: bench and mutants
# ----------------------------------------------------------------------------
check signoff_csc_function signoff_check "$LOGS/signoff_csc_function.out" \
    signoff/csc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/csc_function -j 8
check signoff_lane_function signoff_check "$LOGS/signoff_lane_function.out" \
    signoff/csc_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/lane_function -j 8

# ----------------------------------------------------------------------------
# Placed lane: flow, early sign-off, floorplan and scan targets
# ----------------------------------------------------------------------------
wait $flow_lane_job
check flow_lane bash -c "cat $LOGS/flow_lane_run.log; exit \$(cat $LOGS/flow_lane.status)"
check signoff_lane_early signoff_check "$LOGS/signoff_lane_early.out" \
    signoff/csc_lane.toml --early build/csc_lane/4_place.odb --out build/signoff_ci/lane_early -j 4
check floorplan_lane make check-lane
check floorplan_check_fails_on_bad_input make check-floorplan-selftest
check own_checks_fail_on_bad_input make check-chain_balance-selftest check-utilization-selftest \
    check-clock_slew-selftest LANE_ODB=build/csc_lane/4_place.odb

# ----------------------------------------------------------------------------
# Synthesized top: early sign-off with the placed lane's views
# ----------------------------------------------------------------------------
wait $flow_top_job
check flow_top bash -c "cat $LOGS/flow_top_run.log; exit \$(cat $LOGS/flow_top.status)"
check signoff_csc_early signoff_check "$LOGS/signoff_csc_early.out" \
    signoff/csc.toml --early build/csc/1_synth.v -D lane_views=build/csc/lane --out build/signoff_ci/csc_early -j 4
check reset_xcheck make reset-xcheck
check reset_xcheck_fails_on_bad_input make reset-xcheck-selftest

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off runs and own checks
# ============================================================================
# Work that does not depend on each other runs side by side:
#   1. the lane to placement;
#   2. the lane from placement to its views, beside the top to placement
#      (the top places on views of the placed lane);
#   3. the top from scan stitching to its views, beside the lane's hand-off
#      abstract and timing models (which sign-off's rebuilt check compares
#      with the committed ones), its sign-off run (SIDE_JOBS jobs) and its
#      chain shift simulation;
#   4. the hand-off views of both levels (make handoff), then the top's
#      sign-off run, beside flat timing and the top's simulations (chain
#      shift, four-state reset and BIST through the TAP);
#   5. the own checks, which read both sign-off runs' parasitics and activity,
#      and the chain, pin and unit maps against the committed ones.
# A stage that fails stops the run; a sign-off run or check that fails is
# listed at the end and the run exits 1.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-12}
SIDE_JOBS=${SIDE_JOBS:-3}
LOGS=build/release
mkdir -p "$LOGS"
FAILED=$LOGS/failed_steps
: > "$FAILED"

# One make a stage, since a stage rule reaches the previous database through
# its checksum and make will not chain that rule twice in one search
stages() {
    local stage
    for stage in "$@"; do
        echo "$(date +%T) $stage"
        make NUM_THREADS="$THREADS" "$stage" > "$LOGS/$stage.log" 2>&1 || {
            tail -n 30 "$LOGS/$stage.log"
            echo "stage $stage failed"
            return 1
        }
    done
}

# A step that may fail without stopping the others; listed at the end
step() {
    local name=$1
    shift
    echo "$(date +%T) $name"
    if ! "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$name" >> "$FAILED"
        tail -n 20 "$LOGS/$name.log"
    fi
}

# Waits for every listed job; fails if a stage in any of them failed
join() {
    local pid status=0
    for pid in "$@"; do
        wait "$pid" || status=1
    done
    [ $status -eq 0 ] || { echo "$(date +%T) stopped: a stage failed"; exit 1; }
}

# ----------------------------------------------------------------------------
# 1. Lane to placement
# ----------------------------------------------------------------------------
stages synth-lane floorplan-lane pdn-lane scan-lane place-lane || exit 1

# ----------------------------------------------------------------------------
# 2. Lane to GDS and its views, beside the top to placement
# ----------------------------------------------------------------------------
stages scan-stitch-lane cts-lane global-route-lane route-lane eco-lane eco-route-lane \
    final-lane views-lane &
lane=$!
stages synth-top lane-views floorplan-top place-top &
top=$!
join $lane $top

# ----------------------------------------------------------------------------
# 3. Top to GDS on the routed lane's views, beside the lane's sign-off run
# ----------------------------------------------------------------------------
(
    step handoff_lane make handoff-lane
    step signoff_csc_lane signoff run signoff/csc_lane.toml --record -j "$SIDE_JOBS"
    step scan_shift_lane make scan-shift-lane
) &
side=$!
stages scan-stitch-top cts-top global-route-top route-top eco-top eco-route-top \
    eco2-top eco2-route-top eco3-top eco3-route-top clock-eco-top clock-route-top final-top gds-top views-top &
top=$!
join $top $side

# ----------------------------------------------------------------------------
# 4. Top sign-off run, beside flat timing and the top's simulations
# ----------------------------------------------------------------------------
(
    step flat_timing make -f scripts/flat.mk flat-timing
    step scan_shift_top make scan-shift-top
    step reset_xcheck make reset-xcheck-final
    step bist_netlist make bist-netlist
) &
side=$!
step handoff make handoff
step signoff_csc signoff run signoff/csc.toml --record -j "$THREADS"
join $side

# ----------------------------------------------------------------------------
# 5. Own checks on both sign-off runs' parasitics and activity
# ----------------------------------------------------------------------------
step own_checks make own-checks
step own_checks_selftest make own-checks-selftest
step maps make check-maps
step bist_netlist_selftest make -j 2 bist-netlist-selftest
step maps_selftest make check-maps-selftest
step pin_clearance_selftest make check-pin-clearance-selftest

echo "$(date +%T) done"
if [ -s "$FAILED" ]; then
    echo "failed: $(tr '\n' ' ' < "$FAILED")"
    exit 1
fi

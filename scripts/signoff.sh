#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off runs and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/release
mkdir -p "$LOGS"
failed=()

# One make a stage, since a stage rule reaches the previous database through
# its checksum and make will not chain that rule twice in one search
stages() {
    local stage
    for stage in "$@"; do
        echo "$(date +%T) $stage"
        make NUM_THREADS="$THREADS" "$stage" > "$LOGS/$stage.log" 2>&1 || {
            tail -n 30 "$LOGS/$stage.log"
            echo "stage $stage failed"
            exit 1
        }
    done
}

# A step that may fail without stopping the others; listed at the end
step() {
    local name=$1
    shift
    echo "$(date +%T) $name"
    if ! "$@" > "$LOGS/$name.log" 2>&1; then
        failed+=("$name")
        tail -n 20 "$LOGS/$name.log"
    fi
}

# ----------------------------------------------------------------------------
# Lane to GDS and its views
# ----------------------------------------------------------------------------
stages synth-lane floorplan-lane pdn-lane scan-lane place-lane scan-stitch-lane cts-lane \
    global-route-lane route-lane eco-lane eco-route-lane final-lane views-lane

# ----------------------------------------------------------------------------
# Top to GDS on the routed lane's views
# ----------------------------------------------------------------------------
stages synth-top lane-views floorplan-top place-top scan-stitch-top cts-top global-route-top \
    route-top eco-top eco-route-top eco2-top eco2-route-top eco3-top eco3-route-top final-top gds-top views-top

# ----------------------------------------------------------------------------
# Sign-off runs, whole, with their figures recorded
# ----------------------------------------------------------------------------
step signoff_csc_lane signoff run signoff/csc_lane.toml --record -j "$THREADS"
step signoff_csc signoff run signoff/csc.toml --record -j "$THREADS"

# ----------------------------------------------------------------------------
# Own checks and simulations
# ----------------------------------------------------------------------------
step own_checks make own-checks
step own_checks_selftest make own-checks-selftest
step scan_shift make scan-shift-lane scan-shift-top
step reset_xcheck make reset-xcheck
step flat_timing make -f scripts/flat.mk flat-timing

echo "$(date +%T) done"
if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi

#!/usr/bin/env bash
# ============================================================================
# eco_route.sh : the ECO's detailed routing, again with more nets taken up
# ============================================================================
# In run T6 the ECO's detailed routing stopped after 39 minutes with
# DRT-1231 (u_steer.entry_base_reg[93]_reg/SE has no access point), on a net
# that the ECO had not touched. Each attempt that stops so adds the nets of
# the pins that it names to the nets taken up (reports/6_3_eco_access_pins.txt,
# which eco_route.tcl reads, and which the ECO stage writes empty), and
# routes again from the ECO's database.
set -u
: "${OUT_DIR:?}" "${NUM_THREADS:?}"
eco=${ECO_NAME:-6_3_eco}
log=$OUT_DIR/logs/$eco.log
pins=$OUT_DIR/reports/${eco}_access_pins.txt
touch "$pins"
for attempt in 1 2 3 4; do
    if openroad -no_init -no_splash -exit -threads "$NUM_THREADS" -log "$log" flow/top/eco_route.tcl; then
        exit 0
    fi
    found=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u)
    new=$(comm -13 <(sort -u "$pins") <(printf '%s\n' $found | sort -u))
    if [ -z "$new" ]; then
        echo "eco_route: attempt $attempt failed with no pin to take up" >&2
        exit 1
    fi
    printf '%s\n' $new >> "$pins"
    cp "$log" "$OUT_DIR/logs/${eco}_attempt$attempt.log"
    echo "eco_route: attempt $attempt stopped on $(echo $new | wc -w) pins without access; routing again" >&2
done
echo "eco_route: no attempt routed" >&2
exit 1

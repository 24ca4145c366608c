#!/bin/bash
# ============================================================================
# flat_timing.sh : flat timing of every corner and mode
# ============================================================================
# Usage: flat_timing.sh REPORT_DIR "CORNERS" "MODES"
# Inputs come from FLAT_TOP_NETLIST, FLAT_TOP_SPEF_<corner>, FLAT_LANE_NETLIST,
# FLAT_LANE_SPEF_<corner>, FLAT_UNANNOTATED_LIMIT and FLAT_THREADS.

report_dir=$1
corners=$2
modes=$3
mkdir -p "$report_dir"
summary=$report_dir/flat_summary.txt
: > "$summary"
status=0

# One corner a session, each mode in a session of its own
for corner in $corners; do
    top_spef_name=FLAT_TOP_SPEF_$corner
    lane_spef_name=FLAT_LANE_SPEF_$corner
    for mode in $modes; do
        log=$report_dir/flat_${mode}_${corner}.log
        start=$(date +%s)
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT_DIR=$report_dir \
        FLAT_SDC_DIR=${FLAT_SDC_DIR:-constraints/csc} \
        FLAT_TOP_SPEF=${!top_spef_name} FLAT_LANE_SPEF=${!lane_spef_name} \
            sta -no_init -no_splash -threads "${FLAT_THREADS:-4}" -exit scripts/flat_timing.tcl > "$log" 2>&1
        result=$?
        seconds=$(( $(date +%s) - start ))
        line=$(grep -m1 "^FLAT $mode" "$log")
        if [ $result -ne 0 ] || ! grep -q "^FLAT TIMING PASSED" "$log"; then
            status=1
            echo "${line:-FLAT $mode $corner no figures}  FAIL (${seconds} s)" | tee -a "$summary"
            grep "^FLAT ERROR\|^Error" "$log" | sed 's/^/    /' | tee -a "$summary"
        else
            echo "$line  pass (${seconds} s)" | tee -a "$summary"
        fi
    done
done

if [ $status -ne 0 ]; then
    echo "FLAT TIMING FAILED" | tee -a "$summary"
else
    echo "FLAT TIMING PASSED" | tee -a "$summary"
fi
exit $status

# ============================================================================
# report_place.tcl : placed timing of the top at SS in functional mode
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_place.odb mode
file mkdir $::env(OUT_DIR)/reports

# Clocks ideal until the tree is built, the lanes by their timing model
estimate_parasitics -placement
report_stage_timing $::env(OUT_DIR)/reports/4_place_timing.txt

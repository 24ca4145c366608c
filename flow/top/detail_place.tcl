# ============================================================================
# detail_place.tcl : legal placement of the top's cells
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/4_place.odb

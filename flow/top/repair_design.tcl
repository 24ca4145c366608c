# ============================================================================
# repair_design.tcl : slew, capacitance and fanout repair after placement
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_2_global_place.odb

estimate_parasitics -placement
repair_design

write_db $::env(OUT_DIR)/4_3_repair.odb

# ============================================================================
# repair_design.tcl : slew, capacitance and fanout repair after placement
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_2_global_place.odb

estimate_parasitics -placement

# Lane outputs over their limit take a buffer at the lane's pin before the
# repair. Left to repair_design on the placed lane's output limits, 74 of
# them took a buffer far along their nets, and the legalizer put about 60
# of those into the mouth of the west channel beside the way 0 data SRAM,
# where global routing then kept 112 of overflow (run T13).
source flow/top/port_buffers.tcl
buffer_ports place
buffer_lane_outputs place $::cfg(LANE_OUTPUT_CAP_MARGIN_GRT)
estimate_parasitics -placement
repair_design

write_db $::env(OUT_DIR)/4_3_repair.odb

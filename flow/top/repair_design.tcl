# ============================================================================
# repair_design.tcl : slew, capacitance and fanout repair after placement
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_2_global_place.odb

estimate_parasitics -placement

# Ports that meet logic and lane outputs over their limit take a buffer at
# their pin before the repair, so that the ECO round on the routed database
# finds only what routing changed (in run T11 that round placed 44 port
# buffers and 80 lane output buffers). Left to repair_design, 74 lane
# outputs over the placed lane's limits took a buffer far along their nets,
# and the legalizer put about 60 of those into the mouth of the west
# channel (run T13). The global route stage cannot place these buffers:
# insert_buffer there stopped on a floating point exception in the
# legalizer (run T14).
source flow/top/port_buffers.tcl
buffer_ports place
buffer_lane_outputs place $::cfg(LANE_OUTPUT_CAP_MARGIN_GRT)
estimate_parasitics -placement
repair_design

write_db $::env(OUT_DIR)/4_3_repair.odb

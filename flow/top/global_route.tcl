# ============================================================================
# global_route.tcl : top global routing, repair and antennas
# ============================================================================

source flow/top/corners.tcl
set ::clock_tree_built 1
load_top_corners 5_cts.odb

# Global route on the signal layers, a tenth of each held back. The lanes
# block M1 to M6, so the spine carries the top's wires alone: with the kit's
# quarter it kept its overflow through 25 extra iterations, with 0.15 it
# cleared in 10 and with 0.10 in 3.
set_global_routing_layer_adjustment [join $::cfg(SIGNAL_LAYERS) -] 0.10
global_route \
    -congestion_report_file $::env(OUT_DIR)/reports/6_1_congestion.rpt \
    -verbose

# Branches on the routed estimate, against the register mean. The tree
# stage trims them on the placement estimate, on which run T4's free
# registers had been left 60 ps late. Trimming here as well failed: buffers
# made in the database after the routed estimate stop the incremental
# router (EST-0104).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/trim.tcl
estimate_parasitics -global_routing
report_branches grt

# Repair on the routed estimate, rerouting only what moved, passes capped.
# Slew with a margin of 30%: run T5, repaired at a 15% margin here, read 110
# pins over the slew limit at sign-off, worst a BUFx3 with 165 um of wire to
# channel 3's entry registers (0.41 ns against 0.32 ns at SS). A cap on wire
# length (100 um) put 59 more buffers at the mouth of the west channel,
# where the west ports' wires reach 100 um, and global routing then kept
# 121 of overflow there through 50 extra iterations.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 5 -max_passes 10 -skip_last_gasp
repair_timing -hold -hold_margin $::cfg(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/6_1_congestion_repair.rpt

# Antennas after the timing repair, whose moves reroute nets. The kit's
# technology LEF has no antenna rules.
check_antennas
repair_antennas -iterations 3

estimate_parasitics -global_routing
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
report_corners $::env(OUT_DIR)/reports/6_1_grt_timing.txt

write_db $::env(OUT_DIR)/6_1_grt.odb

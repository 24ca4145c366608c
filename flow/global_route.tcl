# ============================================================================
# global_route.tcl : global routing, antennas and routed-estimate repair
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
load_corners 5_cts.odb

# Global route on M2 to M6, with the kit's quarter of each layer held back
set_global_routing_layer_adjustment [join $::cfg(SIGNAL_LAYERS) -] 0.25
global_route \
    -congestion_report_file $::env(OUT_DIR)/reports/6_1_congestion.rpt \
    -verbose

# Antennas; the kit's technology LEF has no antenna rules
check_antennas
repair_antennas -iterations 3

# Timing on the routed estimate. Repair here moved too slowly (each move
# reroutes), so the tree stage repairs with a margin for the routes instead.
estimate_parasitics -global_routing
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
report_corners $::env(OUT_DIR)/reports/6_1_grt_timing.txt

write_db $::env(OUT_DIR)/6_1_grt.odb

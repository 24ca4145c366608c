# ============================================================================
# detail_route.tcl : detailed routing on the global guides
# ============================================================================

source flow/settings.tcl
read_db $::env(OUT_DIR)/6_1_grt.odb

# Layers as in global routing; M1 stays for pin access
set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
detailed_route \
    -output_drc $::env(OUT_DIR)/reports/6_2_route_drc.rpt \
    -verbose    1

write_db $::env(OUT_DIR)/6_2_route.odb

# ============================================================================
# eco_route.tcl : detailed routing again after the ECO
# ============================================================================

# Every signal wire is taken up and routed again on the guides. Routing
# only the touched nets among the old wires crashed the router twice on
# run L8 (at 23 GB, once in the session of the edits and once alone).
source flow/settings.tcl
read_db $::env(OUT_DIR)/6_3_eco_grt.odb
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
detailed_route \
    -output_drc $::env(OUT_DIR)/reports/6_3_eco_drc.rpt \
    -verbose    1

write_db $::env(OUT_DIR)/6_3_eco.odb

# Parasitics for the final stage's Vt swap, after the database is written,
# since extraction drops the router's patches
source flow/extract.tcl
write_extracted $::env(OUT_DIR)/6_3_eco.spef

# ============================================================================
# eco_route.tcl : detailed routing of the nets that the ECO took up
# ============================================================================

# The router keeps the other wires and routes the nets without one on the
# guides of the incremental global route (eco.tcl).
source flow/settings.tcl
# The ECO round: 6_3_eco, 6_4_eco for the second or 6_5_eco for the third
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_3_eco"}]
read_db $::env(OUT_DIR)/${eco_name}_grt.odb

# Nets of pins that an earlier attempt found without access (eco_route.sh)
# lose their wires as well
set pins_file $::env(OUT_DIR)/reports/${eco_name}_access_pins.txt
if {[file exists $pins_file]} {
    set file [open $pins_file]
    set block [ord::get_db_block]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        set slash [string last / $line]
        set inst  [$block findInst [string range $line 0 $slash-1]]
        if {$inst eq "NULL"} {
            error "eco_route: no instance for pin $line"
        }
        set net [[$inst findITerm [string range $line $slash+1 end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco_route: [$net getName] taken up for $line"
        }
    }
    close $file
}
set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
detailed_route \
    -output_drc $::env(OUT_DIR)/reports/${eco_name}_drc.rpt \
    -verbose    1
write_db $::env(OUT_DIR)/${eco_name}.odb

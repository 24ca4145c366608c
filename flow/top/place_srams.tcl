# ============================================================================
# place_srams.tcl : cache SRAMs in the middle of the spine
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_2_lanes.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::cfg(SRAM_HALO) * $dbu)}]
set spine_west [expr {[[[ord::get_db] findMaster csc_lane] getWidth] / double($dbu)}]
set centre     [expr {[[$block getDieArea] yMax] / (2.0 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::cfg(MACROS)} {
        lappend srams $inst
    }
}

# Pin edges face the cache logic, between the port bands of the lower and
# upper lanes, and place_macro puts the M4 pins on track
set placed {}
foreach key {SRAM_DATA_0 SRAM_DATA_1 SRAM_TAG} {
    lassign $::cfg($key) pattern dx dy orientation
    set x [expr {$spine_west + $dx}]
    set y [expr {$centre + $dy}]
    set found {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$key: $pattern matches [llength $found] SRAMs"
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed $name
    set box [$inst getBBox]
    puts [format "sram %-24s %-2s (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $placed] != [llength $srams]} {
    error "[llength $srams] SRAMs in the netlist, [llength $placed] placed"
}

write_db $out_dir/2_3_srams.odb

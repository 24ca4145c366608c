# ============================================================================
# place_lanes.tcl : four lane copies beside the spine
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_1_floorplan.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lane   [[ord::get_db] findMaster csc_lane]
set grid_x [expr {round($::cfg(GRID_X) * $dbu)}]
set grid_y [expr {round($::cfg(GRID_Y) * $dbu)}]
set column [dict create west 0 east [expr {[$lane getWidth] + round($::cfg(SPINE_WIDTH) * $dbu)}]]
set row    [dict create south 0 north [expr {[$lane getHeight] + round($::cfg(LANE_CHANNEL) * $dbu)}]]

# Each origin on the 1.728 x 8.64 um grid, so that a mirrored copy keeps its
# pins on the top's tracks. place_macro snaps pins to tracks, and a copy that
# moves is an error.
foreach key {LANE_0 LANE_1 LANE_2 LANE_3} {
    lassign $::cfg($key) name side level orientation
    set x [dict get $column $side]
    set y [dict get $row $level]
    if {$x % $grid_x || $y % $grid_y} {
        error "$key: origin ($x, $y) is off the grid"
    }
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "$key: $name snapped to ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
    }
    $inst setPlacementStatus FIRM
    puts [format "lane %-8s %-2s (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Channels between stacked lanes, at most 12 um
foreach {lower upper} {u_lane0 u_lane1 u_lane2 u_lane3} {
    set channel [expr {([[[$block findInst $upper] getBBox] yMin] - \
                        [[[$block findInst $lower] getBBox] yMax]) / double($dbu)}]
    puts [format "channel %s to %s: %.3f um" $lower $upper $channel]
    if {$channel > 12.0} {
        error "channel between $lower and $upper is $channel um"
    }
}

write_db $out_dir/2_2_lanes.odb

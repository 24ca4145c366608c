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

# No cell in the mouth of the west channel. There the way 0 data SRAM and
# its halo close the spine's west edge from below the channel to above it,
# so repair buffers of nets along that edge were legalized into the
# channel's last rows: 138 cells within 20 um of the spine in run T13's
# placement against 90 in run T11's, and 112 of overflow around them at
# global route, where run T11 had none. The rows there are cut, so neither
# the tapcells nor the placer use them.
set lane_box  [[$block findInst u_lane0] getBBox]
set upper_box [[$block findInst u_lane1] getBBox]
set mouth_x   [expr {[$lane_box xMax] - round($::cfg(CHANNEL_MOUTH_KEEPOUT) * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$lane_box yMax] || [$box yMax] > [$upper_box yMin] || [$box xMax] <= $mouth_x} {
        continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set x0      [$box xMin]
    set x1      [$box xMax]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x0 [$box yMin] $orient HORIZONTAL \
        [expr {($mouth_x - $x0) / $spacing}] $spacing
    if {$x1 > [$lane_box xMax]} {
        odb::dbRow_create $block ${name}_east $site [$lane_box xMax] [$box yMin] $orient HORIZONTAL \
            [expr {($x1 - [$lane_box xMax]) / $spacing}] $spacing
    }
    incr cut
}
puts [format "channel mouth kept free of cells: %d rows cut from x %.3f to %.3f um" $cut \
    [expr {$mouth_x / double($dbu)}] [expr {[$lane_box xMax] / double($dbu)}]]

write_db $out_dir/2_2_lanes.odb

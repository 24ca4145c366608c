# ============================================================================
# floorplan.tcl : outline, rows and tracks of the top
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)

# Views: kit, SRAMs and the lane abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(LANE_VIEWS)/csc_lane.lef]] {
    read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $::cfg(DESIGN)

# Outline: two lane columns beside the spine, two lanes a column across the
# channel, everything on the lanes' grid
set lane   [[ord::get_db] findMaster csc_lane]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {(2 * [$lane getWidth]) / double($dbu) + $::cfg(SPINE_WIDTH)}]
set height [expr {(2 * [$lane getHeight]) / double($dbu) + $::cfg(LANE_CHANNEL)}]
foreach {size grid} [list $width $::cfg(GRID_X) $height $::cfg(GRID_Y)] {
    set steps [expr {$size / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "outline $width x $height is off the $::cfg(GRID_X) x $::cfg(GRID_Y) um grid"
    }
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um" $width $height]

# Rows along the south and north edges go, since their rails would lie half
# outside the die and lose their vias.
set block [ord::get_db_block]
set top_row [expr {round(($height - 0.27) * $dbu)}]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y == 0 || $y == $top_row} {
        odb::dbRow_destroy $row
    }
}

write_db $out_dir/2_1_floorplan.odb

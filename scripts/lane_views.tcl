# ============================================================================
# lane_views.tcl : lane abstract and timing model for the top
# ============================================================================

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output.
source flow/settings.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Views of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(LANE_DB)

# Constraints without driving cells or case analysis
# write_timing_model adds an input's driving cell into every arc (25 ps at
# the clock port), and case analysis would drop the test arcs that the top's
# other modes time. Both commands are ignored while the lane's SDC is read,
# in every file that it sources.
source $platform_dir/setRC.tcl
proc set_driving_cell  {args} {}
proc set_case_analysis {args} {}
set ::clock_tree_built [expr {[info exists ::env(LANE_CLOCK_BUILT)] && $::env(LANE_CLOCK_BUILT)}]
read_sdc $::env(LANE_SDC)

# Clock tree, for a lane database from before its own
# The tree stays in this session only, so that the model's arcs and clock pin
# load are those of a buffered clock.
if {!$::clock_tree_built} {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$first_tag \
        -buf_list "BUFx4_ASAP7_75t_$first_tag BUFx8_ASAP7_75t_$first_tag BUFx12_ASAP7_75t_$first_tag"
}
set_propagated_clock [all_clocks]

# Placement parasitics, written out for the outputs' resistance inside the
# lane, then the model with the routed lane's input tables and pin limits.
# Until run T12 this view held one scalar constraint an input and no output
# limit, so the top placed and repaired without the limits that its later
# stages read from the routed lane.
set spef $view_dir/csc_lane_${corner}_placed.spef
estimate_parasitics -placement -spef_file $spef

# The chains are stitched after placement, so in the placed lane scan_in
# reaches no register and scan_out no arc
set unmodelled_ports {scan_in* scan_out*}
source flow/lane_model.tcl
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/csc_lane.lef
}

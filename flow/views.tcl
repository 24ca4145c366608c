# ============================================================================
# views.tcl : abstract, timing model, netlist and SPEF of one corner
# ============================================================================

# One corner a session: with several loaded, every model gets the slow
# corner's clock to output, which hides hold at the top
source flow/settings.tcl
source flow/extract.tcl
set corner $::env(CORNER)
set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir

set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/6_final.odb

# Parasitics; the kit has one extraction rule set for every corner
extract_spef $view_dir/csc_lane_$corner.spef

# The functional SDC without port drivers, since write_timing_model adds an
# input's driving cell into every arc (25 ps at the clock port), and without
# case analysis, which would drop the scan arcs that the top's test modes time
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_sdc $::cfg(SDC)
set_propagated_clock [all_clocks]

set spef $view_dir/csc_lane_$corner.spef
set unmodelled_ports {}
source flow/lane_model.tcl

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/csc_lane.lef
    write_verilog $view_dir/csc_lane.v
}

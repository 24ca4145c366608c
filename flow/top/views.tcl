# ============================================================================
# views.tcl : top netlist, SDC and SPEF of one corner
# ============================================================================

# One corner a session, as for the lane's views
source flow/settings.tcl
source flow/extract.tcl
set corner   $::env(CORNER)
set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir

set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_liberty $::env(LANE_TIMING)/csc_lane_$corner.lib
read_db $::env(OUT_DIR)/6_final.odb

extract_spef $view_dir/csc_$corner.spef

# Corner-free views, once
if {$corner eq "slow"} {
    set ::clock_tree_built 1
    read_sdc $::cfg(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/csc.sdc
    write_verilog $view_dir/csc.v
}

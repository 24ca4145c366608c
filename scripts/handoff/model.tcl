# ============================================================================
# model.tcl : timing model of the top at one corner
# ============================================================================

# One corner a session, as for the lane's views: with several loaded, every
# model gets the slow corner's delays
source flow/settings.tcl
suppress_message STA 1212
set corner $::env(CORNER)
set design $::cfg(DESIGN)

set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_liberty $::env(LANE_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The functional SDC without port drivers, since write_timing_model adds an
# input's driving cell into every arc, and without case analysis, which
# would drop the scan and BIST arcs that the chip's test modes time. Clock
# uncertainty is left to the chip, which adds its own.
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_sdc $::cfg(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)

# ============================================================================
# common.tcl : database, views, constraints and wire RC for a stage
# ============================================================================

source flow/settings.tcl
suppress_message STA 1212

proc load_stage {database {mode flow}} {
    foreach lib [concat $::cell_libs $::macro_libs] {
        read_liberty $lib
    }
    read_db $::env(OUT_DIR)/$database
    read_sdc $::cfg(SDC)

    # The flow repairs the paths of every mode at once, so the scan
    # controls and the collar select run free; reports keep the mode
    if {$mode eq "flow"} {
        foreach name $::cfg(FLOW_FREE) {
            set objects [get_ports -quiet $name]
            if {![llength $objects]} {
                set objects [get_pins $name]
            }
            unset_case_analysis $objects
        }
    }

    # Wire RC: the kit's layer figures, and the clock on M5 rather than
    # the kit's 51 ohm/um estimate
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]

    set_dont_use $::cfg(RESIZE_DONT_USE)
}

# Timing summary of a stage, also printed in the log
proc report_stage_timing {file} {
    tee -file $file -quiet stage_timing
    report_worst_slack -max
    report_worst_slack -min
}

proc stage_timing {} {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
    report_checks -path_delay min -group_path_count 10 -format end
    report_design_area
}

# ============================================================================
# corners.tcl : slow and fast views for the stages after placement
# ============================================================================

source flow/common.tcl

set corners {slow fast}

# Liberty of each corner, the SRAM's one view in both; the database, the
# SDC and the wire RC as in load_stage
proc load_corners {database {mode flow}} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set process [dict get {slow SS typical TT fast FF} $corner]
        foreach lib $::cell_libs {
            read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(OUT_DIR)/$database
    read_constraints $mode

    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]

    set_dont_use $::cfg(RESIZE_DONT_USE)
}

# The SDC again, so that port budgets follow the tree once it is built
proc read_constraints {mode} {
    read_sdc $::cfg(SDC)
    if {$mode eq "flow"} {
        foreach name $::cfg(FLOW_FREE) {
            set objects [get_ports -quiet $name]
            if {![llength $objects]} {
                set objects [get_pins $name]
            }
            unset_case_analysis $objects
        }

        # Shift runs at 5 ns with half of it for scan_en, so the flow gives
        # the scan enable three of its cycles rather than one
        set enable [get_ports $::cfg(SCAN_ENABLE)]
        set_multicycle_path -setup 3 -from $enable
        set_multicycle_path -hold  2 -from $enable
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Worst and total slack of each corner, then the paths
proc report_corners {file} {
    tee -file $file -quiet corner_timing
}

proc corner_timing {} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%-5s %-4s worst %9.2f  total %11.2f" $corner $side $worst $total]
        }
    }
    report_clock_skew -setup
    report_clock_skew -hold
    foreach corner $::corners {
        puts "\n==== $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
    report_design_area
}

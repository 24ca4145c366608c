# ============================================================================
# flat_timing.tcl : flat top and lane timing in sta
# ============================================================================

# Inputs
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set lane_netlist  $::env(FLAT_LANE_NETLIST)
set lane_spef     $::env(FLAT_LANE_SPEF)
set report_dir    $::env(FLAT_REPORT_DIR)
set sdc_dir       $::env(FLAT_SDC_DIR)
set lanes         {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_cells    1000
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "FLAT ERROR: $text"
}

# Stop before the timer with a missing input. A top without its SPEF
# (none, before routing) is still timed, and the run fails.
set spefs [list $lane_spef csc_lane]
if {$top_spef eq "none"} {
    problem "no SPEF for the top"
} else {
    lappend spefs $top_spef csc
}
foreach file [list $top_netlist {*}[dict keys $spefs] $lane_netlist $lane_spef $sdc_dir/$mode.sdc] {
    if {![file readable $file]} {
        puts "FLAT ERROR: missing input $file"
        puts "FLAT TIMING FAILED"
        exit 1
    }
}

# A SPEF names its design in its header
proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set i 0} {$i < 20 && [gets $channel line] >= 0} {incr i} {
        regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design
    }
    close $channel
    return $design
}
foreach {file design} $spefs {
    if {[spef_design $file] ne $design} {
        problem "$file holds design '[spef_design $file]', not $design"
        puts "FLAT TIMING FAILED"
        exit 1
    }
}

# Kit views of the corner, as flow/settings.tcl picks them at SS
set ::env(FLOW_CONFIG) flow/top/csc.mk
source flow/settings.tcl
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach macro [concat $::cfg(MACROS) $::cfg(LANE_MACROS)] {
    read_liberty $lib_dir/$macro.lib
}

# Netlists: the lane's own module under the top's four instances
read_verilog $lane_netlist
read_verilog $top_netlist
link_design csc

foreach lane $lanes {
    set instance [sta::find_instance $lane]
    if {$instance eq "NULL" || $instance eq ""} {
        problem "no instance $lane in the top netlist"
        continue
    }
    if {[$instance is_leaf] || [[$instance cell] name] ne "csc_lane"} {
        problem "$lane is not a linked csc_lane"
        continue
    }
    set count [llength [get_cells -quiet $lane/*]]
    if {$count < $lane_cells} {
        problem "$lane holds $count cells"
    }
}
if {[llength $problems] > ($top_spef eq "none")} {
    puts "FLAT TIMING FAILED"
    exit 1
}
set leaf_count [llength [sta::network_leaf_instances]]
puts "flat: $leaf_count leaf cells"

# Parasitics: the top's, then the lane's own at each copy
if {$top_spef ne "none"} {
    read_spef $top_spef
}
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# Constraints. An SDC line that errors stops the run.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_dir/$mode.sdc} message]} {
    problem "$sdc_dir/$mode.sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Unannotated nets, counted by the part that owns them
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set listing_file [open $report_dir/flat_${mode}_${corner}_unannotated.txt w]
puts $listing_file $text
close $listing_file
set unannotated [dict create top 0]
foreach lane $lanes {
    dict set unannotated $lane 0
}
set listing 0
foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Found} $line]} {
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set part top
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            set part $lane
        }
    }
    if {$part eq "top" && $top_spef eq "none"} {
        dict incr unannotated $part
        continue
    }

    # Dummy clock loads drive no net, so they have nothing to annotate
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    }
    dict incr unannotated $part
}
dict for {part count} $unannotated {
    puts "flat: $part unannotated $count"
    if {$count > $unannotated_limit} {
        problem "$part has $count unannotated drivers, over $unannotated_limit"
    }
}

# Figures
set_cmd_units -time ps
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set failing 0
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
}

set report $report_dir/flat_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

puts [format "FLAT %-7s %-4s setup WNS %9.1f TNS %11.1f  hold worst %8.1f TNS %9.1f  failing %6d" \
    $mode $corner [expr {min($setup_worst, 0)}] $setup_total $hold_worst $hold_total $failing]
if {$setup_worst < 0 || $hold_worst < 0} {
    problem "$mode $corner misses timing"
}

# Slew and capacitance against Liberty's and the SDC's limits, inside the
# lanes too, where the top's own timing reads only the lane's model: in run
# T8 the top drove lane inputs at up to 491 ps, which only this session saw
foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
    puts "flat: $count pins over the $kind limit"
    if {$count > 0} {
        problem "$mode $corner: $count pins over the $kind limit"
    }
}
if {[llength $problems]} {
    puts "FLAT TIMING FAILED"
    exit 1
}
puts "FLAT TIMING PASSED"
exit 0

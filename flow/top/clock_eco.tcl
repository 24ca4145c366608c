# ============================================================================
# clock_eco.tcl : clock buffers moved to the registers they drive
# ============================================================================

# Sign-off holds every clock pin to 60 ps of slew at TT. In run T11 a
# branch buffer of the tree under u_steer.g_channel[0].index_clk stood 20 to
# 43 um from its 15 registers, which read up to 66.3 ps while the buffer's
# own output read 19.4 ps: the wire made the slew. Each buffer with a clock
# pin over CLOCK_SLEW_TARGET_PS at TT on the routed extraction moves to the
# middle of its loads, and only the nets of the buffers that moved lose
# their wires.
source flow/top/corners.tcl
set ::clock_tree_built 1
set ::corners {typical}

set eco_source $::env(ECO_SOURCE)
set eco_name   $::env(ECO_NAME)
set target     $::env(CLOCK_SLEW_TARGET_PS)
puts "clock_eco: $eco_name from $eco_source, clock pins over $target ps at TT"

load_top_corners $eco_source.odb func
read_spef -corner typical $::env(OUT_DIR)/$eco_source.spef
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock pins over the target, by the buffer that drives them
proc clock_pins_over {limit} {
    set over {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend over [get_full_name [get_cells -of_objects $driver]] [list [get_full_name $pin] $slew]
    }
    return $over
}
set over [clock_pins_over $target]
set worst 0
dict for {driver pins} $over {
    foreach pin $pins {
        set worst [expr {max($worst, [lindex $pin 1])}]
    }
    puts [format "clock_eco: %-60s %3d pins over, worst %.1f ps" $driver [llength $pins] \
        [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]]
}
puts [format "clock_eco: before, %d buffers with pins over %s ps, worst %.1f ps" [dict size $over] $target $worst]

# Buffers to the middle of their loads' bounding box
global_route -start_incremental
set moved {}
dict for {driver pins} $over {
    set inst [sta::sta_to_db_inst [get_cells $driver]]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        puts "clock_eco: $driver is a [[$inst getMaster] getName], not moved"
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    puts [format "clock_eco: %s from (%.1f, %.1f) to (%.1f, %.1f) um" $driver \
        [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Only the moved buffers are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $moved]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Both nets of each moved buffer lose their wires
set rerouted 0
set report [open $::env(OUT_DIR)/reports/${eco_name}_moved.txt w]
foreach inst $moved {
    puts $report [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
close $report
puts "clock_eco: [llength $moved] buffers moved, $rerouted routed nets taken up"
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/${eco_name}_congestion.rpt
write_db $::env(OUT_DIR)/${eco_name}_grt.odb

# No pin without access is known yet for this database (eco_route.sh)
close [open $::env(OUT_DIR)/reports/${eco_name}_access_pins.txt w]

# Estimate on the global routes of the moved nets, the rest as extracted
if {[llength $moved]} {
    estimate_parasitics -global_routing
    set after [clock_pins_over [expr {$target - 10}]]
    dict for {driver pins} $after {
        puts [format "clock_eco: after, %-60s %3d pins over %s ps, worst %.1f ps (global route estimate)" \
            $driver [llength $pins] [expr {$target - 10}] [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]]
    }
}

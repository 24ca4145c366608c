# ============================================================================
# eco.tcl : port buffers, slew, setup and hold on the routed lane
# ============================================================================

source flow/corners.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_corners 6_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing from the routes, as the sign-off run reads it
extract_spef $::env(OUT_DIR)/6_2_route.spef $::corners
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells and their places before the edits
set before_master {}
set before_place  {}
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place  [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# A buffer at every port but the clock. Timing repair after the tree had
# taken some out, and the hand-off rules want one between port and logic.
proc is_buffer {iterm} {
    string match BUFx* [[[$iterm getInst] getMaster] getName]
}
set port_buffer BUFx4_ASAP7_75t_$first_tag
set added_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        set ok [expr {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]}]
    } else {
        set ok [expr {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]
                      && [[lindex $iterms 0] isOutputSignal]}]
    }
    if {$ok} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]
    lappend added_ports [$bterm getName]
}
puts "eco: port buffers added at [llength $added_ports] ports: $added_ports"

# Wide nets on failing paths split by place. The packer's fill level and
# the FIFO's pointers reach 80 to 120 loads across the lane from one buffer,
# and the far loads took 150 ps of wire (run L8), which the repair below
# does not take apart. Each half of the loads, cut across the longer side of
# their box, gets a buffer at its centre, twice over.
set wide_limit 32
set wide {}
sta::with_output_to_variable report {
    report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 \
        -fields {slew cap fanout} -format full
}
foreach line [split $report "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+\s+\S+\s+\S+\s+[\^v]\s+(\S+/\S+)\s+\(} $line -> fanout pin]
        && $fanout > $wide_limit} {
        dict set wide $pin $fanout
    }
}

proc load_halves {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set placed {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend placed [list $load $x $y]
    }
    set placed [lsort -real -index $index $placed]
    set middle [expr {[llength $placed] / 2}]
    return [list [lmap entry [lrange $placed 0 $middle-1] {lindex $entry 0}] \
                 [lmap entry [lrange $placed $middle end] {lindex $entry 0}]]
}

proc split_loads {net loads depth} {
    global split_count dbu first_tag
    foreach half [load_halves $loads] {
        if {$depth > 1 && [llength $half] > 2 * $::wide_limit / 3} {
            split_loads $net $half [expr {$depth - 1}]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $half {
            lassign [$load getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        set count [llength $half]
        incr split_count
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$first_tag -net [get_nets [$net getName]] \
            -load_pins $pins -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name split_buffer_$split_count
    }
}

set split_count 0
dict for {pin fanout} $wide {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    split_loads $net $loads 2
}
puts "eco: [dict size $wide] nets over $wide_limit loads on failing paths split with $split_count buffers"

# Slew and capacitance, setup without removing buffers, then hold with
# a margin for the top's flat timing, which reads hold inside a block a few
# ps worse than the block alone
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -skip_buffer_removal

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name]
        && [dict get $before_master $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, or whose cells changed or moved,
# are taken up and routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]
        || [dict get $before_master $name] ne [[$inst getMaster] getName]
        || [dict get $before_place $name] ne [$inst getLocation]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] cells new, resized or moved; $rerouted routed nets taken up"
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/6_3_eco_congestion.rpt

write_db $::env(OUT_DIR)/6_3_eco_grt.odb

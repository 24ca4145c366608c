# ============================================================================
# port_buffers.tcl : buffers at the top's ports and the lanes' outputs
# ============================================================================

# Centre of a pin in database units
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Ports
# Sign-off's electrical check wants a buffer or pad between each port that
# switches and the logic. The flow buffers no port of its own accord; most
# ports met a buffer of the placement's repairs, but in run T8, 44 did not:
# the 40 scan_out ports met their output gates, md_req_ready, wr0_ready and
# wr1_ready met gates, and tile0_valid a clock gate's enable. Each such port
# gets a PORT_BUFFER at its pin: an input's buffer drives all its loads, an
# output's buffer drives the port. Clock ports, ports on a lane pin alone and
# tied ports are left as they are.
proc buffer_or_block {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set view [sta::find_liberty_cell [$master getName]]
    return [expr {$view ne "NULL" && $view ne "" && ([$view is_buffer] || [$view is_inverter])}]
}
proc buffer_ports {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
            continue
        }
        set loads {}
        set bare 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
                if {![buffer_or_block $iterm]} {
                    set bare 1
                }
            } else {
                lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {![buffer_or_block $iterm]} {
                    set bare 1
                }
            }
        }
        if {!$bare || $tied} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $::cfg(PORT_BUFFER) -net [$net getName] -load_pins $loads \
                -location [list $x $y] -buffer_name port_buffer
        } else {
            insert_buffer -buffer_cell $::cfg(PORT_BUFFER) -net [$net getName] -load_pins [list [sta::find_pin $name]] \
                -location [list $x $y] -buffer_name port_buffer
        }
        incr port_buffers
        puts [format "%s: port buffer at %s (%.1f, %.1f)" $stage $name $x $y]
    }
    puts "$stage: $port_buffers port buffers"
}

# Lane outputs
# The lane model holds each output to the load that the lane's wire from
# the output's driver to its pin may charge (flow/views.tcl): the model puts
# that wire's resistance into its driver, and in run T9 the top read 215 ps
# at place14901/A on lane 0's sec_data[225], 138 um from the pin, where flat
# timing read 393 ps. Each lane output whose load passes its limit less
# LANE_OUTPUT_CAP_MARGIN gets a LANE_OUTPUT_BUFFER at its pin, which drives
# all the net's other loads. Loads come from the global routes or the
# extraction, and limits from the three models: in run T10's first attempt, which buffered the outputs
# that report_check_types listed, that report left out lane 3's
# sec_data[235] at 25.3 fF against 24.3, which the final stage read at 28.1.
# The margin covers what routing and the final stage's cell swaps add; in
# the second attempt lane 3's sec_data[125] still grew from 19.0 to 25.4 fF
# against 24.0 in routing, next to the new buffers of its neighbours.
proc lane_output_limits {lib_dir corners} {
    set limits {}
    foreach corner $corners {
        set channel [open $lib_dir/csc_lane_$corner.lib]
        set text [read $channel]
        close $channel
        foreach {all name cap} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*max_capacitance : ([0-9.]+);} $text] {
            if {![dict exists $limits $name] || $cap < [dict get $limits $name]} {
                dict set limits $name $cap
            }
        }
    }
    if {![dict size $limits]} {
        error "no output capacitance limit in the lane models"
    }
    return $limits
}
# After placement a single slow scene is loaded, with the placed lane's
# views; later stages load every corner and the routed lane's views
proc buffer_lane_outputs {stage margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {[info exists ::corners]} {
        set output_limits [lane_output_limits $::env(LANE_TIMING) $::corners]
        set scenes [lmap corner $::corners {sta::find_scene $corner}]
    } else {
        set output_limits [lane_output_limits $::env(LANE_VIEWS) slow]
        set scenes [list [sta::cmd_scene]]
    }
    set lane_output_buffers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "csc_lane"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {![dict exists $output_limits $name]} {
                error "lane output $name has no capacitance limit"
            }
            set limit [dict get $output_limits $name]
            set sta_net [get_nets -of_objects [sta::find_pin [$inst getName]/$name]]
            set load 0
            foreach scene $scenes {
                set load [expr {max($load, [$sta_net capacitance $scene max] * 1e15)}]
            }
            if {$load <= $limit * (1 - $margin)} {
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads [sta::find_pin [$bterm getName]]
            }
            lassign [iterm_xy $iterm] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            insert_buffer -buffer_cell $::cfg(LANE_OUTPUT_BUFFER) -net [$net getName] -load_pins $loads \
                -location [list $x $y] -buffer_name lane_output_buffer
            incr lane_output_buffers
            puts [format "%s: lane output buffer at %s/%s (%.1f, %.1f), %.1f fF against %.1f, %d loads" \
                      $stage [$inst getName] $name $x $y $load $limit [llength $loads]]
        }
    }
    puts "$stage: $lane_output_buffers lane output buffers"
}

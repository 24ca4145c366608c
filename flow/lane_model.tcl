# ============================================================================
# lane_model.tcl : lane timing model with input tables and pin limits
# ============================================================================

# Sourced with corner, view_dir, spef and unmodelled_ports set, the lane's
# constraints read and its parasitics loaded. spef holds the parasitics of
# the lane's outputs; ports matching unmodelled_ports may lack a constraint
# or an output arc in the model.

# Input transitions (ps) at which the model's setup and hold are written.
# write_timing_model gives each input one scalar setup and hold for the
# transition that the SDC sets. Written for an ideal edge, in run T8 with
# lane L11 the top read +53.8 ps at u_lane0/in_data[47], whose 320 ps
# transition slowed the lane's first hold buffer to 127 ps, and flat timing
# read -23.7 ps. The model now holds a table over the pin's transition; at
# 300 ps lane L11's setup there rises from -74 to -16 ps.
set input_transitions {0 40 80 160 320}
# Each input pin's max_transition: the kit's 320 ps at the lane's first
# cells, less 20 ps for the wire inside the lane (2 ps in flat timing of run
# T8). The model carries no limit of its own, so the top drove lane inputs
# at up to 491 ps (u_lane1/bist_mask[1]) with its sign-off passing.
set input_max_transition 300
# Each output pin's max_capacitance: the load at which the model's output
# transition reaches 160 ps. The top reads the model's transition at the
# pin and under-reads the far end of a long net: in run T8, 283 ps at
# place14877/A on lane 3's sec_data[59], where flat timing read 432 ps.
set output_max_transition 160
# Each output pin's max_capacitance is also held to the pin's own
# capacitance (the lane's wire) plus OUTPUT_RC_PS over the resistance
# between the output's driver and its pin inside the lane. The model puts
# that resistance into its driver, so the top charges its own wire through
# none: in run T9 with lane L11, the top read 215 ps at place14901/A on lane
# 0's sec_data[225] (a BUFx5 1734 ohm inside the lane, 39 fF outside it),
# and flat timing read 393 ps against the limit of 320. On the lane outputs
# of that run where the resistance times the top's load passed 10 ps, flat
# timing read up to 3.0 times that product more than the top. At 20 ps the
# miss stays under about 60 ps, inside the 105 ps between the top's worst
# lane output (215 ps) and the limit; a longer net takes a buffer at the
# lane's pin (the top's ECO stage).
set output_rc_ps 20

# Resistance (ohm) from each output's driver to its pin, read from that
# SPEF: the sum along the resistor path from the driving cell's pin to the
# port's node
proc output_resistances {file} {
    set channel [open $file]
    set scale 1.0
    set names {}
    set found {}
    set section ""
    set net ""
    while {[gets $channel line] >= 0} {
        set first [lindex $line 0]
        if {$first eq "*R_UNIT"} {
            set scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
            continue
        }
        switch -- $first {
            *NAME_MAP { set section map; continue }
            *D_NET    { set section net; set port ""; set driver ""; set edges {}; continue }
            *CONN     { set section conn; continue }
            *CAP      { set section cap; continue }
            *RES      { set section res; continue }
            *END {
                if {$port ne "" && $driver ne ""} {
                    dict set found $port [path_resistance $edges $driver $port]
                }
                set section ""
                continue
            }
        }
        if {$section eq "conn" && $first eq "*P" && [lindex $line 2] eq "O"} {
            set port [lindex $line 1]
        } elseif {$section eq "conn" && $first eq "*I" && [lindex $line 2] eq "O"} {
            set driver [lindex $line 1]
        } elseif {$section eq "res" && [llength $line] == 4} {
            lappend edges [lindex $line 1] [lindex $line 2] [expr {[lindex $line 3] * $scale}]
        }
    }
    close $channel
    return $found
}
proc path_resistance {edges from to} {
    set next {}
    foreach {a b r} $edges {
        dict lappend next $a $b $r
        dict lappend next $b $a $r
    }
    set reached [dict create $from 0.0]
    set queue [list $from]
    while {[llength $queue]} {
        set node [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {![dict exists $next $node]} {
            continue
        }
        foreach {other r} [dict get $next $node] {
            if {![dict exists $reached $other]} {
                dict set reached $other [expr {[dict get $reached $node] + $r}]
                lappend queue $other
            }
        }
    }
    if {![dict exists $reached $to]} {
        error "views: no resistor path from $from to output $to"
    }
    return [dict get $reached $to]
}
set output_resistance [output_resistances $spef]

# The constraints at each input transition, from the lane's own timing of
# the mode: write_timing_model's setup at u_lane0/in_data[47] was 20 ps
# under what the lane's timing of the same path gives (-13.3 against
# 6.9 ps at 320 ps), about the late derate on the capture clock, and flat
# timing of run T8 read that much more than the top. Clock uncertainty is
# left to the top, which adds its own.
set clock_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_names [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
        lappend data_inputs $port
    }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set clock  [lindex [all_clocks] 0]
if {[llength [all_clocks]] != 1} {
    error "views: [llength [all_clocks]] clocks in $::cfg(SDC), the constraints assume one"
}
set period [get_property $clock period]
set constraint {}
foreach transition $input_transitions {
    set_input_transition $transition $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        set pin  [sta::find_pin $name]
        foreach edge {rise fall} {
            set slack [get_property $pin slack_max_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set required [expr {[get_property $pin arrival_max_$edge] + $slack}]
                dict lappend constraint [list $name setup_rising $edge] [format %.5f [expr {$period - $required}]]
            }
            set slack [get_property $pin slack_min_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set required [expr {[get_property $pin arrival_min_$edge] - $slack}]
                dict lappend constraint [list $name hold_rising $edge] [format %.5f $required]
            }
        }
    }
}

# The model's arcs and pins, at an ideal input edge
set_input_transition 0 $data_inputs
set part $view_dir/csc_lane_${corner}_arcs.lib
write_timing_model -library_name csc_lane_$corner -cell_name $::cfg(DESIGN) $part
set channel [open $part]
set text [read $channel]
close $channel
file delete $part

# Each scalar constraint of the model becomes a table over the input
# transition, with the values above
set index [join $input_transitions ", "]
set scalar {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
set merged ""
set start 0
set pin_name ""
set type ""
set replaced 0
set kept {}
foreach range [regexp -all -inline -indices $scalar $text] {
    if {[lindex $range 0] < $start} {
        continue
    }
    lassign $range first last
    regexp "^$scalar" [string range $text $first $last] -> edge
    # The pin and the timing type that own this constraint
    set pin_at [string last {pin("} $text $first]
    regexp {pin\("([^"]+)"\)} [string range $text $pin_at [expr {$pin_at + 200}]] -> pin_name
    set type_at [string last {timing_type : } $text $first]
    regexp {timing_type : (\S+);} [string range $text $type_at [expr {$type_at + 100}]] -> type
    set key [list $pin_name $type $edge]
    if {![dict exists $constraint $key]} {
        lappend kept "$pin_name $type $edge"
        continue
    }
    set row [dict get $constraint $key]
    if {[llength $row] != [llength $input_transitions]} {
        error "views: $key has [llength $row] values for [llength $input_transitions] transitions"
    }
    append merged [string range $text $start [expr {$first - 1}]]
    append merged "${edge}_constraint(input_transition) \{\n          index_1(\"$index\");\n          values(\"[join $row ", "]\");\n        \}"
    set start [expr {$last + 1}]
    incr replaced
    dict unset constraint $key
}
append merged [string range $text $start end]
foreach key [dict keys $constraint] {
    foreach pattern $unmodelled_ports {
        if {[string match $pattern [lindex $key 0]]} {
            dict unset constraint $key
            break
        }
    }
}
if {[dict size $constraint]} {
    error "views: the model has no group for [dict size $constraint] timed constraints, such as [lindex [dict keys $constraint] 0]"
}
if {$replaced == 0} {
    error "views: no constraint replaced"
}
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
set at [string first "  lu_table_template(" $merged]
if {$at < 0} {
    error "views: no table template in the model"
}
set merged [string range $merged 0 [expr {$at - 1}]]$template[string range $merged $at end]
set count $replaced

# Pin limits
proc output_limit {block limit} {
    set cap ""
    foreach {all index table} [regexp -all -inline {_transition\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} $block] {
        set loads [split [string map {" " ""} $index] ,]
        set slews [split [string map {" " ""} $table] ,]
        set reach [lindex $loads 0]
        for {set i 1} {$i < [llength $loads]} {incr i} {
            set s0 [lindex $slews [expr {$i - 1}]]
            set s1 [lindex $slews $i]
            if {$s1 <= $limit} {
                set reach [lindex $loads $i]
                continue
            }
            if {$s0 < $limit} {
                set c0 [lindex $loads [expr {$i - 1}]]
                set reach [expr {$c0 + ([lindex $loads $i] - $c0) * ($limit - $s0) / ($s1 - $s0)}]
            }
            break
        }
        if {$cap eq "" || $reach < $cap} {
            set cap $reach
        }
    }
    return $cap
}
set limited ""
set start 0
set inputs 0
set outputs 0
set resistive 0
foreach {range name_range direction_range} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\s*direction : (input|output);} $merged] {
    lassign $range first last
    set name      [string range $merged {*}$name_range]
    set direction [string range $merged {*}$direction_range]
    append limited [string range $merged $start $last]
    set start [expr {$last + 1}]
    if {$direction eq "input" && $name ni $clock_names} {
        append limited "\n      max_transition : $input_max_transition;"
        incr inputs
    } elseif {$direction eq "output"} {
        set end [string first "\n    pin(" $merged $last]
        if {$end < 0} {
            set end [string length $merged]
        }
        set cap [output_limit [string range $merged $last $end] $output_max_transition]
        set unmodelled 0
        foreach pattern $unmodelled_ports {
            set unmodelled [expr {$unmodelled || [string match $pattern $name]}]
        }
        if {$cap eq "" && $unmodelled} {
            continue
        }
        if {$cap eq ""} {
            error "views: output $name has no transition table"
        }
        if {![dict exists $output_resistance $name]} {
            error "views: output $name has no driver in the SPEF"
        }
        if {![regexp {\n\s*capacitance : ([0-9.eE+-]+);} [string range $merged $last $end] -> wire]} {
            error "views: output $name has no pin capacitance"
        }
        # Ohm and fF: ps over ohm is 1000 fF
        set resistance [dict get $output_resistance $name]
        if {$resistance > 0 && $wire + $output_rc_ps * 1000.0 / $resistance < $cap} {
            set cap [expr {$wire + $output_rc_ps * 1000.0 / $resistance}]
            incr resistive
        }
        append limited [format "\n      max_capacitance : %.3f;" $cap]
        incr outputs
    }
}
append limited [string range $merged $start end]
set channel [open $view_dir/csc_lane_$corner.lib w]
puts -nonewline $channel $limited
close $channel
puts "views: $count constraints over [llength $input_transitions] input transitions,\
    [llength $kept] left as the model gives them ($kept),\
    max_transition on $inputs inputs, max_capacitance on $outputs outputs,\
    $resistive of them held by their resistance inside the lane"

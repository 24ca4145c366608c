# ============================================================================
# lane_outputs.tcl : slew at the top loads of each lane output
# ============================================================================
# Times the final top in func mode at one corner, either flat (VIEW = flat,
# the lane's netlist and SPEF under each instance) or on the lane's timing
# model (VIEW = model), and lists each lane output's worst slew over its
# loads at the top. Comparing the two lists gives the slew that the lane
# model leaves out (runs/clean_l12_t11.rst, section 5). Run from the checkout:
#   VIEW=flat CORNER=slow BUILD=build OUT=lane_outputs_flat.txt \
#   sta -no_init -exit flow/probes/lane_outputs.tcl
set view   $::env(VIEW)
set corner $::env(CORNER)
set build  $::env(BUILD)
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}

# Kit views of the corner
set ::env(FLOW_CONFIG) flow/top/csc.mk
source flow/settings.tcl
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ _${process}_] $lib]
}
foreach macro $::cfg(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
if {$view eq "flat"} {
    foreach macro $::cfg(LANE_MACROS) {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $build/csc_lane/views/csc_lane.v
} elseif {$view eq "model"} {
    read_liberty $build/csc_lane/views/csc_lane_${corner}.lib
} else {
    error "lane_outputs: VIEW is flat or model, not $view"
}
read_verilog $build/csc/views/csc.v
link_design csc
read_spef $build/csc/views/csc_${corner}.spef
if {$view eq "flat"} {
    foreach lane $lanes {
        read_spef -path $lane $build/csc_lane/views/csc_lane_${corner}.spef
    }
}

# Functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc constraints/csc/func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_cmd_units -time ps

# Worst slew over each output's loads at the top
set out [open $::env(OUT) w]
set count 0
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set worst -1
        set worst_load ""
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set load [$pins next]
            set name [get_full_name $load]
            if {[string match $lane/* $name] || ![[$load instance] is_leaf]
                || [get_property $load direction] ne "input"} {
                continue
            }
            set slew [get_property $load slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_load $name
            }
        }
        $pins finish
        if {$worst_load eq ""} {
            continue
        }
        puts $out [format "%-28s %-34s %7.1f" [get_full_name $pin] $worst_load $worst]
        incr count
    }
}
close $out
puts "lane_outputs: $count lane outputs with a load at the top, $view view, $corner"
if {$count == 0} {
    error "lane_outputs: no lane output found"
}

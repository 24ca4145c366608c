# ============================================================================
# power.tcl : idle and peak standard-cell power of a level
# ============================================================================

source flow/settings.tcl
suppress_message STA 1212

# CHECK_ARGS: check (idle_power or peak_power), database, SPEF, SDC, workload
# activity, and the idle or BIST activity it is compared with. Activity files
# set ::so::activity(PIN) to {density duty}, as the sign-off run writes them.
# A level with hardened blocks inside adds the figures file of the block's
# own check and the number of instances. POWER_FIGURES names the file this
# run writes its own figures to (workload and compared, in mW).
lassign $::env(CHECK_ARGS) check database spef sdc workload other blocks count
set names {idle_power "idle activity" peak_power "BIST activity"}

proc finish {verdict figure} {
    puts "CHECK $::check $verdict $figure"
    exit [expr {$verdict eq "FAIL"}]
}

if {![dict exists $names $check]} {
    finish FAIL "unknown check $check"
}
foreach {label path} [list database $database parasitics $spef SDC $sdc "workload activity" $workload \
                          [dict get $names $check] $other] {
    if {$path eq "" || ![file readable $path]} {
        finish FAIL "no $label ([expr {$path eq {} ? {not given} : $path}]), power not measured"
    }
}
set block_full 0.0
set block_compared 0.0
set included ""
if {$blocks ne ""} {
    if {![file readable $blocks]} {
        finish FAIL "no figures of the blocks inside ($blocks), power not measured"
    }
    set file [open $blocks]
    lassign [read $file] block_full block_compared
    close $file
    if {![string is double -strict $block_full] || ![string is double -strict $block_compared] ||
        ![string is integer -strict $count]} {
        finish FAIL "figures of the blocks inside not read ($blocks, $count instances), power not measured"
    }
    set block_full [expr {$count * $block_full * 1e-3}]
    set block_compared [expr {$count * $block_compared * 1e-3}]
    set included ", $count blocks of $blocks included"
}

# Typical corner, as the sign-off power run
foreach lib [concat $::macro_libs [lmap lib $::cell_libs {string map {_SS_ _TT_} $lib}]] {
    read_liberty $lib
}
read_db $database
read_spef $spef
read_sdc $sdc

# Pins and ports as the activity files name them
set pins {}
foreach pin [get_pins -hierarchical *] {
    if {![$pin is_pwr_gnd]} {
        lappend pins [string map {\\ {} / .} [get_full_name $pin]] $pin
    }
}
set ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output inout}} {
        lappend ports [string map {\\ {}} [get_full_name $port]] $port
    }
}

# Standard-cell power under one activity file: total less macros and pads,
# in W. Only the file's set lines are read, and every pin it leaves out is
# reset to the default, so no value of the previous file stays behind.
proc cell_power {activity} {
    namespace eval ::so {}
    array unset ::so::activity
    set file [open $activity]
    foreach line [split [read $file] "\n"] {
        if {[string match {set "::so::activity(*} $line]} {
            uplevel #0 $line
        }
    }
    close $file

    set missing 0
    foreach {name pin} $::pins {
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
        } else {
            sta::unset_power_pin_activity $pin
            incr missing
        }
    }
    foreach {name port} $::ports {
        if {[info exists ::so::activity($name)]} {
            sta::set_power_input_port_activity $port {*}$::so::activity($name)
        } else {
            sta::unset_power_input_port_activity $port
        }
    }

    # A file with other names would leave the design at default activity
    set total_pins [expr {[llength $::pins] / 2}]
    set share [expr {100.0 * ($total_pins - $missing) / $total_pins}]
    puts [format "activity %s: %d of %d pins annotated (%.2f%%)" $activity \
        [expr {$total_pins - $missing}] $total_pins $share]
    if {$share < 95.0} {
        finish FAIL [format "%s annotates %.2f%% of the pins (at least 95%%), power not measured" \
            $activity $share]
    }

    # Totals of the design, sequential, combinational, clock, macro and pad
    # groups, each as internal, switching, leakage and total
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        finish FAIL "power of $activity not read"
    }
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    return [expr {$total - $macro - $pad}]
}

set full [cell_power $workload]
set compared [cell_power $other]
if {[info exists ::env(POWER_FIGURES)]} {
    set file [open $::env(POWER_FIGURES) w]
    puts $file [format "%.6f %.6f" [expr {$full * 1e3}] [expr {$compared * 1e3}]]
    close $file
}
set full [expr {$full + $block_full}]
set compared [expr {$compared + $block_compared}]
if {$check eq "idle_power"} {
    set share [expr {100.0 * $compared / $full}]
    set figure [format "%.2f%%: idle %.2f mW of %.2f mW at full load (limit 15%%)%s" \
        $share [expr {$compared * 1e3}] [expr {$full * 1e3}] $included]
    finish [expr {$share <= 15.0 ? "PASS" : "FAIL"}] $figure
}

# Macro shares of the level, 4 mW for each lane macro accessed every cycle:
# 16 mW in both cases for a lane, 64 and 74.5 mW for the whole block
lassign [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {16 16}}] workload_macro bist_macro
set workload_peak [expr {$full + $workload_macro * 1e-3}]
set bist_peak [expr {$compared + $bist_macro * 1e-3}]
set figure [format "workload %.2f mW, all-macro BIST %.2f mW, ratio %.3f (BIST must not exceed the workload)%s" \
    [expr {$workload_peak * 1e3}] [expr {$bist_peak * 1e3}] [expr {$bist_peak / $workload_peak}] $included]
finish [expr {$bist_peak <= $workload_peak ? "PASS" : "FAIL"}] $figure

# ============================================================================
# power.tcl : idle and peak standard-cell power of a level
# ============================================================================

source flow/settings.tcl
suppress_message STA 1212

# CHECK_ARGS: check (idle_power or peak_power), database, SPEF, SDC, workload
# activity, and the idle or BIST activity it is compared with. Activity files
# set ::so::activity(PIN) to {density duty}, as the sign-off run writes them.
lassign $::env(CHECK_ARGS) check database spef sdc workload other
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

# Typical corner, as the sign-off power run
foreach lib [concat $::macro_libs [lmap lib $::cell_libs {string map {_SS_ _TT_} $lib}]] {
    read_liberty $lib
}
read_db $database
read_spef $spef
read_sdc $sdc

# Standard-cell power: total less macros and pads, in W
proc cell_power {activity} {
    namespace eval ::so {}
    array unset ::so::activity
    source $activity
    set text [sta::with_output_to_variable report_power]
    set total ""
    set macro 0.0
    set pad 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set total $value }
        if {[regexp {^\s*Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macro $value }
        if {[regexp {^\s*Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set pad $value }
    }
    if {$total eq ""} {
        finish FAIL "report_power not parsed for $activity"
    }
    return [expr {$total - $macro - $pad}]
}

set full [cell_power $workload]
set compared [cell_power $other]
if {$check eq "idle_power"} {
    set share [expr {100.0 * $compared / $full}]
    set figure [format "%.2f%%: idle %.2f mW of %.2f mW at full load (limit 15%%)" \
        $share [expr {$compared * 1e3}] [expr {$full * 1e3}]]
    finish [expr {$share <= 15.0 ? "PASS" : "FAIL"}] $figure
}

# Macro shares of the level, 4 mW for each lane macro accessed every cycle:
# 16 mW in both cases for a lane, 64 and 74.5 mW for the whole block
lassign [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {16 16}}] workload_macro bist_macro
set workload_peak [expr {$full + $workload_macro * 1e-3}]
set bist_peak [expr {$compared + $bist_macro * 1e-3}]
set figure [format "workload %.2f mW, all-macro BIST %.2f mW, ratio %.3f (BIST must not exceed the workload)" \
    [expr {$workload_peak * 1e3}] [expr {$bist_peak * 1e3}] [expr {$bist_peak / $workload_peak}]]
finish [expr {$bist_peak <= $workload_peak ? "PASS" : "FAIL"}] $figure

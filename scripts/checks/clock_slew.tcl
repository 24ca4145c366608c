# ============================================================================
# clock_slew.tcl : clock slew against the SDC's clock-path limit
# ============================================================================

source flow/settings.tcl
suppress_message STA 1212

proc finish {verdict figure} {
    puts "CHECK clock_slew $verdict $figure"
    exit [expr {$verdict eq "FAIL"}]
}

# Limits: set_max_transition -clock_path in any constraint file of the
# level, every mode included, or in a file given
set database [lindex $::env(CHECK_ARGS) 0]
set sdc_files [lrange $::env(CHECK_ARGS) 1 end]
if {![llength $sdc_files]} {
    finish FAIL "no SDC given"
}
set searched $sdc_files
foreach sdc $sdc_files {
    lappend searched {*}[glob -nocomplain [file dirname $sdc]/*.sdc [file dirname $sdc]/*.tcl]
}
set limited {}
foreach sdc [lsort -unique $searched] {
    if {[catch {open $sdc} text]} {
        finish FAIL "SDC $sdc not read"
    }
    foreach line [split [read $text] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            lappend limited $sdc
        }
    }
    close $text
}
if {![llength $limited]} {
    puts "CHECK clock_slew N/A not applicable: no clock slew limit in the SDC ([join [lsort -unique $searched] { }])"
    exit 0
}

# Database, views and every constraint file, the limits last
foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
}
if {[catch {read_db $database} error]} {
    finish FAIL "database $database not read: $error"
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $::platform_dir/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Worst slew at every register and clock gate clock pin against the tightest
# limit, both in the library's unit (ps). The limit is read from the SDC
# text, the slews from the timer with estimated wire parasitics.
set limit ""
foreach sdc $limited {
    set text [open $sdc]
    foreach line [split [read $text] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            set value [lindex [regexp -all -inline {\s([0-9.]+(?:e-?[0-9]+)?)\s} " $line "] 1]
            if {$value eq ""} {
                finish FAIL "limit not parsed: $line"
            }
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    close $text
}
set worst 0.0
set worst_pin ""
set pins [all_registers -clock_pins]
if {![llength $pins]} {
    finish FAIL "no register clock pin in $database"
}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set figure [format "%.1f ps worst at %s over %d clock pins (limit %.1f ps)" \
    $worst $worst_pin [llength $pins] $limit]
finish [expr {$worst <= $limit ? "PASS" : "FAIL"}] $figure

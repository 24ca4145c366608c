# ============================================================================
# netlist.tcl : simulation netlist and pin-to-net map of a level
# ============================================================================

source flow/settings.tcl

# ACTIVITY_ARGS: database or synthesized netlist, netlist out, pin map out,
# then the LEF and Liberty views of any hardened block inside
set views [lassign $::env(ACTIVITY_ARGS) source netlist pin_map]
set block_lefs [lsearch -all -inline -glob $views *.lef]
set block_libs [lsearch -all -inline -not -glob $views *.lef]

foreach lib [concat $::cell_libs $::macro_libs $block_libs] {
    read_liberty $lib
}
if {[file extension $source] eq ".v"} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs $block_lefs] {
        read_lef $lef
    }
    read_verilog $source
    link_design $::cfg(DESIGN)
} else {
    read_db $source
}

# Fillers, taps and other cells without signal pins stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

# Open outputs (clock tree dummy loads) get a net of their own, to be simulated
set block [ord::get_db_block]
set opens 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || ![$iterm isOutputSignal]} continue
        set net [odb::dbNet_create $block activity_open_$opens]
        $iterm connect $net
        incr opens
    }
}

# Pins named as in the activity files, each with the net it sits on
set map [open $pin_map w]
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {[$pin is_pwr_gnd] || $net eq "NULL"} continue
    puts $map "[string map {\\ {} / .} [get_full_name $pin]] [string map {\\ {}} [get_full_name $net]]"
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} continue
    set name [string map {\\ {}} [get_full_name $port]]
    puts $map "$name $name"
}
close $map

# An instance named like a net (clock tree delay cells) is illegal Verilog,
# so it is renamed in the simulated netlist only; the map keeps the name
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
        $inst rename "[$inst getName]_instance"
    }
}
write_verilog -remove_cells $physical $netlist

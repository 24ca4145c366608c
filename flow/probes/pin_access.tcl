# ============================================================================
# pin_access.tcl : the router's pin access on a database, for named pins
# ============================================================================
# Runs the detailed router's pin access step alone on DB and prints, for each
# pin of PINS (one instance/pin a line, as flow/top/eco_route.sh writes them),
# how many preferred access points it has, then every signal pin of a
# standard cell without one. Written to look into DRT-1231 stops in the ECO
# routing (runs/clean_l12_t11.rst, section 3). Run from the checkout:
#   FLOW_CONFIG=flow/top/csc.mk DB=build/csc/6_3_eco_grt.odb \
#   PINS=build/csc/reports/6_3_eco_access_pins.txt \
#   openroad -no_init -exit -threads 2 flow/probes/pin_access.tcl
source flow/settings.tcl
read_db $::env(DB)
set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
pin_access -verbose 1
set block [ord::get_db_block]

set file [open $::env(PINS)]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
        continue
    }
    set slash [string last / $line]
    set inst  [$block findInst [string range $line 0 $slash-1]]
    if {$inst eq "NULL"} {
        error "pin_access: no instance for pin $line"
    }
    set iterm [$inst findITerm [string range $line $slash+1 end]]
    if {$iterm eq "NULL"} {
        error "pin_access: no pin $line"
    }
    puts "pin_access: $line [llength [$iterm getPrefAccessPoints]] preferred access points"
}
close $file

set without 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$iterm getPrefAccessPoints]] == 0} {
            incr without
            puts "pin_access: without access [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "pin_access: $without signal pins of standard cells without a preferred access point"

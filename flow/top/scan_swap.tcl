# ============================================================================
# scan_swap.tcl : the top's DFFHQN flops replaced by SDFH scan flops
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $::cfg(SCAN_ENABLE)]
if {$enable eq "NULL"} {
    error "no scan enable net $::cfg(SCAN_ENABLE)"
}

# TCK-domain flops stay off the chains. Synthesis names many of them after
# the top-level nets they drive, so they are found from the tck port through
# buffers and inverters rather than by name.
set tck_flops {}
set nets [list [[$block findBTerm tck] getNet]]
while {$nets ne ""} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            lappend tck_flops [$inst getName]
        }
    }
}

# The scan flop keeps name, clock, data and output. SE joins the scan enable
# now, SI stays open until the chains are stitched.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set excluded [expr {$name in $tck_flops}]
    foreach pattern $::cfg(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan flops: $swapped swapped, $kept kept out of scan ([llength $tck_flops] on tck)"

write_db $out_dir/4_1_scan.odb

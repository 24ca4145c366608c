# ============================================================================
# pdn.tcl : power grid of the top, from the bumps to the lanes and cells
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/2_5_tapcell.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid: M1 and M2 rails, M5 and M6 straps in the spine and the channels,
# M7 straps over the whole die, M8 and M9 meshes under the bumps. M8 and M9
# carry no signals, so their pairs stand 5.2 um apart: at 10.4 um, run T5
# read 2.93% of static drop at the lanes against the top's 2.1% share. On
# run T15's routed top, with M5 and M6 at 5.4 um and M7 at 10.8 um, VSS read
# 2.21%: 13.8 mV at the lanes' pins, carried mostly by M7, and 15.5 mV at
# the clock root's buffers in the channel, carried by the rails' way to M5.
# M7 at 5.4 um and M5 and M6 at 2.7 um read 1.86% (VDD 1.27%) there, and
# the clock tree database of run T15 then routed globally with no overflow.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 1.000

# Vias above M6 at pitches the deck takes: V6 and V7 cuts 45 nm apart, V8
# arrays at 0.114 um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 straps, the supply pins, meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells csc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08

# SRAMs: their M4 supply pins meet the M5 straps
set halo $::cfg(SRAM_HALO)
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::cfg(MACROS) \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# M7 straps end clear of the pins on the south and north edges. pdngen ran
# VSS straps down to 0.2 um, and the M7 pins of run T5 (0.069 um long) under
# them left the router 4 shorts, a spacing error and 2 bends. The vias to
# and from M7 there go too: in run T6, whose grid had only the straps cut,
# the vias of the M6 and M8 VSS straps next to the south edge kept M7 down
# to 0.2 um, with the same shorts. Those straps stay joined to the grid
# through their other vias.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set keep   [expr {round($::cfg(PIN_EDGE_KEEPOUT) * $dbu)}]
set die_y  [[$block getDieArea] yMax]
set cut 0
set cut_vias 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        set ends {}
        set vias {}
        foreach box [$wire getWires] {
            set edge [expr {[$box yMin] < $keep || [$box yMax] > $die_y - $keep}]
            if {[$box isVia]} {
                set via  [$box getTechVia]
                set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
                if {$edge && ([string match via6_7_* $name] || [string match via7_8_* $name])} {
                    lappend vias $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] eq "M7" && $edge} {
                lappend ends $box
            }
        }
        foreach box $vias {
            odb::dbSBox_destroy $box
            incr cut_vias
        }
        foreach box $ends {
            set layer [$box getTechLayer]
            set type  [$box getWireShapeType]
            set coords [list [$box xMin] [expr {max([$box yMin], $keep)}] [$box xMax] \
                [expr {min([$box yMax], $die_y - $keep)}]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $layer {*}$coords $type
            incr cut
        }
    }
}
puts "pdn: $cut_vias vias to M7 by the edges taken out"
puts "pdn: $cut M7 straps kept [expr {$keep / double($dbu)}] um from the south and north edges"

# Straps on the west pin layers end as far from the west edge, and no pin
# may meet a supply shape on its layer (flow/top/pin_clearance.tcl)
source flow/top/pin_clearance.tcl
lassign [trim_west_straps $keep] cut cut_vias cut_pins
puts "pdn: $cut straps on $::cfg(PIN_LAYERS_H) kept [expr {$keep / double($dbu)}] um from the west edge, $cut_vias vias and $cut_pins supply pin shapes taken out"
check_pin_clearance [expr {round($::cfg(PIN_GRID_SPACE) * $dbu)}]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb

# Bump feed points for sign-off
# Bumps stand at BUMP_PITCH in both directions, centred on the die, VDD and
# VSS alternating from a VDD bump in the south-west corner. Each feeds its
# net's M9 straps under its pad, so the points lie on those straps, 4 um
# apart along them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    set points($net) {}
}

set pitch   $::cfg(BUMP_PITCH)
set size    $::cfg(BUMP_SIZE)
set half    [expr {$size / 2.0}]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(($width - $size) / $pitch) + 1}]
set rows    [expr {int(($height - $size) / $pitch) + 1}]
set x_origin [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y_origin [expr {($height - ($rows - 1) * $pitch) / 2.0}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x   [expr {$x_origin + $i * $pitch}]
        set y   [expr {$y_origin + $j * $pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net $x $y]
        foreach strap [lsort -unique $straps($net)] {
            lassign $strap low high
            set low  [expr {max($low, $x - $half)}]
            set high [expr {min($high, $x + $half)}]
            if {$high - $low < 0.4} {
                continue
            }
            for {set step -6.0} {$step <= 6.0} {set step [expr {$step + 4.0}]} {
                lappend points($net) [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] [expr {$y + $step}]]
            }
        }
    }
}

set sources [open $report_dir/bumps.toml w]
puts $sources "# bumps: net, centre x and y (um), pad $::cfg(BUMP_SIZE) um square"
foreach bump $bumps {
    puts $sources [format "#   %-3s %8.3f %8.3f" {*}$bump]
}
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
puts "bumps: [llength $bumps], feed points: VDD [llength $points(VDD)], VSS [llength $points(VSS)]"

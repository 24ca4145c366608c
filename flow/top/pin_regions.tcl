# ============================================================================
# pin_regions.tcl : top pin regions by interface and edge
# ============================================================================

# Tile channels south, write and metadata channels north, test, TAP, clock
# and reset west through the channel between the west lanes
set lane   [[ord::get_db] findMaster csc_lane]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set lane_w [expr {[$lane getWidth] / double($dbu)}]
set lane_h [expr {[$lane getHeight] / double($dbu)}]
set margin $::cfg(PIN_MARGIN)
set spine   [list [expr {$lane_w + $margin}] [expr {$lane_w + $::cfg(SPINE_WIDTH) - $margin}]]
set channel [list [expr {$lane_h + $margin}] [expr {$lane_h + $::cfg(LANE_CHANNEL) - $margin}]]

set placed_ports {}
foreach {key edge range} [list PINS_SOUTH bottom $spine PINS_NORTH top $spine PINS_WEST left $channel] {
    lassign $range low high
    set groups [split $::cfg($key) "|"]
    set share  [expr {($high - $low) / [llength $groups]}]
    set start  $low
    foreach group $groups {
        set names {}
        foreach port [get_ports $group] {
            lappend names [get_full_name $port]
        }
        set_io_pin_constraint -pin_names $names \
            -region [format "%s:%.3f-%.3f" $edge $start [expr {$start + $share}]]
        set placed_ports [concat $placed_ports $names]
        set start [expr {$start + $share}]
    }
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne ""} {
    error "ports without a pin region: $unplaced"
}

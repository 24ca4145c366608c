# ============================================================================
# pin_clearance.tcl : supply shapes clear of the west edge's pins
# ============================================================================
# The west pins stand on M4 and M6 at the die edge, in the channel between
# the west lanes, and the grid's M6 straps cross that edge at a 5.4 um
# pitch. In run T15 the pin of scan_in[10] lay inside a VDD strap and the
# wire of scan_out[29] met a VSS strap there: detailed routing ended with
# two shorts at x = 0. Each strap on a pin layer therefore starts
# PIN_EDGE_KEEPOUT from the west edge, and the grid's vias on the part cut
# away go with it, as the M7 straps do at the south and north edges.

# trim_west_straps(keep): cuts every supply wire on a west pin layer back to
# x = keep, and takes out the vias and the supply pins that stand wholly
# west of it on those layers; returns the counts of wires cut, vias and pin
# shapes taken out
proc trim_west_straps {keep} {
    set block [ord::get_db_block]
    set layers $::cfg(PIN_LAYERS_H)
    set cut 0
    set cut_vias 0
    set cut_pins 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            set ends {}
            set vias {}
            foreach box [$wire getWires] {
                if {[$box xMin] >= $keep} {
                    continue
                }
                if {[$box isVia]} {
                    set via  [$box getTechVia]
                    set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
                    foreach layer $layers {
                        set n [string range $layer 1 end]
                        if {[string match "via[expr {$n - 1}]_${n}_*" $name] || [string match "via${n}_[expr {$n + 1}]_*" $name]} {
                            lappend vias $box
                            break
                        }
                    }
                    continue
                }
                if {[[$box getTechLayer] getName] in $layers} {
                    lappend ends $box
                }
            }
            foreach box $vias {
                if {[$box xMax] <= $keep} {
                    odb::dbSBox_destroy $box
                    incr cut_vias
                }
            }
            foreach box $ends {
                set layer [$box getTechLayer]
                set type  [$box getWireShapeType]
                set coords [list $keep [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                if {[lindex $coords 2] > $keep} {
                    odb::dbSBox_create $wire $layer {*}$coords $type
                }
                incr cut
            }
        }
    }
    # The supply pins' shapes that the grid left at the cut straps' west ends
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set gone {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $layers && [$box xMax] <= $keep} {
                    lappend gone $box
                }
            }
            foreach box $gone {
                odb::dbBox_destroy $box
                incr cut_pins
            }
        }
    }
    return [list $cut $cut_vias $cut_pins]
}

# pin_overlaps(space): every signal pin box that a supply wire, via or pin
# on its layer overlaps or comes within space of, as "port layer x y" in um; pins
# stand on the die's edges, so only supply shapes within 2 um of an edge are
# compared
proc pin_overlaps {space} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set edge  [expr {2 * $dbu}]
    set shapes {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMin] > [$die xMin] + $edge && [$box xMax] < [$die xMax] - $edge
                    && [$box yMin] > [$die yMin] + $edge && [$box yMax] < [$die yMax] - $edge} {
                    continue
                }
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers {}
                    foreach vbox [$via getBoxes] {
                        lappend layers [[$vbox getTechLayer] getName]
                    }
                    foreach layer [lsort -unique $layers] {
                        lappend shapes [list $layer {*}$coords]
                    }
                    continue
                }
                lappend shapes [list [[$box getTechLayer] getName] {*}$coords]
            }
        }
    }
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach pbox [$bpin getBoxes] {
                set layer [[$pbox getTechLayer] getName]
                set x1 [expr {[$pbox xMin] - $space}]
                set y1 [expr {[$pbox yMin] - $space}]
                set x2 [expr {[$pbox xMax] + $space}]
                set y2 [expr {[$pbox yMax] + $space}]
                foreach shape $shapes {
                    lassign $shape slayer sx1 sy1 sx2 sy2
                    if {$slayer eq $layer && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                        lappend found [format "%s %s %.3f %.3f" [$bterm getName] $layer \
                            [expr {[$pbox xMin] / double($dbu)}] [expr {[$pbox yMin] / double($dbu)}]]
                        break
                    }
                }
            }
        }
    }
    return $found
}

# check_pin_clearance(space): fails the stage on any pin that a supply
# shape overlaps or comes within space of
proc check_pin_clearance {space} {
    set found [pin_overlaps $space]
    if {$found ne ""} {
        foreach item $found {
            puts "pdn: pin $item meets a supply shape"
        }
        error "pdn: [llength $found] pins meet supply shapes"
    }
    puts "pdn: no signal pin within [expr {$space / double([[ord::get_db_block] getDbUnitsPerMicron])}] um of a supply shape on its layer"
}

# ============================================================================
# cts.tcl : clock tree, SRAM clocks on its leaves, repair at both corners
# ============================================================================

source flow/corners.tcl
load_corners 4_2_stitch.odb
set block [ord::get_db_block]

# SRAM clock pins off the net, so that the tree builder puts them on no
# macro tree of their own; they join the register tree's leaves after it
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Tree below the root clock gate, in the flops' Vt
set buffers {}
foreach size {4 8 12} {
    lappend buffers BUFx${size}_ASAP7_75t_$first_tag
}
clock_tree_synthesis \
    -root_buf      BUFx12_ASAP7_75t_$first_tag \
    -buf_list      $buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Each SRAM clock on the leaf net whose buffer is nearest its pin
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set distance inf
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        set leaf 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$span < $distance} {
            set distance $span
            set nearest $net
        }
    }
    $pin connect $nearest
    puts [format "%s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$nearest getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Budgets against the built tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Setup, then hold with a few ps kept for the top's flat timing. A wider
# setup margin for the routes (40 ps) left the repair on its first pass
# after 8 minutes, the sec_ready fan-out being most of the endpoints.
# Slew with a margin first: without it, routing took 6 pins past the
# 320 ps limit at SS (run L6). Hold at 15 ps: extraction moved the SRAM
# clocks 5 to 10 ps later than this stage estimates, and flat timing at the
# top reads hold inside a block a few ps worse than the block alone.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::cfg(HOLD_MARGIN_PS)

detailed_placement
check_placement -verbose

# Timing with the tree
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
estimate_parasitics -placement
report_corners $::env(OUT_DIR)/reports/5_cts_timing.txt

write_db $::env(OUT_DIR)/5_cts.odb

# ============================================================================
# cts.tcl : top clock tree with the lanes, repair at both corners
# ============================================================================

source flow/top/corners.tcl
load_top_corners 4_4_stitch.odb
set block [ord::get_db_block]

# Registers of the cache branch, whose leaves take the SRAM clocks
set cache_flops {}
foreach iterm [[$block findNet cache_clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set cache_flops [[$iterm getInst] getName] 1
    }
}

# SRAM clock pins off the net, so that the tree builder puts them on no
# macro tree with the lanes; they join the cache registers' leaves after it
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::cfg(MACROS)} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Tree in the flops' Vt; the lanes are macro sinks, balanced by the
# insertion delay of their models
set buffers {}
foreach size {4 8 12} {
    lappend buffers BUFx${size}_ASAP7_75t_$first_tag
}
clock_tree_synthesis \
    -root_buf      BUFx12_ASAP7_75t_$first_tag \
    -buf_list      $buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Each SRAM clock on the cache leaf net whose buffer is nearest its pin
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
            if {[dict exists $cache_flops [[$load getInst] getName]]} {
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
    if {$nearest eq ""} {
        error "no cache leaf net for [[$pin getInst] getName]/clk"
    }
    $pin connect $nearest
    puts [format "%s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$nearest getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

proc clock_latency {} {
    report_clock_latency -include_internal_latency
}

# Budgets against the built tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Slew with a margin, setup, then hold with the lane's margin
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::cfg(HOLD_MARGIN_PS)

detailed_placement
check_placement -verbose
write_db $::env(OUT_DIR)/5_cts.odb

# Timing with the tree
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
estimate_parasitics -placement
report_corners $::env(OUT_DIR)/reports/5_cts_timing.txt
tee -file $::env(OUT_DIR)/reports/5_cts_clock_latency.txt -quiet clock_latency

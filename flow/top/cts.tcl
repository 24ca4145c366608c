# ============================================================================
# cts.tcl : top clock tree, lane branch, repair at both corners
# ============================================================================

source flow/top/corners.tcl
load_top_corners 4_4_stitch.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers of the cache branch, whose leaves take the SRAM clocks
set cache_flops {}
foreach iterm [[$block findNet cache_clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set cache_flops [[$iterm getInst] getName] 1
    }
}

# Each scan_out latch on the ungated clock of its branch's gate. It stands
# at the west edge by its port, and on the gated net the tree builder cloned
# the gate there, whose enable then crossed the die (330 ps of gating miss
# at global route). Shift, the only mode that reads it, runs at 5 ns.
foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+$} [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set clock [[[$driver getInst] findITerm CLK] getNet]
    $pin disconnect
    $pin connect $clock
    puts "[$inst getName] on [$clock getName] ahead of [[$driver getInst] getName]"
}

# ============================================================================
# Clones of the tile entry gates
# ============================================================================

# Each channel entry gate clocks 258 registers, and the tree builder hung
# them below the gate on a tree of three levels, so that the gate's clock
# pin stood about 190 ps ahead of the registers (run T5). The gate checks
# its enable, which comes from the tile port's valid within the cycle, at
# that early pin: 112 ps of setup miss at sign-off. Each gate is cloned
# until every copy clocks at most ICG_CLONE_SINKS registers, split by place
# across the longer side of their box. Each copy takes the gate's clock,
# enable and test enable, so it gates the same cycles as the gate.
proc sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set placed {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend placed [list $sink $x $y]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $placed]
    set middle [expr {[llength $placed] / 2}]
    set groups {}
    foreach half [list [lrange $placed 0 $middle-1] [lrange $placed $middle end]] {
        lappend groups {*}[sink_groups [lmap entry $half {lindex $entry 0}] $limit]
    }
    return $groups
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

set clones 0
foreach gate [$block getInsts] {
    set name [$gate getName]
    if {![regexp $::cfg(ICG_CLONE) [string map {\\ {}} $name]]} {
        continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [sink_groups $sinks $::cfg(ICG_CLONE_SINKS)]
    set index 0
    foreach group $groups {
        lassign [centre_of $group] x y
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gclk getName]_clone$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        incr index
        incr clones
    }
    puts [format "%s: %d registers in %d groups" $name [llength $sinks] [llength $groups]]
}
puts "entry gates: $clones clones"

# SRAM and lane clock pins off the net, so that the tree builder makes one
# register tree with the clock gates on it. The SRAMs join the cache leaves
# after it, the lanes a branch of their own.
set sram_clocks {}
set lane_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::cfg(MACROS)} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    } elseif {$master in $::cfg(BLACK_BOXES)} {
        set pin [$inst findITerm clk]
        lappend lane_clocks $pin
        $pin disconnect
    }
}

# Tree in the flops' Vt
set buffers {}
foreach size {4 8 12} {
    lappend buffers BUFx${size}_ASAP7_75t_$first_tag
}
clock_tree_synthesis \
    -root_buf      BUFx12_ASAP7_75t_$first_tag \
    -buf_list      $buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# ============================================================================
# SRAM clocks
# ============================================================================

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
        [expr {$distance / double($dbu)}]]
}

# ============================================================================
# TCK leaves
# ============================================================================

# The TAP's registers lie across the die (its data register reaches the
# BIST results and the lanes), and the tree builder's leaf clusters for tck
# spanned up to 150 um: 154 ps of clock slew at TT in run T5, against the
# limit of 60 ps. Each tck leaf net whose loads and driver span more than
# TCK_LEAF_SPAN gets its loads split by place into groups of at most that
# span, and each group away from the driver gets a buffer at its centre.
# tck runs at 20 ns, and hold repair follows.
proc span_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc span_groups {iterms limit} {
    if {[llength $iterms] < 2 || [span_of $iterms] <= $limit} {
        return [list $iterms]
    }
    set halves [sink_groups $iterms [expr {([llength $iterms] + 1) / 2}]]
    set groups {}
    foreach half $halves {
        lappend groups {*}[span_groups $half $limit]
    }
    return $groups
}

set tck_nets [list [$block findNet tck]]
set tck_leaves {}
while {[llength $tck_nets]} {
    set net [lindex $tck_nets 0]
    set tck_nets [lrange $tck_nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            # The tree builder's dummy loads drive nothing
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL" && $out ne ""} {
                lappend tck_nets $out
            }
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend tck_leaves [list $net $loads]
    }
}
set tck_buffers 0
foreach leaf $tck_leaves {
    lassign $leaf net loads
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [span_of [concat $loads [list $driver]]] <= $::cfg(TCK_LEAF_SPAN)} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach group [span_groups $loads $::cfg(TCK_LEAF_SPAN)] {
        lassign [centre_of $group] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $::cfg(TCK_LEAF_SPAN) * $dbu / 2} {
            continue
        }
        incr tck_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$first_tag] \
            clkbuf_tck_leaf_$tck_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clknet_tck_leaf_$tck_buffers]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $out
        }
    }
}
puts "tck leaves: [llength $tck_leaves] nets, $tck_buffers buffers added"

# ============================================================================
# Lockup latch clocks
# ============================================================================

# A lockup latch stands midway along its chain's hop to another branch, and
# its clock leaf can lie far away: in run T6 one latch sat 89 um from its
# leaf buffer, whose 16 loads then had up to 85 ps of clock slew at TT
# (limit 60). A latch over LOCKUP_CLOCK_SPAN um from its leaf driver gets a
# buffer of its own, a sibling of that driver on the net above it, placed
# half way to the latch. In run T7 a buffer beside the leaf driver left
# 90 um of wire to two latches (111 and 86 ps at TT), and the leaf net had
# no room for half of it (58 ps at its registers). The sibling's delay
# stands for the leaf's, so the latch keeps its clock arrival.
set latch_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $::cfg(LOCKUP_CLOCK_SPAN) * $dbu} {
        continue
    }
    set feed $net
    set leaf [$driver getInst]
    if {[string match BUF* [[$leaf getMaster] getName]]} {
        set feed [[$leaf findITerm A] getNet]
    }
    incr latch_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$first_tag] \
        clkbuf_lockup_$latch_buffers]
    $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block clknet_lockup_$latch_buffers]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $pin disconnect
    $pin connect $out
}
puts "lockup latches: $latch_buffers clock buffers added"

# ============================================================================
# Registers on inner tree nets
# ============================================================================

# The tree builder can hang a register on an inner net among its leaf
# buffers: in run T7, result_addr[72]_reg sat 58 um from a level-4 buffer
# that drove 18 leaves, with 102 ps of clock slew at TT (limit 60) and the
# worst clock offset on a port path (50 ps, a leaf earlier than its
# neighbours). A register over INNER_SINK_SPAN um from such a driver moves
# to the nearest leaf on that net that clocks registers.
proc clocks_registers {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [$master getName]]
        && ![string match ICG* [$master getName]] && ![string match DLL* [$master getName]]}]
}
set inner_moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_lockup_* [$inst getName]]} {
            continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output eq ""} {
                continue
            }
            foreach load [$output getITerms] {
                if {[$load getIoType] eq "INPUT" && [clocks_registers $load]} {
                    lappend leaves [$inst findITerm Y]
                    break
                }
            }
        } elseif {[clocks_registers $iterm]} {
            lappend registers $iterm
        }
    }
    if {![llength $leaves] || ![llength $registers]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach pin $registers {
        lassign [$pin getAvgXY] found x y
        set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$span <= $::cfg(INNER_SINK_SPAN) * $dbu} {
            continue
        }
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best_distance < $span} {
            lappend inner_moves [list $pin [$best getNet] $best_distance]
        }
    }
}
foreach move $inner_moves {
    lassign $move pin leaf_net distance
    puts [format "inner sink: %s to %s, %.1f um" [[$pin getInst] getName] [$leaf_net getName] \
        [expr {double($distance) / $dbu}]]
    $pin disconnect
    $pin connect $leaf_net
}
puts "inner sinks: [llength $inner_moves] registers moved to a leaf"

# ============================================================================
# Leaf buffers at their loads
# ============================================================================

# The tree builder leaves a leaf buffer where its level of the tree put it,
# not among the registers it clocks: in run T11 the buffer of 15 steering
# registers under u_steer.g_channel[0].index_clk stood 20 to 43 um from
# them (54.8 um at most in its clock tree stage), and sign-off read 66.3 ps
# of clock slew at TT against 60. Each leaf buffer with a load farther than
# LEAF_SPAN um moves to the middle of its loads' box; the lockup latches'
# buffers keep their place half way to the latch. Legalization follows with
# the stage's last detailed placement.
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_lockup_* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || ![llength $xs]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    foreach x $xs y $ys {
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $::cfg(LEAF_SPAN) * $dbu} {
        continue
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set master [$inst getMaster]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$middle_x - [$master getWidth] / 2}] [expr {$middle_y - [$master getHeight] / 2}]
    set near 0
    foreach x $xs y $ys {
        set near [expr {max($near, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
    puts [format "leaf buffer: %s, %d loads, %.1f um at most, %.1f um in the middle" [$inst getName] \
        [llength $xs] [expr {$far / double($dbu)}] [expr {$near / double($dbu)}]]
    incr leaf_moves
}
puts "leaf buffers: $leaf_moves moved to their loads"

set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

# ============================================================================
# Branch trim
# ============================================================================

source flow/top/trim.tcl
trim_branches cts
estimate_parasitics -placement

# ============================================================================
# Lane branch
# ============================================================================

# The lane model's own insertion at a corner, midway between its earliest
# and latest register
proc lane_insertion {corner} {
    set file [open $::env(LANE_TIMING)/csc_lane_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
            error "no ${side}_clock_tree_path in csc_lane_$corner.lib"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Mean arrival at the lanes' clock pins, in ps
proc lane_arrival {corner} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach iterm $::lane_clocks {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [dict get $arrival clk $corner] * 1e12}]
    }
    return [expr {$total / [llength $::lane_clocks]}]
}

# Lane pins and the port, in um
set lane_x {}
set lane_y {}
foreach iterm $lane_clocks {
    lassign [$iterm getAvgXY] found x y
    lappend lane_x [expr {$x / double($dbu)}]
    lappend lane_y [expr {$y / double($dbu)}]
}
set spine_x [expr {([tcl::mathfunc::min {*}$lane_x] + [tcl::mathfunc::max {*}$lane_x]) / 2}]
set spine_y [expr {([tcl::mathfunc::min {*}$lane_y] + [tcl::mathfunc::max {*}$lane_y]) / 2}]
set port_net [$block findNet clk]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
set root_y [expr {$port_y / double($dbu)}]

# Root at the port, one buffer at the spine's centre, one a row of lanes,
# one at each lane pin
set trunk [clock_net clk_lanes_trunk]
clock_buffer clkbuf_lanes_root $root_x $root_y $port_net $trunk
set spine [clock_net clk_lanes_spine]
clock_buffer clkbuf_lanes_spine $spine_x $spine_y $trunk $spine
foreach row {south north} y [list [tcl::mathfunc::min {*}$lane_y] [tcl::mathfunc::max {*}$lane_y]] {
    set row_net($row) [clock_net clk_lanes_$row]
    clock_buffer clkbuf_lanes_$row $spine_x $y $spine $row_net($row)
}
foreach iterm $lane_clocks x $lane_x y $lane_y {
    set lane [[$iterm getInst] getName]
    set row [expr {$y > $spine_y ? "north" : "south"}]
    set net [clock_net ${lane}_clk]
    set buffer_x [expr {$x < $spine_x ? $x + 1.0 : $x - 4.0}]
    clock_buffer clkbuf_$lane $buffer_x $y $row_net($row) $net
    $iterm connect $net
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Balance at SS: the lanes' registers, their pin arrival plus the model's
# insertion, meet the top registers' mean. Whole buffers of delay go in the
# lane trunk when the lanes are early, or ahead of the register tree when
# they are late.
set registers_root [clock_net clk_registers]
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clkbuf_lanes_root"} {
        $iterm disconnect
        $iterm connect $registers_root
    }
}
clock_buffer clkbuf_registers_root $root_x $root_y $port_net $registers_root
estimate_parasitics -placement

# Within half of a buffer's 22 ps
set half_step 11.0
for {set round 0} {$round < 12} {incr round} {
    set gap [expr {[mean_clock_arrival clk slow] - [lane_insertion slow] - [lane_arrival slow]}]
    puts [format "lane branch round %d: lanes %.1f ps from the registers" $round $gap]
    if {abs($gap) <= $half_step} {
        break
    }
    if {$gap > 0} {
        set load clkbuf_lanes_root
    } else {
        set load clkbuf_registers_root
    }
    set pin   [[$block findInst $load] findITerm A]
    set input [$pin getNet]
    set net   [clock_net clk_delay_$round]
    $pin disconnect
    $pin connect $net
    clock_buffer clkbuf_delay_$round $root_x $root_y $input $net
    estimate_parasitics -placement
}

# ============================================================================
# Tree figures, then repair
# ============================================================================

proc tree_figures {} {
    foreach corner $::corners {
        set registers [mean_clock_arrival clk $corner]
        set lanes     [lane_arrival $corner]
        set insertion [lane_insertion $corner]
        puts [format "%-5s registers %6.1f ps, lane pins %6.1f + insertion %6.1f = %6.1f ps" \
            $corner $registers $lanes $insertion [expr {$lanes + $insertion}]]
    }
    report_clock_latency -include_internal_latency
    report_clock_skew -setup
    report_clock_skew -hold
    report_checks -path_delay max -scenes slow -to [get_pins u_clock_reset.u_cache_gate.u_icg/ENA] \
        -format full_clock_expanded -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
    report_worst_slack -max
    report_worst_slack -min
}
tee -file $::env(OUT_DIR)/reports/5_cts_tree.txt -quiet tree_figures

# Slew with a margin, then the branches trimmed again: the wire buffers of
# the lane branch's clock net repair and of repair_design left the free
# registers 60 ps after the others in run T4 (568 against 508 ps at SS).
# Then setup, and hold with the lane's margin.
repair_design -slew_margin 15 -cap_margin 10
estimate_parasitics -placement
trim_branches cts_repair
estimate_parasitics -placement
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
tee -file $::env(OUT_DIR)/reports/5_cts_clock_latency.txt -quiet tree_figures

# ============================================================================
# trim.tcl : clock nets and buffers of the top tree, and the branch trim
# ============================================================================

# Sourced by cts.tcl and global_route.tcl, with ::block, ::dbu and
# ::first_tag set and the tree built

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name x y input output} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::first_tag]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# The clock gate or tree root above a register, through the tree's buffers
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return root
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            return [$gate getName]
        }
        if {![string match BUF* $master]} {
            return root
        }
        set net [[$gate findITerm A] getNet]
    }
}

# Mean register latency of each branch at SS, in ps
proc branch_means {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set times {}
    dict for {pin corners} [dict get $latencies clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict lappend times [branch_of $inst] [expr {[dict get $corners slow] * 1e12}]
    }
    return [dict map {branch values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The tree builder balances the gated branches against the free registers
# coarsely: it delays the free registers as a whole and leaves some gates
# early. Each branch is brought to the mean of all registers by whole
# buffers, taken from the free registers' delay chain or added ahead of a
# gate, so that fewer hold buffers are needed. The tag names the new
# buffers of a stage.
proc trim_branches {tag} {
    set step 22.0
    set means [branch_means]
    set mean [mean_clock_arrival clk slow]
    puts [format "trim %s: register mean %.1f ps" $tag $mean]
    dict for {branch value} $means {
        set count [expr {round(($mean - $value) / $step)}]
        puts [format "branch %-60s %6.1f ps, %+d buffers" $branch $value $count]
        if {$branch eq "root" && $count < 0} {
            # Delay buffers of the chain above the free registers' tree,
            # walked up from its root buffer. Walked down from the port net,
            # the chain was not found, and run T4 kept all of it.
            set chain {}
            foreach inst [$::block getInsts] {
                if {[string match clkbuf_regs_* [$inst getName]]} {
                    set net [[$inst findITerm A] getNet]
                    while {1} {
                        set driver [$net getFirstOutput]
                        if {$driver eq "NULL" || $driver eq ""} {
                            break
                        }
                        set above [$driver getInst]
                        if {![string match delaybuf_* [$above getName]]} {
                            break
                        }
                        set loads 0
                        foreach load [$net getITerms] {
                            if {[$load isInputSignal]} {
                                incr loads
                            }
                        }
                        if {$loads != 1} {
                            break
                        }
                        lappend chain $above
                        set net [[$above findITerm A] getNet]
                    }
                    break
                }
            }
            if {[llength $chain] < -$count} {
                puts "trim $tag: the free registers' chain has [llength $chain] buffers, [expr {-$count}] wanted"
            }
            foreach inst [lrange $chain 0 [expr {-$count - 1}]] {
                set input  [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load getInst] ne $inst} {
                        $load disconnect
                        $load connect $input
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
        } elseif {$branch ne "root" && $count > 0} {
            set gate [$::block findInst $branch]
            lassign [[$gate findITerm CLK] getAvgXY] found x y
            for {set i 0} {$i < $count} {incr i} {
                set pin   [$gate findITerm CLK]
                set input [$pin getNet]
                # The net takes a name of its own: a buffer named like its
                # net is illegal in the written Verilog (run T4)
                set net   [clock_net [$gate getName]_delay_${tag}_${i}_clk]
                $pin disconnect
                $pin connect $net
                clock_buffer [$gate getName]_delay_${tag}_$i [expr {$x / double($::dbu)}] \
                    [expr {$y / double($::dbu)}] $input $net
            }
        }
    }
}

# Branch means against the register mean, without change
proc report_branches {tag} {
    set means [branch_means]
    set mean [mean_clock_arrival clk slow]
    set values [lsort -real [dict values $means]]
    puts [format "branches %s: register mean %.1f ps, free registers %.1f ps, %d branches from %.1f to %.1f ps" \
        $tag $mean [dict get $means root] [dict size $means] [lindex $values 0] [lindex $values end]]
}

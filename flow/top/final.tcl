# ============================================================================
# final.tcl : top fill, final database and DEF, extracted timing
# ============================================================================

source flow/top/corners.tcl
source flow/extract.tcl
set ::clock_tree_built 1

# The functional mode of sign-off: the flow's mode also times the scan
# paths at the core clock, which shift runs at 5 ns
# The routed database: 6_3_eco after the ECO stage, or 6_2_route
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "6_3_eco"}]
load_top_corners $routed.odb func
set_cmd_units -time ps

# Setup paths within FINAL_SLVT_MARGIN_PS at SS move to SLVT on the
# extracted routing (route_extract.tcl), whose cells share the other
# flavours' layout, so no wire changes (as in the lane's final stage). Hold
# buffers, clock gates and latches keep their flavour, and a cell goes back
# where the hold slack at its output falls under ECO_HOLD_MARGIN_PS. At
# 10 ps, run T12 signed off at +3.7 ps setup and +4.8 ps hold, short of the
# aim of +10 and +5 ps.
foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/$routed.spef
}
proc slow_paths {margin} {
    sta::with_output_to_variable report [list report_checks -path_delay max -scenes slow \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format full]
    return $report
}
set swapped 0
set moved {}
set held {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set count 0
    foreach line [split [slow_paths $::cfg(FINAL_SLVT_MARGIN_PS)] "\n"] {
        if {![regexp {\s[\^v]\s+(\S+)/(Y|QN|Q)\s+\((\S+)_ASAP7_75t_(R|L)\)\s*$} $line -> inst pin base flavour]} {
            continue
        }
        if {[string match hold* $inst] || [string match ICG* $base] || [string match DLL* $base]} {
            continue
        }
        set twin ${base}_ASAP7_75t_SL
        if {[dict exists $moved $inst] || ![llength [get_lib_cells -quiet */$twin]]} {
            continue
        }
        replace_cell [get_cells $inst] $twin
        dict set moved $inst [list $pin ${base}_ASAP7_75t_$flavour]
        incr count
    }
    puts "final: pass $pass moved $count cells to SLVT"
    incr swapped $count
    if {!$count} {
        break
    }
}

# Hold at the moved cells, once every swap is timed, and back to the old
# flavour where it falls under the margin
dict for {inst swap} $moved {
    lassign $swap pin old
    if {[get_property [get_pins $inst/$pin] slack_min] < $::cfg(ECO_HOLD_MARGIN_PS)} {
        dict set held $inst $old
    }
}
dict for {inst old} $held {
    replace_cell [get_cells $inst] $old
}
puts "final: [expr {$swapped - [dict size $held]}] cells moved to SLVT, [dict size $held] kept for hold"

# Hold buffers on failing setup paths to SLVT where the hold slack through
# each stays at ECO_HOLD_MARGIN_PS. Run T7's ECO hold repair, timed with
# wire load estimates on the nets that its slew repair had just changed, put
# 7 BUFx2 (455 ps at SS) on md_rsp_data[13] and missed setup there by 130 ps
# on the extracted routing.
set hold_swapped 0
foreach line [split [slow_paths 0] "\n"] {
    if {![regexp {\s[\^v]\s+(hold\d+)/Y\s+\((\S+)_ASAP7_75t_(R|L)\)\s*$} $line -> inst base flavour]} {
        continue
    }
    replace_cell [get_cells $inst] ${base}_ASAP7_75t_SL
    if {[get_property [get_pins $inst/Y] slack_min] < $::cfg(ECO_HOLD_MARGIN_PS)} {
        replace_cell [get_cells $inst] ${base}_ASAP7_75t_$flavour
    } else {
        incr hold_swapped
    }
}
puts "final: $hold_swapped hold buffers on failing setup paths moved to SLVT"
report_worst_slack -max
report_worst_slack -min

# Every free site filled; the placer takes the filler of each neighbour's Vt
set fillers {}
foreach vt $::cfg(VT_LIST) {
    set tag [dict get $vt_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database and DEF before extraction, which drops the router's patches
write_db  $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def

# Extracted timing in the functional mode
extract_spef $::env(OUT_DIR)/6_final.spef $::corners
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
report_corners $::env(OUT_DIR)/reports/6_final_timing.txt

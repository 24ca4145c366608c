# ============================================================================
# final.tcl : fill, final database and DEF, extracted timing
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
load_corners 6_3_eco.odb
foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/6_3_eco.spef
}

# Setup paths within FINAL_SLVT_MARGIN_PS at SS move to SLVT, whose cells
# share the other flavours' layout, so no wire changes. Sign-off drives the
# ports with its own buffer and read 9.6 ps worse than the flow at one input
# (run L8). Hold buffers keep their flavour, and a cell goes back where the
# hold slack at its output falls under FINAL_HOLD_MARGIN_PS. At 10 ps, run
# L13 signed off at +9.84 ps setup, short of the aim of +10 ps.
proc slow_paths {margin} {
    sta::with_output_to_variable report [list report_checks -path_delay max -scenes slow \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format full]
    return $report
}

set_cmd_units -time ps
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
    if {[get_property [get_pins $inst/$pin] slack_min] < $::cfg(FINAL_HOLD_MARGIN_PS)} {
        dict set held $inst $old
    }
}
dict for {inst old} $held {
    replace_cell [get_cells $inst] $old
}
puts "final: [expr {$swapped - [dict size $held]}] cells moved to SLVT, [dict size $held] kept for hold"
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

# Extracted timing of the flow's constraints
source flow/extract.tcl
extract_spef $::env(OUT_DIR)/6_final.spef $::corners
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
report_corners $::env(OUT_DIR)/reports/6_final_timing.txt

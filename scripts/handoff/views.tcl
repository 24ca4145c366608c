# ============================================================================
# views.tcl : handoff abstract and netlists of one level
# ============================================================================

source flow/settings.tcl
suppress_message STA 1212
set out_dir $::env(HANDOFF_DIR)
set design  $::cfg(DESIGN)
file mkdir $out_dir

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Abstract, as the lane's views for the top are written
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.raw

# Physical cells: fill, decap and taps, by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        dict incr counts $name
    }
}
puts "handoff: physical cells [dict get $counts]"

write_verilog $out_dir/$design.v
write_verilog -remove_cells $physical $out_dir/${design}_logic.v

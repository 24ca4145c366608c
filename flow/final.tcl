# ============================================================================
# final.tcl : fill, final database and DEF, extracted timing
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
load_corners 6_3_eco.odb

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

# ============================================================================
# report.tcl : timing of a stage in the level's main mode
# ============================================================================

source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage.odb mode
file mkdir $::env(OUT_DIR)/reports

# Port paths apart from register paths
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]

# SS with derates and uncertainty; clocks ideal until the tree is built
estimate_parasitics -placement
report_stage_timing $::env(OUT_DIR)/reports/${stage}_timing.txt

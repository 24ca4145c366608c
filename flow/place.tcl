# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source flow/common.tcl
load_stage 4_1_scan.odb

# Global placement, timing driven
global_placement -timing_driven -density $::cfg(PLACE_DENSITY)

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/4_place.odb

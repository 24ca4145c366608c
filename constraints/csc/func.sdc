# ============================================================================
# func.sdc : top in functional mode
# ============================================================================

set mode   func
set period 888.8
source constraints/csc/clock.tcl

# Scan test off
set_case_analysis 0 [get_ports test_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Cache SRAM collars in functional position, at the driver of their select
set_case_analysis 0 [get_pins -of_objects [get_nets cache_bist_select] -filter "direction == output"]

source constraints/csc/interface.tcl

# ============================================================================
# bist.sdc : top with the BIST engines on the SRAMs
# ============================================================================

set mode   bist
set period 888.8
source constraints/csc/clock.tcl

# Scan test off while BIST runs
set_case_analysis 0 [get_ports test_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Cache SRAM collars in BIST position, at the driver of their select
set_case_analysis 1 [get_pins -of_objects [get_nets cache_bist_select] -filter "direction == output"]

source constraints/csc/interface.tcl

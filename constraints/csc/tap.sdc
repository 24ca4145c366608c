# ============================================================================
# tap.sdc : top with the TAP, its clock and its crossings
# ============================================================================

set mode   tap
set period 888.8
source constraints/csc/clock.tcl

# Scan test off
set_case_analysis 0 [get_ports test_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/csc/interface.tcl

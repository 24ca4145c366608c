# ============================================================================
# shift.sdc : top in scan shift at 200 MHz
# ============================================================================

set mode   shift
set period 5000
source constraints/csc/clock.tcl

# Scan test mode
set_case_analysis 1 [get_ports test_mode]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

source constraints/csc/interface.tcl

# ============================================================================
# capture.sdc : top in at-speed scan capture
# ============================================================================

set mode   capture
set period 888.8
source constraints/csc/clock.tcl

# Scan test mode
set_case_analysis 1 [get_ports test_mode]

# Shift off for the capture cycle
set_case_analysis 0 [get_ports scan_en]

source constraints/csc/interface.tcl

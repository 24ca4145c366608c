# ============================================================================
# func.sdc : lane in functional mode
# ============================================================================

set period 888.8
source constraints/csc_lane/clock.tcl

# Scan test off
set_case_analysis 0 [get_ports test_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# BIST collars in functional position. The select flop has only QN, so QN
# is held high for a select of 0.
set_case_analysis 1 [get_pins bist_active_reg/QN]

source constraints/csc_lane/interface.tcl

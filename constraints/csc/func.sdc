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

# Cache SRAM collars in functional position. The select flop has only QN, so QN
# is held high for a select of 0.
set_case_analysis 1 [get_pins cache_bist_select_reg/QN]

source constraints/csc/interface.tcl

# ============================================================================
# bist.sdc : lane with the BIST engine on the SRAMs
# ============================================================================

set period 888.8
source constraints/csc_lane/clock.tcl

# Scan test off while BIST runs
set_case_analysis 0 [get_ports test_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# BIST collars in BIST position. The select flop has only QN, so QN is held
# low for a select of 1.
set_case_analysis 0 [get_pins bist_active_reg/QN]

source constraints/csc_lane/interface.tcl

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

# Cache SRAM collars in BIST position. The select flop has only QN, so QN
# is held low for a select of 1.
set_case_analysis 0 [get_pins cache_bist_select_reg/QN]

source constraints/csc/interface.tcl

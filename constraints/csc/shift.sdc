# ============================================================================
# shift.sdc : top in scan shift at 200 MHz
# ============================================================================

set mode   shift
set period 5000
source constraints/csc/clock.tcl

# Scan test mode
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its tree to every scan flop's SE pin and
# every clock gate's test enable is timed from its input budget within
# one shift period. The tester's first capture pulse therefore follows the
# last shift edge by at least one shift period.

source constraints/csc/interface.tcl

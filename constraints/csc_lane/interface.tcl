# ============================================================================
# interface.tcl : lane port budgets by interface (ps)
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every lane input comes from a top flop, with at most a two-level decode
# (sec_ready), so the top's side of an input is its clock to output and the
# spine wire. Outputs feed the top's choice logic and get the longer share.

# Tile beats from the steering
set beat_in [get_ports {in_valid in_first in_data* in_base* in_line* in_slot* in_channel*}]
set_input_delay  {*}$outside -max 300 $beat_in
set_input_delay  {*}$outside -min 0   $beat_in
set_output_delay {*}$outside -max 650 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# Sectors and codes to the write arbiter and the metadata cache
set sector_out [get_ports {sec_valid sec_data* sec_addr* sec_last code_*}]
set_output_delay {*}$outside -max 650 $sector_out
set_output_delay {*}$outside -min 0   $sector_out
# sec_ready enables the sector registers, about 120 loads behind three
# buffers in the lane. In run T7 (lane L10), flat timing read -22.4 ps on
# that fan-out at SS: the top took 311 ps from the lane's mean register
# arrival, and the pin's 70 ps slew, which the driving cell below does not
# give, slowed the port buffer by about 20 ps. 360 ps leaves the lane's side
# that margin; the top keeps 360 ps for its flop, inverter and spine wire.
set_input_delay  {*}$outside -max 360 [get_ports sec_ready]
set_input_delay  {*}$outside -min 0   [get_ports sec_ready]

# BIST request and results
set bist_in [get_ports {bist_run bist_mask*}]
set_input_delay  {*}$outside -max 300 $bist_in
set_input_delay  {*}$outside -min 0   $bist_in
set bist_out [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max 650 $bist_out
set_output_delay {*}$outside -min 0   $bist_out

# Reset and busy
set_input_delay  {*}$outside -max 300 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max 650 [get_ports busy]
set_output_delay {*}$outside -min 0   [get_ports busy]

# clk_en drives the root clock gate, whose clock comes a tree's latency
# ahead of the registers that the budgets count from
set_input_delay  {*}$outside -max 400 [get_ports clk_en]
set_input_delay  {*}$outside -min 0   [get_ports clk_en]

# Scan, as a share of the period
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -max [expr {0.50 * $period}] $scan_in
set_input_delay  {*}$outside -min 0                        $scan_in
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                        [get_ports scan_out*]

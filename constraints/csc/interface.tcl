# ============================================================================
# interface.tcl : top port budgets and crossings by interface (ps)
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap  [at_mean_arrival tck]

# Shift times the functional ports as test ports
if {$mode eq "shift"} {
    set tile_budget  [expr {0.40 * $period}]
    set write_budget [expr {0.40 * $period}]
    set md_budget    [expr {0.40 * $period}]
} else {
    set tile_budget  400
    set write_budget 355
    set md_budget    445
}

# Tile channels (south edge)
set tile_in [get_ports {tile*_valid tile*_data* tile*_cfg tile*_index*}]
set_input_delay  {*}$core -max $tile_budget $tile_in
set_input_delay  {*}$core -min 0            $tile_in
set_output_delay {*}$core -max $tile_budget [get_ports tile*_ready]
set_output_delay {*}$core -min 0            [get_ports tile*_ready]

# Write channels (north edge)
set write_out [get_ports {wr*_valid wr*_data* wr*_addr*}]
set_output_delay {*}$core -max $write_budget $write_out
set_output_delay {*}$core -min 0             $write_out
set_input_delay  {*}$core -max $write_budget [get_ports wr*_ready]
set_input_delay  {*}$core -min 0             [get_ports wr*_ready]

# Metadata channel (north edge)
set md_in  [get_ports {md_req_ready md_rsp_valid md_rsp_data*}]
set md_out [get_ports {md_req_valid md_req_write md_req_addr* md_req_data* md_rsp_ready}]
set_input_delay  {*}$core -max $md_budget $md_in
set_input_delay  {*}$core -min 0          $md_in
set_output_delay {*}$core -max $md_budget $md_out
set_output_delay {*}$core -min 0          $md_out

# Scan (west edge)
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$core -max [expr {0.40 * $period}] $scan_in
set_input_delay  {*}$core -min 0                        $scan_in
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0                        [get_ports scan_out*]

# TAP (west edge)
set_input_delay  {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0    [get_ports tdo]

# rst_n is asynchronous and enters the reset synchronizer, so its wire is
# bounded to a core cycle and its hold is not timed
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP asynchronously; its wire is bounded to a quarter
# of a TCK period and its hold is not timed
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck and clk are asynchronous. The BIST start bit enters clk through a
# synchronizer and the mask is held while it does, so these wires are
# bounded to a core cycle and their hold is not timed.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST done bit returns to tck through a synchronizer, and the results
# it qualifies are held from then on; bounded and without hold as above
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

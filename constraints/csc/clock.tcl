# ============================================================================
# clock.tcl : top clocks, derates, drivers and loads (ps, fF)
# ============================================================================

# Numbers in ps and fF, whichever Liberty was read first
set_cmd_units -time ps -capacitance fF

# Core clock, period set by the mode, and the TAP clock
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period 20000   [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The cache SRAMs' Liberty has a typical view only, so their arcs get 10%
set cache_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $cache_srams
set_timing_derate -late  1.10 -cell_delay $cache_srams

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

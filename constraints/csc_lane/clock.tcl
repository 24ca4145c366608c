# ============================================================================
# clock.tcl : lane clock, derates, drivers and loads (ps, fF)
# ============================================================================

# Numbers in ps and fF, whichever Liberty was read first
set_cmd_units -time ps -capacitance fF

# Core clock; period set by the mode
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical view only, so its arcs get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

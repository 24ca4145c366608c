# ============================================================================
# netlist.tcl : Verilog netlist of a layout for simulation
# ============================================================================

read_db $::env(SIM_ODB)

# An instance named like a net is no legal Verilog, so it gets a suffix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] != "NULL"} {
    $inst rename "${name}_cell"
    puts "netlist: instance $name renamed ${name}_cell, a net has its name"
  }
}

# Physical-only cells have no function and no model
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(SIM_NETLIST)

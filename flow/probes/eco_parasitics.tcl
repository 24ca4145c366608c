# ============================================================================
# eco_parasitics.tcl : wire load of nets an ECO makes on a routed top
# ============================================================================

# PROBE_DB names a routed database in OUT_DIR with a SPEF of the same name,
# and PROBE_PIN an output pin whose net gets a new buffer (run T20's first
# ECO round: wire26982/Y). The buffer's net is reported with the SPEF alone,
# as the ECO times it, and then with the placement estimate under the SPEF,
# followed by one setup repair pass on that basis.
source flow/top/corners.tcl
set ::clock_tree_built 1
set database $::env(PROBE_DB)
load_top_corners $database.odb flow
foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/$database.spef
}
proc show {label pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    puts "probe: $label [get_full_name $net]"
    report_net -corner slow -digits 3 [get_full_name $net]
}

# A buffer beside the driver, which drives the net's loads
global_route -start_incremental
set driver [get_pins $::env(PROBE_PIN)]
set net    [get_full_name [get_nets -of_objects $driver]]
set loads  [get_pins -of_objects [get_nets $net] -filter "direction==input"]
set cell   [get_property [get_cells -of_objects $driver] name]
set place  [[[ord::get_db_block] findInst $cell] getLocation]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -net $net -buffer_name probe_buffer \
    -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
foreach inst [get_cells probe_buffer*] {
    show "new net, SPEF alone" [get_full_name $inst]/Y
}

# Placement estimate, then the SPEF over it
estimate_parasitics -placement
foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/$database.spef
}
foreach inst [get_cells probe_buffer*] {
    show "new net, placement estimate under the SPEF" [get_full_name $inst]/Y
}

# Functional mode, one repair pass
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_pins cache_bist_select_reg/QN]
report_worst_slack -max
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 1 -skip_last_gasp
report_worst_slack -max

# ============================================================================
# routed_paths.tcl : worst functional setup paths of a routed top
# ============================================================================

# PROBE_DB names a routed database in OUT_DIR with a SPEF of the same name,
# for example 6_3_eco. The clocks are propagated, as after the clock tree.
source flow/top/corners.tcl
set ::clock_tree_built 1
set database $::env(PROBE_DB)
load_top_corners $database.odb flow
foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/$database.spef
}

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_pins cache_bist_select_reg/QN]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1

# ============================================================================
# extract.tcl : extraction to a SPEF that the timer reads back
# ============================================================================

# Extraction with the kit's via resistance, read back from the SPEF. The
# tech LEF gives the cuts no resistance, and parasitics kept in memory after
# extract_parasitics reach the timer without their coupling capacitance:
# the lane read 110 ps better so than from the written SPEF.
proc write_extracted {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc extract_spef {spef {corners {}}} {
    write_extracted $spef
    if {[llength $corners]} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

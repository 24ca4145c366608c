# ============================================================================
# corners.tcl : slow and fast views of the top, lanes included
# ============================================================================

source flow/corners.tcl

# The lane's timing model of each corner joins the kit and SRAM views
proc load_top_corners {database {mode flow}} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set process [dict get {slow SS typical TT fast FF} $corner]
        foreach lib $::cell_libs {
            read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(LANE_TIMING)/csc_lane_$corner.lib
    }
    read_db $::env(OUT_DIR)/$database
    read_constraints $mode

    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]

    set_dont_use $::cfg(RESIZE_DONT_USE)
}

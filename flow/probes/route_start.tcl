# ============================================================================
# route_start.tcl : the markers of a routed database at the router's pass 0
# ============================================================================
# Runs one pass of the detailed router on a routed database and writes the
# markers that it finds before it repairs any, to learn why every ECO
# routing of the top starts from several hundred markers although the
# routing before it ended with none (runs/clean_l13_t13.rst, section 3). Run from the
# checkout:
#   FLOW_CONFIG=flow/top/csc.mk DB=build/csc/6_6_clock.odb OUT=probe \
#   openroad -no_init -exit -threads 8 flow/probes/route_start.tcl
source flow/settings.tcl
read_db $::env(DB)
set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
file mkdir $::env(OUT)
detailed_route \
    -output_drc           $::env(OUT)/pass0_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter      1 \
    -verbose              1
write_db $::env(OUT)/pass0.odb

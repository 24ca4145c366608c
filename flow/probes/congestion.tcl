# ============================================================================
# congestion.tcl : global route of a placed top, overflow by region
# ============================================================================
# Routes DB globally as the global route stage does, but lets congestion
# stand, and writes the congestion report to OUT, to find where a floorplan
# runs out of tracks (runs/clean_l13_t13.rst). Run from the checkout:
#   FLOW_CONFIG=flow/top/csc.mk DB=build/csc/4_place.odb OUT=probe \
#   openroad -no_init -exit -threads 4 flow/probes/congestion.tcl
source flow/settings.tcl
read_db $::env(DB)
file mkdir $::env(OUT)
set_routing_layers -signal [join $::cfg(SIGNAL_LAYERS) -] -clock [join $::cfg(CLOCK_LAYERS) -]
set_global_routing_layer_adjustment [join $::cfg(SIGNAL_LAYERS) -] 0.10
global_route \
    -allow_congestion \
    -congestion_report_file $::env(OUT)/congestion.rpt \
    -verbose

# ============================================================================
# place_pins.tcl : top pins on the spine's edges
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_3_srams.odb

source flow/top/pin_regions.tcl
place_pins -hor_layers $::cfg(PIN_LAYERS_H) -ver_layers $::cfg(PIN_LAYERS_V) \
    -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_4_pins.odb

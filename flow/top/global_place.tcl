# ============================================================================
# global_place.tcl : timing-driven global placement of the top
# ============================================================================

source flow/common.tcl
read_liberty $::env(LANE_VIEWS)/csc_lane_slow.lib
load_stage 4_1_scan.odb

# One tie cell a load, placed with it, rather than one tie net across the die
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$first_tag/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$first_tag/H]

# Cells first without the pins, then the pins along their edges by the cells
# they serve, then the cells again with the pins in place
global_placement -skip_io -density $::cfg(PLACE_DENSITY)
source flow/top/pin_regions.tcl
place_pins -hor_layers $::cfg(PIN_LAYERS_H) -ver_layers $::cfg(PIN_LAYERS_V) \
    -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -density $::cfg(PLACE_DENSITY)

write_db $::env(OUT_DIR)/4_2_global_place.odb

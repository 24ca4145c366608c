# ============================================================================
# pdn.tcl : tapcells and power grid of a level
# ============================================================================

source flow/settings.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb

# Tapcells; rows under the macros and their halos are cut
set halo $::cfg(MACRO_HALO)
tapcell \
    -distance       $::cfg(TAP_DISTANCE) \
    -tapcell_master $::cfg(TAP_CELL) \
    -endcap_master  $::cfg(TAP_CELL) \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: M1 and M2 rails, M5 and M6 straps, M6 as pins. The M5
# pitch is half the M6 pitch: at 5.4 um the rails' vias and the M2 between
# straps gave 0.47% of static drop away from the macros (run L6), against
# the lane's share of 0.3%.
define_pdn_grid -name core -voltage_domains CORE -pins $::cfg(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::cfg(M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply pins meet the M5 straps. The straps stop closer to
# a macro than the rows do: stopped on the halo's edge, they missed the rail
# of the row along it, whose cells then dropped 2.7% (run L6).
set grid_halo $::cfg(PDN_MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::cfg(MACROS) \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/3_pdn.odb

# ============================================================================
# tapcell.tcl : rows cut at the macros, tapcells in the spine and channels
# ============================================================================

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_4_pins.odb

# Rows are cut with one halo round every macro, and the placer keeps each
# SRAM's own halo as well
set halo $::cfg(ROW_HALO)
tapcell \
    -distance       $::cfg(TAP_DISTANCE) \
    -tapcell_master $::cfg(TAP_CELL) \
    -endcap_master  $::cfg(TAP_CELL) \
    -halo_width_x   $halo \
    -halo_width_y   $halo

write_db $out_dir/2_5_tapcell.odb

# ============================================================================
# write_def.tcl : DEF of a stage database, for pictures
# ============================================================================

read_db $::env(OUT_DIR)/$::env(STAGE).odb
write_def $::env(OUT_DIR)/$::env(STAGE).def

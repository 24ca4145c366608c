# ============================================================================
# clock_slew_tight.sdc : clock slew limit no tree can meet
# ============================================================================

set_max_transition 20 -clock_path [all_clocks]

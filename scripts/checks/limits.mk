# ============================================================================
# limits.mk : limits of the project's own checks
# ============================================================================

# Spine check: cell area over the spine less the SRAMs and their halos
SPINE_UTIL_LIMIT_PCT  = 70
# Spine check: nets across the die's centre line over the M5 and M7 tracks
SPINE_TRACK_LIMIT_PCT = 70

# ============================================================================
# csc_lane.mk : implementation settings of the lane
# ============================================================================

# Design
DESIGN            = csc_lane
PARAMETERS        = PREDICTOR_WIDTH=32
CLOCK_PERIOD_PS   = 888.8
SDC               = constraints/csc_lane/func.sdc
FLOW_FREE         = scan_en test_mode bist_active_reg/QN

# Cells
VT_LIST           = LVT RVT SLVT
DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
MACROS            = fakeram7_64x256
RESIZE_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SCAN_ENABLE       = scan_en
SCAN_EXCLUDE      =
TAP_CELL          = TAPCELL_ASAP7_75t_L

# Outline, in um; x on 1.728, y on 8.64
DIE_WIDTH         = 119.232
DIE_HEIGHT        = 190.08
ASPECT_RANGE      = 1.55 1.65
GRID_X            = 1.728
GRID_Y            = 8.64
CORE_MARGIN_X     = 0.216
CORE_MARGIN_Y     = 0.27

# Macros: instance pattern, x, y and orientation, pins toward the channel
MACRO_STAGING_0   = *stage0*  0.000  138.24  MY
MACRO_STAGING_1   = *stage1*  84.672 138.24  R0
MACRO_RESIDUAL_0  = *resid0*  0.000  0.000   MY
MACRO_RESIDUAL_1  = *resid1*  84.672 0.000   R0
MACRO_HALO        = 2.16
PDN_MACRO_HALO    = 1.08
M5_PITCH          = 2.7
TAP_DISTANCE      = 25

# Pins: west edge, middle band, top to bottom
PIN_EDGE          = west
PIN_LAYER         = M4
PIN_BAND          = 48.96 136.08
PIN_LENGTH        = 0.384
PIN_GROUP_GAP     = 0.96
PIN_DENSE_WIDTH   = 256
PIN_INPUTS        = in_valid in_first in_channel in_slot in_line in_base in_data | sec_ready | bist_run bist_mask | test_mode scan_en scan_in | rst_n clk_en clk
PIN_OUTPUTS       = busy | in_ready | scan_out | bist_done bist_fail bist_fail_addr | code_value code_channel code_slot code_line sec_valid sec_last sec_addr sec_data

# Layers: all wiring within M1 to M6, the M6 straps as supply pins
ROUTING_LAYERS    = M1 M6
SIGNAL_LAYERS     = M2 M6
CLOCK_LAYERS      = M4 M6
SUPPLY_PIN_LAYER  = M6

# Placement
PLACE_DENSITY     = 0.62
HOLD_MARGIN_PS    = 15
FINAL_SLVT_MARGIN_PS = 15
FINAL_HOLD_MARGIN_PS = 8
UTIL_TARGET_PCT   = 54
UTIL_TOLERANCE_PCT = 1
UTIL_LIMIT_PCT    = 70

# Scan chains: bands in y, serpentine strips in each, latch at scan_out
SCAN_CHAINS       = 10
SCAN_STRIPS       = 4
SCAN_IN           = scan_in
SCAN_OUT          = scan_out
LOCKUP_CELL       = DLLx1_ASAP7_75t_L

# ============================================================================
# csc.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/csc.limits.toml"
design = "design.json"

[files]
synth = "build/csc/1_synth.v"
odb   = "build/csc/6_final.odb"
gds   = "build/csc/6_final.gds"

# ----------------------------------------------------------------------------
# Modes of the specification, section 9.4
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/csc/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/csc/capture.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/csc/tap.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "csc_lane"
lef  = "build/csc/lane/csc_lane.lef"
lib  = { slow = "build/csc/lane/csc_lane_slow.lib", typical = "build/csc/lane/csc_lane_typical.lib", fast = "build/csc/lane/csc_lane_fast.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after placement"

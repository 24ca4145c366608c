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
# Macros
# ----------------------------------------------------------------------------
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

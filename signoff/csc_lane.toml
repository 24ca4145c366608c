# ============================================================================
# csc_lane.toml : sign-off configuration of the hardened lane
# ============================================================================

include = "signoff/csc_lane.limits.toml"
design  = "designs/csc_lane.json"

[files]
synth = "build/csc_lane/1_synth.v"
odb   = "build/csc_lane/6_final.odb"
gds   = "build/csc_lane/6_final.gds"

# Modes of the specification, section 9.4
[[mode]]
name = "func"
sdc  = ["constraints/csc_lane/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/csc_lane/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/csc_lane/capture.sdc"]

# Port budgets of the lane, derived from the top's
[[timing.port]]
name = ["in_*", "sec_*", "code_*", "bist_*", "rst_n", "busy"]
input_ns  = [0.0, 0.300]       # driven by top flops
output_ns = [0.0, 0.650]       # feed the top's choice logic

[[timing.port]]
name = ["clk_en"]
input_ns = [0.0, 0.400]        # meets the root clock gate, ahead of the lane's tree

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
input_pct  = [0, 50]
output_pct = [0, 25]           # from the lockup latch, which opens half a cycle late

[[timing.port]]
name = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Lane SRAMs; the kit ships an empty stub
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Top SRAMs, simulated in the top's bench only
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains, open while clk is low, so that each scan_out holds through the first half of the next cycle"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the flow; the RTL ties scan_out low"

# Hand-off views committed beside the sources (scripts/handoff.mk, make
# handoff-commit-views), compared with those of this build
[[rebuilt]]
committed = "views/csc_lane/csc_lane.lef"
built     = "build/handoff/csc_lane/csc_lane.lef"

[[rebuilt]]
committed = "views/csc_lane/*.lib"
built     = "build/handoff/csc_lane/*.lib"

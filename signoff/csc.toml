# ============================================================================
# csc.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/csc.limits.toml"
design = "design.json"

# Build folder and lane views; others by -D build=PATH, -D lane_views=PATH
[vars]
build = "build"
lane_views = "build/csc_lane/views"

[files]
synth = "$build/csc/1_synth.v"
odb   = "$build/csc/6_final.odb"
gds   = "$build/csc/6_final.gds"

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
# Macros: the routed lane by its abstract, layout and timing views
# ----------------------------------------------------------------------------
[[macro]]
name = "csc_lane"
lef  = "$build/csc/lane/csc_lane.lef"
gds  = "$build/csc_lane/6_final.gds"
lib  = { slow = "$lane_views/csc_lane_slow.lib", typical = "$lane_views/csc_lane_typical.lib", fast = "$lane_views/csc_lane_fast.lib" }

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock branch and at each scan_out, open while clk is low"

# ----------------------------------------------------------------------------
# Crossings between clk and tck, and the asynchronous resets (specification,
# sections 9.3, 10.2 and 10.3)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_start_reg", "u_bist.run_done_reg_reg"]
reason = "the BIST start bit enters clk and the done bit enters tck through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["ctrl_mask[*]_reg"]
reason = "the mask is held in the TCK domain while start crosses, and the BIST loads it on the synchronized start's rising edge"

[[crossing]]
scheme = "other"
from   = ["result_addr[*]_reg", "result_done[*]_reg", "result_fail[*]_reg"]
reason = "BIST results stay constant from the done bit on; the status register reads done through its synchronizer, and the test procedure reads the results only after done is seen there"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode scan drives the core reset directly past the synchronizer, with the core clock held while it changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset enters the two-flop reset synchronizer, whose output resets the core synchronously"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset of the TCK-domain flops; released while TMS is high, the TAP stays in Test-Logic-Reset, so the release needs no synchronizer"

# ----------------------------------------------------------------------------
# Supply: the bumps' feed points on the M9 straps under each 16 um pad.
# Generated: scripts/power_sources.py writes them from the power grid
# stage's reports/bumps.toml (flow/top/pdn.tcl).
# ----------------------------------------------------------------------------
[power]
sources.VDD = [
    ["M9",  14.000,   13.400], ["M9",  14.000,   17.400], ["M9",  14.000,   21.400], ["M9",  14.000,   25.400],
    ["M9",  18.984,   13.400], ["M9",  18.984,   17.400], ["M9",  18.984,   21.400], ["M9",  18.984,   25.400],
    ["M9",   3.984,   13.400], ["M9",   3.984,   17.400], ["M9",   3.984,   21.400], ["M9",   3.984,   25.400],
    ["M9",   8.800,   13.400], ["M9",   8.800,   17.400], ["M9",   8.800,   21.400], ["M9",   8.800,   25.400],
    ["M9",  14.000,  113.400], ["M9",  14.000,  117.400], ["M9",  14.000,  121.400], ["M9",  14.000,  125.400],
    ["M9",  18.984,  113.400], ["M9",  18.984,  117.400], ["M9",  18.984,  121.400], ["M9",  18.984,  125.400],
    ["M9",   3.984,  113.400], ["M9",   3.984,  117.400], ["M9",   3.984,  121.400], ["M9",   3.984,  125.400],
    ["M9",   8.800,  113.400], ["M9",   8.800,  117.400], ["M9",   8.800,  121.400], ["M9",   8.800,  125.400],
    ["M9",  14.000,  213.400], ["M9",  14.000,  217.400], ["M9",  14.000,  221.400], ["M9",  14.000,  225.400],
    ["M9",  18.984,  213.400], ["M9",  18.984,  217.400], ["M9",  18.984,  221.400], ["M9",  18.984,  225.400],
    ["M9",   3.984,  213.400], ["M9",   3.984,  217.400], ["M9",   3.984,  221.400], ["M9",   3.984,  225.400],
    ["M9",   8.800,  213.400], ["M9",   8.800,  217.400], ["M9",   8.800,  221.400], ["M9",   8.800,  225.400],
    ["M9",  14.000,  313.400], ["M9",  14.000,  317.400], ["M9",  14.000,  321.400], ["M9",  14.000,  325.400],
    ["M9",  18.984,  313.400], ["M9",  18.984,  317.400], ["M9",  18.984,  321.400], ["M9",  18.984,  325.400],
    ["M9",   3.984,  313.400], ["M9",   3.984,  317.400], ["M9",   3.984,  321.400], ["M9",   3.984,  325.400],
    ["M9",   8.800,  313.400], ["M9",   8.800,  317.400], ["M9",   8.800,  321.400], ["M9",   8.800,  325.400],
    ["M9",  55.600,   63.400], ["M9",  55.600,   67.400], ["M9",  55.600,   71.400], ["M9",  55.600,   75.400],
    ["M9",  60.800,   63.400], ["M9",  60.800,   67.400], ["M9",  60.800,   71.400], ["M9",  60.800,   75.400],
    ["M9",  66.000,   63.400], ["M9",  66.000,   67.400], ["M9",  66.000,   71.400], ["M9",  66.000,   75.400],
    ["M9",  55.600,  163.400], ["M9",  55.600,  167.400], ["M9",  55.600,  171.400], ["M9",  55.600,  175.400],
    ["M9",  60.800,  163.400], ["M9",  60.800,  167.400], ["M9",  60.800,  171.400], ["M9",  60.800,  175.400],
    ["M9",  66.000,  163.400], ["M9",  66.000,  167.400], ["M9",  66.000,  171.400], ["M9",  66.000,  175.400],
    ["M9",  55.600,  263.400], ["M9",  55.600,  267.400], ["M9",  55.600,  271.400], ["M9",  55.600,  275.400],
    ["M9",  60.800,  263.400], ["M9",  60.800,  267.400], ["M9",  60.800,  271.400], ["M9",  60.800,  275.400],
    ["M9",  66.000,  263.400], ["M9",  66.000,  267.400], ["M9",  66.000,  271.400], ["M9",  66.000,  275.400],
    ["M9",  55.600,  363.400], ["M9",  55.600,  367.400], ["M9",  55.600,  371.400], ["M9",  55.600,  375.400],
    ["M9",  60.800,  363.400], ["M9",  60.800,  367.400], ["M9",  60.800,  371.400], ["M9",  60.800,  375.400],
    ["M9",  66.000,  363.400], ["M9",  66.000,  367.400], ["M9",  66.000,  371.400], ["M9",  66.000,  375.400],
    ["M9", 107.600,   13.400], ["M9", 107.600,   17.400], ["M9", 107.600,   21.400], ["M9", 107.600,   25.400],
    ["M9", 112.800,   13.400], ["M9", 112.800,   17.400], ["M9", 112.800,   21.400], ["M9", 112.800,   25.400],
    ["M9", 118.000,   13.400], ["M9", 118.000,   17.400], ["M9", 118.000,   21.400], ["M9", 118.000,   25.400],
    ["M9", 107.600,  113.400], ["M9", 107.600,  117.400], ["M9", 107.600,  121.400], ["M9", 107.600,  125.400],
    ["M9", 112.800,  113.400], ["M9", 112.800,  117.400], ["M9", 112.800,  121.400], ["M9", 112.800,  125.400],
    ["M9", 118.000,  113.400], ["M9", 118.000,  117.400], ["M9", 118.000,  121.400], ["M9", 118.000,  125.400],
    ["M9", 107.600,  213.400], ["M9", 107.600,  217.400], ["M9", 107.600,  221.400], ["M9", 107.600,  225.400],
    ["M9", 112.800,  213.400], ["M9", 112.800,  217.400], ["M9", 112.800,  221.400], ["M9", 112.800,  225.400],
    ["M9", 118.000,  213.400], ["M9", 118.000,  217.400], ["M9", 118.000,  221.400], ["M9", 118.000,  225.400],
    ["M9", 107.600,  313.400], ["M9", 107.600,  317.400], ["M9", 107.600,  321.400], ["M9", 107.600,  325.400],
    ["M9", 112.800,  313.400], ["M9", 112.800,  317.400], ["M9", 112.800,  321.400], ["M9", 112.800,  325.400],
    ["M9", 118.000,  313.400], ["M9", 118.000,  317.400], ["M9", 118.000,  321.400], ["M9", 118.000,  325.400],
    ["M9", 154.400,   63.400], ["M9", 154.400,   67.400], ["M9", 154.400,   71.400], ["M9", 154.400,   75.400],
    ["M9", 159.600,   63.400], ["M9", 159.600,   67.400], ["M9", 159.600,   71.400], ["M9", 159.600,   75.400],
    ["M9", 164.800,   63.400], ["M9", 164.800,   67.400], ["M9", 164.800,   71.400], ["M9", 164.800,   75.400],
    ["M9", 154.400,  163.400], ["M9", 154.400,  167.400], ["M9", 154.400,  171.400], ["M9", 154.400,  175.400],
    ["M9", 159.600,  163.400], ["M9", 159.600,  167.400], ["M9", 159.600,  171.400], ["M9", 159.600,  175.400],
    ["M9", 164.800,  163.400], ["M9", 164.800,  167.400], ["M9", 164.800,  171.400], ["M9", 164.800,  175.400],
    ["M9", 154.400,  263.400], ["M9", 154.400,  267.400], ["M9", 154.400,  271.400], ["M9", 154.400,  275.400],
    ["M9", 159.600,  263.400], ["M9", 159.600,  267.400], ["M9", 159.600,  271.400], ["M9", 159.600,  275.400],
    ["M9", 164.800,  263.400], ["M9", 164.800,  267.400], ["M9", 164.800,  271.400], ["M9", 164.800,  275.400],
    ["M9", 154.400,  363.400], ["M9", 154.400,  367.400], ["M9", 154.400,  371.400], ["M9", 154.400,  375.400],
    ["M9", 159.600,  363.400], ["M9", 159.600,  367.400], ["M9", 159.600,  371.400], ["M9", 159.600,  375.400],
    ["M9", 164.800,  363.400], ["M9", 164.800,  367.400], ["M9", 164.800,  371.400], ["M9", 164.800,  375.400],
    ["M9", 206.400,   13.400], ["M9", 206.400,   17.400], ["M9", 206.400,   21.400], ["M9", 206.400,   25.400],
    ["M9", 211.600,   13.400], ["M9", 211.600,   17.400], ["M9", 211.600,   21.400], ["M9", 211.600,   25.400],
    ["M9", 216.800,   13.400], ["M9", 216.800,   17.400], ["M9", 216.800,   21.400], ["M9", 216.800,   25.400],
    ["M9", 206.400,  113.400], ["M9", 206.400,  117.400], ["M9", 206.400,  121.400], ["M9", 206.400,  125.400],
    ["M9", 211.600,  113.400], ["M9", 211.600,  117.400], ["M9", 211.600,  121.400], ["M9", 211.600,  125.400],
    ["M9", 216.800,  113.400], ["M9", 216.800,  117.400], ["M9", 216.800,  121.400], ["M9", 216.800,  125.400],
    ["M9", 206.400,  213.400], ["M9", 206.400,  217.400], ["M9", 206.400,  221.400], ["M9", 206.400,  225.400],
    ["M9", 211.600,  213.400], ["M9", 211.600,  217.400], ["M9", 211.600,  221.400], ["M9", 211.600,  225.400],
    ["M9", 216.800,  213.400], ["M9", 216.800,  217.400], ["M9", 216.800,  221.400], ["M9", 216.800,  225.400],
    ["M9", 206.400,  313.400], ["M9", 206.400,  317.400], ["M9", 206.400,  321.400], ["M9", 206.400,  325.400],
    ["M9", 211.600,  313.400], ["M9", 211.600,  317.400], ["M9", 211.600,  321.400], ["M9", 211.600,  325.400],
    ["M9", 216.800,  313.400], ["M9", 216.800,  317.400], ["M9", 216.800,  321.400], ["M9", 216.800,  325.400],
    ["M9", 253.784,   63.400], ["M9", 253.784,   67.400], ["M9", 253.784,   71.400], ["M9", 253.784,   75.400],
    ["M9", 258.400,   63.400], ["M9", 258.400,   67.400], ["M9", 258.400,   71.400], ["M9", 258.400,   75.400],
    ["M9", 263.600,   63.400], ["M9", 263.600,   67.400], ["M9", 263.600,   71.400], ["M9", 263.600,   75.400],
    ["M9", 268.784,   63.400], ["M9", 268.784,   67.400], ["M9", 268.784,   71.400], ["M9", 268.784,   75.400],
    ["M9", 253.784,  163.400], ["M9", 253.784,  167.400], ["M9", 253.784,  171.400], ["M9", 253.784,  175.400],
    ["M9", 258.400,  163.400], ["M9", 258.400,  167.400], ["M9", 258.400,  171.400], ["M9", 258.400,  175.400],
    ["M9", 263.600,  163.400], ["M9", 263.600,  167.400], ["M9", 263.600,  171.400], ["M9", 263.600,  175.400],
    ["M9", 268.784,  163.400], ["M9", 268.784,  167.400], ["M9", 268.784,  171.400], ["M9", 268.784,  175.400],
    ["M9", 253.784,  263.400], ["M9", 253.784,  267.400], ["M9", 253.784,  271.400], ["M9", 253.784,  275.400],
    ["M9", 258.400,  263.400], ["M9", 258.400,  267.400], ["M9", 258.400,  271.400], ["M9", 258.400,  275.400],
    ["M9", 263.600,  263.400], ["M9", 263.600,  267.400], ["M9", 263.600,  271.400], ["M9", 263.600,  275.400],
    ["M9", 268.784,  263.400], ["M9", 268.784,  267.400], ["M9", 268.784,  271.400], ["M9", 268.784,  275.400],
    ["M9", 253.784,  363.400], ["M9", 253.784,  367.400], ["M9", 253.784,  371.400], ["M9", 253.784,  375.400],
    ["M9", 258.400,  363.400], ["M9", 258.400,  367.400], ["M9", 258.400,  371.400], ["M9", 258.400,  375.400],
    ["M9", 263.600,  363.400], ["M9", 263.600,  367.400], ["M9", 263.600,  371.400], ["M9", 263.600,  375.400],
    ["M9", 268.784,  363.400], ["M9", 268.784,  367.400], ["M9", 268.784,  371.400], ["M9", 268.784,  375.400],
    ["M9", 305.200,   13.400], ["M9", 305.200,   17.400], ["M9", 305.200,   21.400], ["M9", 305.200,   25.400],
    ["M9", 310.400,   13.400], ["M9", 310.400,   17.400], ["M9", 310.400,   21.400], ["M9", 310.400,   25.400],
    ["M9", 315.600,   13.400], ["M9", 315.600,   17.400], ["M9", 315.600,   21.400], ["M9", 315.600,   25.400],
    ["M9", 305.200,  113.400], ["M9", 305.200,  117.400], ["M9", 305.200,  121.400], ["M9", 305.200,  125.400],
    ["M9", 310.400,  113.400], ["M9", 310.400,  117.400], ["M9", 310.400,  121.400], ["M9", 310.400,  125.400],
    ["M9", 315.600,  113.400], ["M9", 315.600,  117.400], ["M9", 315.600,  121.400], ["M9", 315.600,  125.400],
    ["M9", 305.200,  213.400], ["M9", 305.200,  217.400], ["M9", 305.200,  221.400], ["M9", 305.200,  225.400],
    ["M9", 310.400,  213.400], ["M9", 310.400,  217.400], ["M9", 310.400,  221.400], ["M9", 310.400,  225.400],
    ["M9", 315.600,  213.400], ["M9", 315.600,  217.400], ["M9", 315.600,  221.400], ["M9", 315.600,  225.400],
    ["M9", 305.200,  313.400], ["M9", 305.200,  317.400], ["M9", 305.200,  321.400], ["M9", 305.200,  325.400],
    ["M9", 310.400,  313.400], ["M9", 310.400,  317.400], ["M9", 310.400,  321.400], ["M9", 310.400,  325.400],
    ["M9", 315.600,  313.400], ["M9", 315.600,  317.400], ["M9", 315.600,  321.400], ["M9", 315.600,  325.400]
]
sources.VSS = [
    ["M9",  11.400,   63.400], ["M9",  11.400,   67.400], ["M9",  11.400,   71.400], ["M9",  11.400,   75.400],
    ["M9",  16.600,   63.400], ["M9",  16.600,   67.400], ["M9",  16.600,   71.400], ["M9",  16.600,   75.400],
    ["M9",   6.200,   63.400], ["M9",   6.200,   67.400], ["M9",   6.200,   71.400], ["M9",   6.200,   75.400],
    ["M9",  11.400,  163.400], ["M9",  11.400,  167.400], ["M9",  11.400,  171.400], ["M9",  11.400,  175.400],
    ["M9",  16.600,  163.400], ["M9",  16.600,  167.400], ["M9",  16.600,  171.400], ["M9",  16.600,  175.400],
    ["M9",   6.200,  163.400], ["M9",   6.200,  167.400], ["M9",   6.200,  171.400], ["M9",   6.200,  175.400],
    ["M9",  11.400,  263.400], ["M9",  11.400,  267.400], ["M9",  11.400,  271.400], ["M9",  11.400,  275.400],
    ["M9",  16.600,  263.400], ["M9",  16.600,  267.400], ["M9",  16.600,  271.400], ["M9",  16.600,  275.400],
    ["M9",   6.200,  263.400], ["M9",   6.200,  267.400], ["M9",   6.200,  271.400], ["M9",   6.200,  275.400],
    ["M9",  11.400,  363.400], ["M9",  11.400,  367.400], ["M9",  11.400,  371.400], ["M9",  11.400,  375.400],
    ["M9",  16.600,  363.400], ["M9",  16.600,  367.400], ["M9",  16.600,  371.400], ["M9",  16.600,  375.400],
    ["M9",   6.200,  363.400], ["M9",   6.200,  367.400], ["M9",   6.200,  371.400], ["M9",   6.200,  375.400],
    ["M9",  58.200,   13.400], ["M9",  58.200,   17.400], ["M9",  58.200,   21.400], ["M9",  58.200,   25.400],
    ["M9",  63.400,   13.400], ["M9",  63.400,   17.400], ["M9",  63.400,   21.400], ["M9",  63.400,   25.400],
    ["M9",  68.600,   13.400], ["M9",  68.600,   17.400], ["M9",  68.600,   21.400], ["M9",  68.600,   25.400],
    ["M9",  58.200,  113.400], ["M9",  58.200,  117.400], ["M9",  58.200,  121.400], ["M9",  58.200,  125.400],
    ["M9",  63.400,  113.400], ["M9",  63.400,  117.400], ["M9",  63.400,  121.400], ["M9",  63.400,  125.400],
    ["M9",  68.600,  113.400], ["M9",  68.600,  117.400], ["M9",  68.600,  121.400], ["M9",  68.600,  125.400],
    ["M9",  58.200,  213.400], ["M9",  58.200,  217.400], ["M9",  58.200,  221.400], ["M9",  58.200,  225.400],
    ["M9",  63.400,  213.400], ["M9",  63.400,  217.400], ["M9",  63.400,  221.400], ["M9",  63.400,  225.400],
    ["M9",  68.600,  213.400], ["M9",  68.600,  217.400], ["M9",  68.600,  221.400], ["M9",  68.600,  225.400],
    ["M9",  58.200,  313.400], ["M9",  58.200,  317.400], ["M9",  58.200,  321.400], ["M9",  58.200,  325.400],
    ["M9",  63.400,  313.400], ["M9",  63.400,  317.400], ["M9",  63.400,  321.400], ["M9",  63.400,  325.400],
    ["M9",  68.600,  313.400], ["M9",  68.600,  317.400], ["M9",  68.600,  321.400], ["M9",  68.600,  325.400],
    ["M9", 105.000,   63.400], ["M9", 105.000,   67.400], ["M9", 105.000,   71.400], ["M9", 105.000,   75.400],
    ["M9", 110.200,   63.400], ["M9", 110.200,   67.400], ["M9", 110.200,   71.400], ["M9", 110.200,   75.400],
    ["M9", 115.400,   63.400], ["M9", 115.400,   67.400], ["M9", 115.400,   71.400], ["M9", 115.400,   75.400],
    ["M9", 105.000,  163.400], ["M9", 105.000,  167.400], ["M9", 105.000,  171.400], ["M9", 105.000,  175.400],
    ["M9", 110.200,  163.400], ["M9", 110.200,  167.400], ["M9", 110.200,  171.400], ["M9", 110.200,  175.400],
    ["M9", 115.400,  163.400], ["M9", 115.400,  167.400], ["M9", 115.400,  171.400], ["M9", 115.400,  175.400],
    ["M9", 105.000,  263.400], ["M9", 105.000,  267.400], ["M9", 105.000,  271.400], ["M9", 105.000,  275.400],
    ["M9", 110.200,  263.400], ["M9", 110.200,  267.400], ["M9", 110.200,  271.400], ["M9", 110.200,  275.400],
    ["M9", 115.400,  263.400], ["M9", 115.400,  267.400], ["M9", 115.400,  271.400], ["M9", 115.400,  275.400],
    ["M9", 105.000,  363.400], ["M9", 105.000,  367.400], ["M9", 105.000,  371.400], ["M9", 105.000,  375.400],
    ["M9", 110.200,  363.400], ["M9", 110.200,  367.400], ["M9", 110.200,  371.400], ["M9", 110.200,  375.400],
    ["M9", 115.400,  363.400], ["M9", 115.400,  367.400], ["M9", 115.400,  371.400], ["M9", 115.400,  375.400],
    ["M9", 157.000,   13.400], ["M9", 157.000,   17.400], ["M9", 157.000,   21.400], ["M9", 157.000,   25.400],
    ["M9", 162.200,   13.400], ["M9", 162.200,   17.400], ["M9", 162.200,   21.400], ["M9", 162.200,   25.400],
    ["M9", 167.400,   13.400], ["M9", 167.400,   17.400], ["M9", 167.400,   21.400], ["M9", 167.400,   25.400],
    ["M9", 157.000,  113.400], ["M9", 157.000,  117.400], ["M9", 157.000,  121.400], ["M9", 157.000,  125.400],
    ["M9", 162.200,  113.400], ["M9", 162.200,  117.400], ["M9", 162.200,  121.400], ["M9", 162.200,  125.400],
    ["M9", 167.400,  113.400], ["M9", 167.400,  117.400], ["M9", 167.400,  121.400], ["M9", 167.400,  125.400],
    ["M9", 157.000,  213.400], ["M9", 157.000,  217.400], ["M9", 157.000,  221.400], ["M9", 157.000,  225.400],
    ["M9", 162.200,  213.400], ["M9", 162.200,  217.400], ["M9", 162.200,  221.400], ["M9", 162.200,  225.400],
    ["M9", 167.400,  213.400], ["M9", 167.400,  217.400], ["M9", 167.400,  221.400], ["M9", 167.400,  225.400],
    ["M9", 157.000,  313.400], ["M9", 157.000,  317.400], ["M9", 157.000,  321.400], ["M9", 157.000,  325.400],
    ["M9", 162.200,  313.400], ["M9", 162.200,  317.400], ["M9", 162.200,  321.400], ["M9", 162.200,  325.400],
    ["M9", 167.400,  313.400], ["M9", 167.400,  317.400], ["M9", 167.400,  321.400], ["M9", 167.400,  325.400],
    ["M9", 204.084,   63.400], ["M9", 204.084,   67.400], ["M9", 204.084,   71.400], ["M9", 204.084,   75.400],
    ["M9", 209.000,   63.400], ["M9", 209.000,   67.400], ["M9", 209.000,   71.400], ["M9", 209.000,   75.400],
    ["M9", 214.200,   63.400], ["M9", 214.200,   67.400], ["M9", 214.200,   71.400], ["M9", 214.200,   75.400],
    ["M9", 219.084,   63.400], ["M9", 219.084,   67.400], ["M9", 219.084,   71.400], ["M9", 219.084,   75.400],
    ["M9", 204.084,  163.400], ["M9", 204.084,  167.400], ["M9", 204.084,  171.400], ["M9", 204.084,  175.400],
    ["M9", 209.000,  163.400], ["M9", 209.000,  167.400], ["M9", 209.000,  171.400], ["M9", 209.000,  175.400],
    ["M9", 214.200,  163.400], ["M9", 214.200,  167.400], ["M9", 214.200,  171.400], ["M9", 214.200,  175.400],
    ["M9", 219.084,  163.400], ["M9", 219.084,  167.400], ["M9", 219.084,  171.400], ["M9", 219.084,  175.400],
    ["M9", 204.084,  263.400], ["M9", 204.084,  267.400], ["M9", 204.084,  271.400], ["M9", 204.084,  275.400],
    ["M9", 209.000,  263.400], ["M9", 209.000,  267.400], ["M9", 209.000,  271.400], ["M9", 209.000,  275.400],
    ["M9", 214.200,  263.400], ["M9", 214.200,  267.400], ["M9", 214.200,  271.400], ["M9", 214.200,  275.400],
    ["M9", 219.084,  263.400], ["M9", 219.084,  267.400], ["M9", 219.084,  271.400], ["M9", 219.084,  275.400],
    ["M9", 204.084,  363.400], ["M9", 204.084,  367.400], ["M9", 204.084,  371.400], ["M9", 204.084,  375.400],
    ["M9", 209.000,  363.400], ["M9", 209.000,  367.400], ["M9", 209.000,  371.400], ["M9", 209.000,  375.400],
    ["M9", 214.200,  363.400], ["M9", 214.200,  367.400], ["M9", 214.200,  371.400], ["M9", 214.200,  375.400],
    ["M9", 219.084,  363.400], ["M9", 219.084,  367.400], ["M9", 219.084,  371.400], ["M9", 219.084,  375.400],
    ["M9", 255.800,   13.400], ["M9", 255.800,   17.400], ["M9", 255.800,   21.400], ["M9", 255.800,   25.400],
    ["M9", 261.000,   13.400], ["M9", 261.000,   17.400], ["M9", 261.000,   21.400], ["M9", 261.000,   25.400],
    ["M9", 266.200,   13.400], ["M9", 266.200,   17.400], ["M9", 266.200,   21.400], ["M9", 266.200,   25.400],
    ["M9", 255.800,  113.400], ["M9", 255.800,  117.400], ["M9", 255.800,  121.400], ["M9", 255.800,  125.400],
    ["M9", 261.000,  113.400], ["M9", 261.000,  117.400], ["M9", 261.000,  121.400], ["M9", 261.000,  125.400],
    ["M9", 266.200,  113.400], ["M9", 266.200,  117.400], ["M9", 266.200,  121.400], ["M9", 266.200,  125.400],
    ["M9", 255.800,  213.400], ["M9", 255.800,  217.400], ["M9", 255.800,  221.400], ["M9", 255.800,  225.400],
    ["M9", 261.000,  213.400], ["M9", 261.000,  217.400], ["M9", 261.000,  221.400], ["M9", 261.000,  225.400],
    ["M9", 266.200,  213.400], ["M9", 266.200,  217.400], ["M9", 266.200,  221.400], ["M9", 266.200,  225.400],
    ["M9", 255.800,  313.400], ["M9", 255.800,  317.400], ["M9", 255.800,  321.400], ["M9", 255.800,  325.400],
    ["M9", 261.000,  313.400], ["M9", 261.000,  317.400], ["M9", 261.000,  321.400], ["M9", 261.000,  325.400],
    ["M9", 266.200,  313.400], ["M9", 266.200,  317.400], ["M9", 266.200,  321.400], ["M9", 266.200,  325.400],
    ["M9", 307.800,   63.400], ["M9", 307.800,   67.400], ["M9", 307.800,   71.400], ["M9", 307.800,   75.400],
    ["M9", 313.000,   63.400], ["M9", 313.000,   67.400], ["M9", 313.000,   71.400], ["M9", 313.000,   75.400],
    ["M9", 318.200,   63.400], ["M9", 318.200,   67.400], ["M9", 318.200,   71.400], ["M9", 318.200,   75.400],
    ["M9", 307.800,  163.400], ["M9", 307.800,  167.400], ["M9", 307.800,  171.400], ["M9", 307.800,  175.400],
    ["M9", 313.000,  163.400], ["M9", 313.000,  167.400], ["M9", 313.000,  171.400], ["M9", 313.000,  175.400],
    ["M9", 318.200,  163.400], ["M9", 318.200,  167.400], ["M9", 318.200,  171.400], ["M9", 318.200,  175.400],
    ["M9", 307.800,  263.400], ["M9", 307.800,  267.400], ["M9", 307.800,  271.400], ["M9", 307.800,  275.400],
    ["M9", 313.000,  263.400], ["M9", 313.000,  267.400], ["M9", 313.000,  271.400], ["M9", 313.000,  275.400],
    ["M9", 318.200,  263.400], ["M9", 318.200,  267.400], ["M9", 318.200,  271.400], ["M9", 318.200,  275.400],
    ["M9", 307.800,  363.400], ["M9", 307.800,  367.400], ["M9", 307.800,  371.400], ["M9", 307.800,  375.400],
    ["M9", 313.000,  363.400], ["M9", 313.000,  367.400], ["M9", 313.000,  371.400], ["M9", 313.000,  375.400],
    ["M9", 318.200,  363.400], ["M9", 318.200,  367.400], ["M9", 318.200,  371.400], ["M9", 318.200,  375.400]
]

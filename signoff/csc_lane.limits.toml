# Marbach-CSC lane: the specification's limits for the hardened lane
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the lane's estimate of 26,000 cells

[limits]
ir_drop_pct = 0.3              # lane's share of 3% at 1.25 x peak (2.4% at peak: 0.3 lane, 2.1 top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0 # each 64x256 macro accessed every cycle

# Core clock, by mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 23000                    # lane outline at 54% utilization (cells over core less macros and halos), one grid step and 1% growth

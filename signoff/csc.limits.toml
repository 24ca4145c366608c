# Marbach-CSC top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's estimate of 17,000 cells

[limits]
ir_drop_pct = 2.1              # top's share of 3% at 1.25 x peak (2.4% at peak: 0.3 lane, 2.1 top)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0 # each 256x128 macro accessed every cycle
macro_mw.fakeram_256x64 = 2.5  # the 256x64 tag macro accessed every cycle

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture", "tap"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Port budgets, by interface
[[timing.port]]
name = ["tile*"]
modes = ["func", "bist", "capture", "tap"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]       # tileN_ready carries the channel's budget

[[timing.port]]
name = ["wr*"]
modes = ["func", "bist", "capture", "tap"]
input_ns = [0.0, 0.355]        # wrN_ready carries the channel's budget
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["md*"]
modes = ["func", "bist", "capture", "tap"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]            # shift mode times the functional ports as test ports
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Figures of the bench
[[goal]]
figure = "bench_cycles_per_tile"
max = 2.0                      # a tile every 2 cycles at 2:1, over the workload's steady window

[[goal]]
figure = "bench_sector_latency_cycles"
max = 40                       # last tile beat to first sector, without contention

[[goal]]
figure = "die_area_um2"
max = 127000                   # two lanes of about 1.6:1 at 54% utilization beside the 84.672 um spine, one 8.64 um channel

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2                     # per rail, at SS 0.63 V

[routing]
top_layer = "M7"                    # M8 and M9 belong to the SoC grid
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.8
macro_mw.fakeram7_256x32 = 1.8

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.6667                 # 600 MHz, half of clk_core, aligned edges
uncertainty_ns = [0.008, 0.060]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORT BUDGETS
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_set"     # FIGURE cycles_per_set, sustained workload at n = 12
max = 600

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"             # die 175.176 x 126.360 um: core 170.856 x 122.040 um at 46% starting utilization, 1.4 : 1
max = 22136

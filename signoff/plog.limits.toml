# Matola-PLOG logger top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the block's 3% static drop; each slice takes 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.35 GHz at SS 0.63 V 100 C in functional and BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.740

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# Store channels from the cache slices
[[timing.port]]
name = ["st*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Writeback releases and writeback done
[[timing.port]]
name = ["rl*", "wb*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Log ports and persist acknowledges, memory controller across the die
[[timing.port]]
name = ["lg*", "ak*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Transaction channel from the coherence agent
[[timing.port]]
name = ["tx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port during scan shift, from the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# BIST run length and release latency, from the testbench
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

[[goal]]
figure = "bench_release_latency_max"
max = 10

# Block outline: about 3:1, four slices at 62% starting utilization and the strip
[[goal]]
figure = "die_area_um2"
max = 300000

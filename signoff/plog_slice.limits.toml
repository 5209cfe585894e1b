# Matola-PLOG slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 130000                 # twice the planned 65,000 cells of one slice

[limits]
ir_drop_pct = 1.5              # the slice's share of the block's 3% static drop; the top takes 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 1.35 GHz at SS 0.63 V 100 C in functional and BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.740

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_drain_cycles_per_group"
max = 5.0

[[goal]]
figure = "bench_store_cycles"
max = 1.0

[[goal]]
figure = "bench_open_store_cycles"
max = 2.0

# Slice outline: about 1:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 51600

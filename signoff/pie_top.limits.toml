kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
# 3% at 1.25 times full-load power is 2.4% at full load, shared with pie_pipe's 0.5%
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=full_load"
macro_mw.fakeram_256x128 = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# transport streams, west edge
[[timing.port]]
name = "trn_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# dma streams, east edge
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# apb, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# payload throughput of the weaker direction, full_load run
[[goal]]
figure = "bench_min_direction_gbps"
min = 490

# uncontended descriptor latency in core cycles, descriptor run
[[goal]]
figure = "bench_descriptor_cycles"
max = 8

# outline fixed at RTL freeze: 209.088 x 603.072 um, partitions placed at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 126100

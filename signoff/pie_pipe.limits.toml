kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

[limits]
# 3% at 1.25 times full-load power is 2.4% at full load, shared with pie_top's 1.9%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=full_load"
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline fixed at RTL freeze: 69.12 x 138.24 um, placed at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 9556

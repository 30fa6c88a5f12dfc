# Skathi-MUB sort-and-merge partition, placed four times in mub_top
kind = "block"
kit = "asap7"

# planned 19,000 cells at BUCKETS = 64; ceiling twice that
cells = 38000

[limits]
# half of the 3% per rail, shared with mub_top
ir_drop_pct = 1.5

# main clock, SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# Outline at 54% utilization: the routed partition's 9,790 um2 of cells, taps
# and eight 256x64 SRAMs over an 18,130 um2 core, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 18800

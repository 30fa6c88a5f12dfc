# Skathi-MUB top: spine, page banks, crossbar, AXI4 master, APB port
kind = "block"
kit = "asap7"

# planned 17,000 cells of the top's own; ceiling twice that
cells = 34000

[limits]
# half of the 3% per rail, shared with mub_part
ir_drop_pct = 1.5

[timing]
# crossings between clk and pclk and the asynchronous resets
max_delay_ns = 0.889

# main clock, SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress, west
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# host DMA write-data bus, west in and east out
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AXI4 master, north
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# APB, south, half the pclk period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drive and load at every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 7.0 }

# sustained updates with cache hits, from the workload run's FIGURE line
[[goal]]
figure = "bench_updates_per_kcycle"
min = 990

# Outline about 1.5 times as wide as tall: four partitions at 54%, channels
# of 12 um at most and the spine between the rows
[[goal]]
figure = "die_area_um2"
max = 140000

# Bad input for clock_groups.tcl: 700 ps of source latency on clk, which
# puts every clk sink over the insertion bar.
set_clock_latency -source 700 [get_clocks clk]

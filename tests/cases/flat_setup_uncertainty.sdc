# Bad input for flat_timing.tcl: a setup uncertainty longer than the clk
# period, so every clk path fails setup.
set_clock_uncertainty -setup 900 [get_clocks clk]

# mub_part constraints, modes func and shift (ps, fF)
set clk_period 889
source [file join [file dirname [info script]] common.tcl]
if {$mode eq "shift"} {
    set clk_period 10000
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$mode eq "shift"} {
    # Shift: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_en_free} {
    # Function: scan is idle, so scan_en stays low.
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load
# Views for the top are written without a driving cell, because
# write_timing_model would add its delay to every arc of the clock pin.
if {!$abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets against the mean arrival of clk
# Every port is registered inside the partition and faces a top register in
# the corridor straight across from its pin. The top register launches no
# earlier than 20 ps after its clock and holds for at most 25 ps.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# reset
budget_inputs $at_clk [get_ports rst_n] 20 400

# ingress hop
budget_inputs $at_clk [get_ports {in_valid in_data*}] 20 400
budget_outputs $at_clk [get_ports in_credit] -25 400

# page protocol
budget_inputs $at_clk [get_ports pg_gnt] 20 400
budget_outputs $at_clk [get_ports {pg_req pg_seg* pg_rel pg_dirty}] -25 400

# word accesses
budget_inputs $at_clk [get_ports {mem_rvalid mem_rdata*}] 20 400
budget_outputs $at_clk [get_ports {mem_req mem_we mem_addr* mem_wdata*}] -25 400

# config and status
budget_inputs $at_clk [get_ports {cfg_timeout* cfg_flush}] 20 400
budget_outputs $at_clk [get_ports {sts_flushed sts_idle sts_batch}] -25 400

# scan chains
# The chains run straight to the top's scan ports, so they share the top's
# scan budget of 40% of the period each way.
set scan_budget [expr {0.4 * $clk_period}]
budget_inputs $at_clk [get_ports scan_in*] 0 $scan_budget
budget_outputs $at_clk [get_ports scan_out*] 0 $scan_budget
if {$scan_en_free && $mode eq "func"} {
    # The flow frees scan_en only so that scan paths get hold repair. It is
    # static in both sign-off modes, so its own paths are not timed.
    set_false_path -from [get_ports scan_en]
}

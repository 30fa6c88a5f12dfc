# mub_top constraints, modes func and shift (ps, fF)
set clk_period 889
set pclk_period 5000
source [file join [file dirname [info script]] common.tcl]
if {$mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan enable and test mode
if {$mode eq "shift"} {
    # Shift: every scan flop takes its scan input, and test mode is on.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Function: test mode is off.
    set_case_analysis 0 [get_ports scan_mode]
    if {!$scan_en_free} {
        # Function: scan is idle, so scan_en stays low.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port budgets against the mean arrival of each clock
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# ingress, west
budget_inputs $at_clk [get_ports {upd_valid upd_data*}] 0 400
budget_outputs $at_clk [get_ports upd_ready] 0 400

# host DMA bus, west in, east out
budget_inputs $at_clk [get_ports {dma_in_valid dma_in_data*}] 0 355
budget_outputs $at_clk [get_ports {dma_out_valid dma_out_data*}] 0 355

# AXI4 master, north
set axi_inputs [get_ports {
    m_axi_awready m_axi_wready
    m_axi_bid* m_axi_bresp* m_axi_bvalid
    m_axi_arready
    m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
}]
set axi_outputs [get_ports {
    m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
    m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid
    m_axi_bready
    m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
    m_axi_rready
}]
budget_inputs $at_clk $axi_inputs 0 445
budget_outputs $at_clk $axi_outputs 0 445

# APB, south, half the pclk period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
budget_inputs $at_pclk $apb_inputs 0 2500
budget_outputs $at_pclk $apb_outputs 0 2500

# scan chains, south
# Chains 0 to 7 shift on clk and chain 8 on pclk. The tester gets 40% of the
# period each way, in both modes.
budget_inputs $at_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] 0 [expr {0.4 * $clk_period}]
budget_outputs $at_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] 0 [expr {0.4 * $clk_period}]
budget_inputs $at_pclk [get_ports scan_in[8]] 0 [expr {0.4 * $pclk_period}]
budget_outputs $at_pclk [get_ports scan_out[8]] 0 [expr {0.4 * $pclk_period}]
if {$mode eq "func"} {
    # In function scan_en is 0, so every scan flop takes D, in the partitions
    # too, and a scan_in value reaches no register. The ports feed nothing
    # but SI pins and the partitions' scan_in pins, which in turn feed only
    # SI pins, so their setup paths are false here. Shift times them at
    # 10 ns, and hold stays checked in both modes.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
if {$scan_en_free && $mode eq "func"} {
    # The flow frees scan_en only so that scan paths get hold repair. It is
    # static in both sign-off modes, so its own paths are not timed.
    set_false_path -from [get_ports scan_en]
}

# Asynchronous resets
# rst_n and presetn are caught by two-flop synchronizers. The bound keeps
# each within one clk period of its synchronizer, and hold means nothing for
# an asynchronous edge.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# APB request and acknowledge, the IRQ level and the APB data held under the
# handshake all pass through two-flop synchronizers or are qualified by them.
# The bound keeps every crossing within one clk period, and hold means
# nothing between asynchronous clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# mub_top sign-off: spine, page banks, crossbar, AXI4 master, APB port, four mub_part
include = "signoff/mub_top.limits.toml"
design = "designs/mub_top.json"

# about 93,000 cells and 40 SRAMs flat
patience = 4

[files]
synth = "build/flow/mub_top/results/asap7/mub_top/base/1_2_yosys.v"
odb = "build/flow/mub_top/results/asap7/mub_top/base/6_final.odb"
gds = "build/flow/mub_top/results/asap7/mub_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mub_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mub_top.sdc"]

# page banks
[[macro]]
name = "fakeram_256x128"

# record buffers inside each partition
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mub_part"
lef = "build/flow/mub_part/results/asap7/mub_part/base/mub_part.lef"
gds = "build/flow/mub_part/results/asap7/mub_part/base/6_final.gds"
lib = { slow = "build/flow/mub_part/results/asap7/mub_part/base/mub_part_slow.lib", typical = "build/flow/mub_part/results/asap7/mub_part/base/mub_part_typical.lib", fast = "build/flow/mub_part/results/asap7/mub_part/base/mub_part_fast.lib" }

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan chains, the project's own budget: 40% of the period each way
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = ["upd_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dma_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# main reset, synchronized in clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, caught by the two-flop reset synchronizer in clk, by the synchronizer with asynchronous assertion that clears the AXI valids, and with presetn by the APB request's clear"

# APB request clear, asserted by either reset pin
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_request_clear_sync.stage1_n", "u_apb.u_request_clear_sync.stage2_n"]
reason = "with rst_n, asserts the APB request clear at once through a synchronizer with asynchronous assertion in pclk"

# the request clear at the clk side
[[crossing]]
scheme = "reset"
from = ["u_apb.u_request_clear_sync.stage2_n"]
reason = "the request clear, asserted at once by either reset pin, hides the APB request at the input of the clk side's request synchronizer and reaches no other clk register"

# APB reset, synchronized in pclk
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
reason = "outside pin, caught by the two-flop reset synchronizer in pclk"

# APB handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.u_regs.irq"]
reason = "four-phase request and acknowledge, and the interrupt level, each through two flops"

# APB data held under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_index", "u_apb.request_wdata", "u_apb.response_data", "u_apb.response_error"]
reason = "held stable from before the request rises until after the acknowledge is seen; the pclk side samples response data only while its request is set, and either reset pin clears the request at the next pclk edge, at least 24 ns before a repeated access can change the data, which holds while the pclk period is 10 ns at most"

# scan inputs in function
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in function scan_en holds every scan mux on D, so a scan input reaches no register; the SDC makes its setup paths false there, and shift times them on clk"

# fixed fields of the AXI bursts
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_wstrb"]
reason = "every burst is 256 beats of 16 bytes, INCR, with all bytes written"

# page-aligned addresses and bank ids
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
  "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awaddr[9]", "m_axi_awaddr[10]", "m_axi_awaddr[11]",
  "m_axi_arid[3]", "m_axi_awid[3]"]
reason = "every burst moves one 4 KB page from its start, so address bits 11 to 0 are zero, and a burst's id is the index of one of the eight banks, so id bit 3 is zero"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_rlast", "apb_paddr[0]", "apb_paddr[1]"]
reason = "ids and RLAST are ignored, and APB addresses are word aligned"

# scan added after synthesis, compared in function
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains after floorplan"

// AXI4 master: page fetches into and write-backs out of the banks
module mub_axi #(
  parameter int W_BUFFER_DEPTH = 6
) (
  input  logic               clk,
  input  logic               rst,

  // MAP_BASE[39:12] from the register file
  input  logic [27:0]        map_base,

  // Fetch commands from mub_cache
  input  logic               fetch_valid,
  output logic               fetch_ready,
  input  logic [2:0]         fetch_bank,
  input  logic [17:0]        fetch_seg,
  output logic               fetch_done,

  // Write-back commands from mub_cache
  input  logic               wb_valid,
  output logic               wb_ready,
  input  logic [2:0]         wb_bank,
  input  logic [17:0]        wb_seg,
  output logic               wb_read_done,
  output logic               wb_done,

  // Bank port into mub_xbar
  output logic               eng_req,
  output logic               eng_we,
  output logic [2:0]         eng_bank,
  output logic [7:0]         eng_addr,
  output logic [127:0]       eng_wdata,
  input  logic               eng_rvalid,
  input  logic [127:0]       eng_rdata,

  // AXI4 write address
  output logic [3:0]         m_axi_awid,
  output logic [39:0]        m_axi_awaddr,
  output logic [7:0]         m_axi_awlen,
  output logic [2:0]         m_axi_awsize,
  output logic [1:0]         m_axi_awburst,
  output logic               m_axi_awvalid,
  input  logic               m_axi_awready,

  // AXI4 write data
  output logic [127:0]       m_axi_wdata,
  output logic [15:0]        m_axi_wstrb,
  output logic               m_axi_wlast,
  output logic               m_axi_wvalid,
  input  logic               m_axi_wready,

  // AXI4 write response
  input  logic [3:0]         m_axi_bid,
  input  logic [1:0]         m_axi_bresp,
  input  logic               m_axi_bvalid,
  output logic               m_axi_bready,

  // AXI4 read address
  output logic [3:0]         m_axi_arid,
  output logic [39:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,

  // AXI4 read data
  input  logic [3:0]         m_axi_rid,
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,

  // Error: err_halt holds upd_ready low from the first error response,
  // err_valid and the capture follow once every issued burst is complete
  output logic               err_halt,
  output logic               err_valid,
  output logic [17:0]        err_seg,
  output logic [1:0]         err_resp,
  output logic               err_write,

  // Status and counter events (AR and AW transfers)
  output logic               bursts_idle,
  output logic               evt_miss,
  output logic               evt_writeback
);

endmodule

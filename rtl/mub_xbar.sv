// Crossbar between the partitions, the AXI engine and the eight page banks
module mub_xbar (
  input  logic               clk,
  input  logic               rst,

  // NW word port, from and to the partition's mem_* pins
  input  logic               nw_mem_req,
  input  logic               nw_mem_we,
  input  logic [7:0]         nw_mem_addr,
  input  logic [127:0]       nw_mem_wdata,
  output logic               nw_mem_rvalid,
  output logic [127:0]       nw_mem_rdata,

  // NE word port
  input  logic               ne_mem_req,
  input  logic               ne_mem_we,
  input  logic [7:0]         ne_mem_addr,
  input  logic [127:0]       ne_mem_wdata,
  output logic               ne_mem_rvalid,
  output logic [127:0]       ne_mem_rdata,

  // SW word port
  input  logic               sw_mem_req,
  input  logic               sw_mem_we,
  input  logic [7:0]         sw_mem_addr,
  input  logic [127:0]       sw_mem_wdata,
  output logic               sw_mem_rvalid,
  output logic [127:0]       sw_mem_rdata,

  // SE word port
  input  logic               se_mem_req,
  input  logic               se_mem_we,
  input  logic [7:0]         se_mem_addr,
  input  logic [127:0]       se_mem_wdata,
  output logic               se_mem_rvalid,
  output logic [127:0]       se_mem_rdata,

  // AXI engine bank port
  input  logic               eng_req,
  input  logic               eng_we,
  input  logic [2:0]         eng_bank,
  input  logic [7:0]         eng_addr,
  input  logic [127:0]       eng_wdata,
  output logic               eng_rvalid,
  output logic [127:0]       eng_rdata,

  // Bank owners from mub_cache, one-hot per bank: bit 0 NW, 1 NE, 2 SW,
  // 3 SE, 4 engine, all zero for none
  input  logic [7:0][4:0]    bank_owner
);

endmodule

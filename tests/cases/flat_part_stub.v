// Bad input for the flat scripts: mub_part with its ports and no cells, as a
// partition netlist that was never written would leave it. Both must fail.
module mub_part (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out,
  input          in_valid,
  input  [63:0]  in_data,
  output         in_credit,
  output         pg_req,
  output [17:0]  pg_seg,
  input          pg_gnt,
  output         pg_rel,
  output         pg_dirty,
  output         mem_req,
  output         mem_we,
  output [7:0]   mem_addr,
  output [127:0] mem_wdata,
  input          mem_rvalid,
  input  [127:0] mem_rdata,
  input  [15:0]  cfg_timeout,
  input          cfg_flush,
  output         sts_flushed,
  output         sts_idle,
  output         sts_batch
);
endmodule

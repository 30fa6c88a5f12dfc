// Page cache tags, grant and release, miss and flush sequencing
module mub_cache (
  input  logic               clk,
  input  logic               rst,

  // NW page port, from and to the partition's pg_* pins
  input  logic               nw_pg_req,
  input  logic [17:0]        nw_pg_seg,
  output logic               nw_pg_gnt,
  input  logic               nw_pg_rel,
  input  logic               nw_pg_dirty,

  // NE page port
  input  logic               ne_pg_req,
  input  logic [17:0]        ne_pg_seg,
  output logic               ne_pg_gnt,
  input  logic               ne_pg_rel,
  input  logic               ne_pg_dirty,

  // SW page port
  input  logic               sw_pg_req,
  input  logic [17:0]        sw_pg_seg,
  output logic               sw_pg_gnt,
  input  logic               sw_pg_rel,
  input  logic               sw_pg_dirty,

  // SE page port
  input  logic               se_pg_req,
  input  logic [17:0]        se_pg_seg,
  output logic               se_pg_gnt,
  input  logic               se_pg_rel,
  input  logic               se_pg_dirty,

  // Bank owners to mub_xbar, one-hot per bank: bit 0 NW, 1 NE, 2 SW, 3 SE,
  // 4 engine, all zero for none
  output logic [7:0][4:0]    bank_owner,

  // Fetch commands to mub_axi
  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [2:0]         fetch_bank,
  output logic [17:0]        fetch_seg,
  input  logic               fetch_done,

  // Write-back commands to mub_axi
  output logic               wb_valid,
  input  logic               wb_ready,
  output logic [2:0]         wb_bank,
  output logic [17:0]        wb_seg,
  input  logic               wb_read_done,
  input  logic               wb_done,

  // AXI error seen, no new commands
  input  logic               err_halt,

  // Flush barrier
  input  logic               flush_start,
  input  logic               ingress_drained,
  output logic               flush_busy,
  output logic               flush_done,
  output logic               nw_cfg_flush,
  output logic               ne_cfg_flush,
  output logic               sw_cfg_flush,
  output logic               se_cfg_flush,
  input  logic               nw_sts_flushed,
  input  logic               ne_sts_flushed,
  input  logic               sw_sts_flushed,
  input  logic               se_sts_flushed,

  // Status and counter events
  output logic               pages_dirty,
  output logic               evt_hit
);

endmodule

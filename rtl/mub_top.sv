// Map update batcher: four sort-and-merge partitions around the page spine.
//
// Ingress steers each record to partition segment[1:0] (0 NW, 1 NE, 2 SW,
// 3 SE). The partitions reach the page banks through the crossbar, which the
// cache points at the owner of each bank, and the AXI engine moves pages
// between the banks and DRAM. Every partition pin faces a register in the
// corridor across from it, including the reset, so that the four placements
// see the same short hop.
module mub_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // update records
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [63:0]  upd_data,

  // host DMA bus
  input  logic         dma_in_valid,
  input  logic [287:0] dma_in_data,
  output logic         dma_out_valid,
  output logic [287:0] dma_out_data,

  // AXI4 write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int PARTS = 4;

  // Reset pipeline. rst_n is synchronized, then passes one top stage and one
  // stage per destination before the last register: the partition's own for
  // the partitions, a unit stage here for the top. In scan mode the
  // synchronizer is bypassed so that the pin controls the reset in test.
  logic reset_sync;
  logic reset_source;

  mub_rst_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (reset_sync)
  );

  assign reset_source = scan_mode ? ~rst_n : reset_sync;

  logic reset_top;

  always_ff @(posedge clk) begin
    reset_top <= reset_source;
  end

  // partition corridor stage and the top's own stage at the same depth
  logic [PARTS-1:0] corridor_rst_n;
  logic             reset_spine;

  always_ff @(posedge clk) begin
    corridor_rst_n <= {PARTS{~reset_top}};
    reset_spine    <= reset_top;
  end

  // The registers behind upd_ready and the AXI handshakes reset one edge
  // ahead of the logic behind them. No transfer then lands on an edge where
  // that logic loads its reset values, and the first one after reset lands on
  // the first edge where it runs again. The AXI engine takes this reset as a
  // whole, which is safe because it leaves reset idle and the cache gives it
  // no command before its own first edge out of reset.
  logic reset_port;

  always_ff @(posedge clk) begin
    reset_port <= reset_top;
  end

  // AXI requires a master to hold ARVALID, AWVALID and WVALID low in reset,
  // so a synchronizer with asynchronous assertion clears those registers as
  // soon as rst_n falls. It releases them two edges after rst_n rises, while
  // reset_port still holds them. In scan mode the pin controls the clear.
  logic axi_valid_clear_sync;
  logic axi_valid_clear;

  mub_rst_sync_clear u_axi_valid_clear_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_clear   (axi_valid_clear_sync)
  );

  assign axi_valid_clear = scan_mode ? ~rst_n : axi_valid_clear_sync;

  // unit stage, level with the partition's input register
  logic reset_ingress;
  logic reset_xbar;
  logic reset_cache;
  logic reset_apb;
  logic reset_corridor;

  always_ff @(posedge clk) begin
    reset_ingress  <= reset_spine;
    reset_xbar     <= reset_spine;
    reset_cache    <= reset_spine;
    reset_apb      <= reset_spine;
    reset_corridor <= reset_spine;
  end

  // partition pins, 0 NW, 1 NE, 2 SW, 3 SE
  logic [PARTS-1:0]         in_valid;
  logic [PARTS-1:0][63:0]   in_data;
  logic [PARTS-1:0]         in_credit;
  logic [PARTS-1:0]         pg_req;
  logic [PARTS-1:0][17:0]   pg_seg;
  logic [PARTS-1:0]         pg_gnt;
  logic [PARTS-1:0]         pg_rel;
  logic [PARTS-1:0]         pg_dirty;
  logic [PARTS-1:0]         mem_req;
  logic [PARTS-1:0]         mem_we;
  logic [PARTS-1:0][7:0]    mem_addr;
  logic [PARTS-1:0][127:0]  mem_wdata;
  logic [PARTS-1:0]         mem_rvalid;
  logic [PARTS-1:0][127:0]  mem_rdata;
  logic [PARTS-1:0]         sts_flushed;
  logic [PARTS-1:0]         sts_idle;
  logic [PARTS-1:0]         sts_batch;

  // configuration and status corridor registers
  logic [15:0]             timeout;
  logic [PARTS-1:0]        cfg_flush;
  logic [PARTS-1:0][15:0]  corridor_timeout;
  logic [PARTS-1:0]        corridor_flush;
  logic [PARTS-1:0]        corridor_flushed;
  logic [PARTS-1:0]        corridor_idle;
  logic [PARTS-1:0]        corridor_batch;

  always_ff @(posedge clk) begin
    corridor_timeout <= {PARTS{timeout}};
  end

  always_ff @(posedge clk) begin
    if (reset_corridor) begin
      corridor_flush   <= '0;
      corridor_flushed <= '0;
      corridor_idle    <= '0;
      corridor_batch   <= '0;
    end else begin
      corridor_flush   <= cfg_flush;
      corridor_flushed <= sts_flushed;
      corridor_idle    <= sts_idle;
      corridor_batch   <= sts_batch;
    end
  end

  // partitions
  mub_part u_part_nw (
    .clk         (clk),
    .rst_n       (corridor_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[0]),
    .in_credit   (in_credit[0]),
    .pg_req      (pg_req[0]),
    .pg_seg      (pg_seg[0]),
    .pg_gnt      (pg_gnt[0]),
    .pg_rel      (pg_rel[0]),
    .pg_dirty    (pg_dirty[0]),
    .mem_req     (mem_req[0]),
    .mem_we      (mem_we[0]),
    .mem_addr    (mem_addr[0]),
    .mem_wdata   (mem_wdata[0]),
    .mem_rvalid  (mem_rvalid[0]),
    .mem_rdata   (mem_rdata[0]),
    .cfg_timeout (corridor_timeout[0]),
    .cfg_flush   (corridor_flush[0]),
    .sts_flushed (sts_flushed[0]),
    .sts_idle    (sts_idle[0]),
    .sts_batch   (sts_batch[0])
  );

  mub_part u_part_ne (
    .clk         (clk),
    .rst_n       (corridor_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[1]),
    .in_credit   (in_credit[1]),
    .pg_req      (pg_req[1]),
    .pg_seg      (pg_seg[1]),
    .pg_gnt      (pg_gnt[1]),
    .pg_rel      (pg_rel[1]),
    .pg_dirty    (pg_dirty[1]),
    .mem_req     (mem_req[1]),
    .mem_we      (mem_we[1]),
    .mem_addr    (mem_addr[1]),
    .mem_wdata   (mem_wdata[1]),
    .mem_rvalid  (mem_rvalid[1]),
    .mem_rdata   (mem_rdata[1]),
    .cfg_timeout (corridor_timeout[1]),
    .cfg_flush   (corridor_flush[1]),
    .sts_flushed (sts_flushed[1]),
    .sts_idle    (sts_idle[1]),
    .sts_batch   (sts_batch[1])
  );

  mub_part u_part_sw (
    .clk         (clk),
    .rst_n       (corridor_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[2]),
    .in_credit   (in_credit[2]),
    .pg_req      (pg_req[2]),
    .pg_seg      (pg_seg[2]),
    .pg_gnt      (pg_gnt[2]),
    .pg_rel      (pg_rel[2]),
    .pg_dirty    (pg_dirty[2]),
    .mem_req     (mem_req[2]),
    .mem_we      (mem_we[2]),
    .mem_addr    (mem_addr[2]),
    .mem_wdata   (mem_wdata[2]),
    .mem_rvalid  (mem_rvalid[2]),
    .mem_rdata   (mem_rdata[2]),
    .cfg_timeout (corridor_timeout[2]),
    .cfg_flush   (corridor_flush[2]),
    .sts_flushed (sts_flushed[2]),
    .sts_idle    (sts_idle[2]),
    .sts_batch   (sts_batch[2])
  );

  mub_part u_part_se (
    .clk         (clk),
    .rst_n       (corridor_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[3]),
    .in_credit   (in_credit[3]),
    .pg_req      (pg_req[3]),
    .pg_seg      (pg_seg[3]),
    .pg_gnt      (pg_gnt[3]),
    .pg_rel      (pg_rel[3]),
    .pg_dirty    (pg_dirty[3]),
    .mem_req     (mem_req[3]),
    .mem_we      (mem_we[3]),
    .mem_addr    (mem_addr[3]),
    .mem_wdata   (mem_wdata[3]),
    .mem_rvalid  (mem_rvalid[3]),
    .mem_rdata   (mem_rdata[3]),
    .cfg_timeout (corridor_timeout[3]),
    .cfg_flush   (corridor_flush[3]),
    .sts_flushed (sts_flushed[3]),
    .sts_idle    (sts_idle[3]),
    .sts_batch   (sts_batch[3])
  );

  // The pclk chain is stitched by the flow, so it has no RTL driver yet.
  logic unused_pclk_chain;

  assign unused_pclk_chain = scan_in[8];
  assign scan_out[8] = 1'b0;

  // ingress
  logic        flush_busy;
  logic        axi_halt;
  logic        parity_clear;
  logic        parity_error;
  logic        parity_event;
  logic [63:0] parity_record;
  logic        record_kept;
  logic        ingress_empty;
  logic        ingress_drained;

  mub_ingress u_ingress (
    .clk           (clk),
    .rst           (reset_ingress),
    .rst_port      (reset_port),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .nw_in_valid   (in_valid[0]),
    .nw_in_data    (in_data[0]),
    .nw_in_credit  (in_credit[0]),
    .ne_in_valid   (in_valid[1]),
    .ne_in_data    (in_data[1]),
    .ne_in_credit  (in_credit[1]),
    .sw_in_valid   (in_valid[2]),
    .sw_in_data    (in_data[2]),
    .sw_in_credit  (in_credit[2]),
    .se_in_valid   (in_valid[3]),
    .se_in_data    (in_data[3]),
    .se_in_credit  (in_credit[3]),
    .flush_busy    (flush_busy),
    .axi_halt      (axi_halt),
    .parity_clear  (parity_clear),
    .parity_error  (parity_error),
    .parity_event  (parity_event),
    .parity_record (parity_record),
    .record_kept   (record_kept),
    .empty         (ingress_empty),
    .drained       (ingress_drained)
  );

  // crossbar
  logic [7:0][4:0] bank_owner;
  logic            eng_req;
  logic            eng_we;
  logic [2:0]      eng_bank;
  logic [7:0]      eng_addr;
  logic [127:0]    eng_wdata;
  logic            eng_rvalid;
  logic [127:0]    eng_rdata;

  mub_xbar u_xbar (
    .clk           (clk),
    .rst           (reset_xbar),
    .nw_mem_req    (mem_req[0]),
    .nw_mem_we     (mem_we[0]),
    .nw_mem_addr   (mem_addr[0]),
    .nw_mem_wdata  (mem_wdata[0]),
    .nw_mem_rvalid (mem_rvalid[0]),
    .nw_mem_rdata  (mem_rdata[0]),
    .ne_mem_req    (mem_req[1]),
    .ne_mem_we     (mem_we[1]),
    .ne_mem_addr   (mem_addr[1]),
    .ne_mem_wdata  (mem_wdata[1]),
    .ne_mem_rvalid (mem_rvalid[1]),
    .ne_mem_rdata  (mem_rdata[1]),
    .sw_mem_req    (mem_req[2]),
    .sw_mem_we     (mem_we[2]),
    .sw_mem_addr   (mem_addr[2]),
    .sw_mem_wdata  (mem_wdata[2]),
    .sw_mem_rvalid (mem_rvalid[2]),
    .sw_mem_rdata  (mem_rdata[2]),
    .se_mem_req    (mem_req[3]),
    .se_mem_we     (mem_we[3]),
    .se_mem_addr   (mem_addr[3]),
    .se_mem_wdata  (mem_wdata[3]),
    .se_mem_rvalid (mem_rvalid[3]),
    .se_mem_rdata  (mem_rdata[3]),
    .eng_req       (eng_req),
    .eng_we        (eng_we),
    .eng_bank      (eng_bank),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .eng_rvalid    (eng_rvalid),
    .eng_rdata     (eng_rdata),
    .bank_owner    (bank_owner)
  );

  // page cache
  logic        fetch_valid;
  logic        fetch_ready;
  logic [2:0]  fetch_bank;
  logic [17:0] fetch_seg;
  logic        fetch_done;
  logic        wb_valid;
  logic        wb_ready;
  logic [2:0]  wb_bank;
  logic [17:0] wb_seg;
  logic        wb_read_done;
  logic        wb_done;
  logic        flush_start;
  logic        flush_done;
  logic        pages_dirty;
  logic        cache_hit;

  mub_cache u_cache (
    .clk             (clk),
    .rst             (reset_cache),
    .nw_pg_req       (pg_req[0]),
    .nw_pg_seg       (pg_seg[0]),
    .nw_pg_gnt       (pg_gnt[0]),
    .nw_pg_rel       (pg_rel[0]),
    .nw_pg_dirty     (pg_dirty[0]),
    .ne_pg_req       (pg_req[1]),
    .ne_pg_seg       (pg_seg[1]),
    .ne_pg_gnt       (pg_gnt[1]),
    .ne_pg_rel       (pg_rel[1]),
    .ne_pg_dirty     (pg_dirty[1]),
    .sw_pg_req       (pg_req[2]),
    .sw_pg_seg       (pg_seg[2]),
    .sw_pg_gnt       (pg_gnt[2]),
    .sw_pg_rel       (pg_rel[2]),
    .sw_pg_dirty     (pg_dirty[2]),
    .se_pg_req       (pg_req[3]),
    .se_pg_seg       (pg_seg[3]),
    .se_pg_gnt       (pg_gnt[3]),
    .se_pg_rel       (pg_rel[3]),
    .se_pg_dirty     (pg_dirty[3]),
    .bank_owner      (bank_owner),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_bank      (fetch_bank),
    .fetch_seg       (fetch_seg),
    .fetch_done      (fetch_done),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_bank         (wb_bank),
    .wb_seg          (wb_seg),
    .wb_read_done    (wb_read_done),
    .wb_done         (wb_done),
    .err_halt        (axi_halt),
    .flush_start     (flush_start),
    .ingress_drained (ingress_drained),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done),
    .nw_cfg_flush    (cfg_flush[0]),
    .ne_cfg_flush    (cfg_flush[1]),
    .sw_cfg_flush    (cfg_flush[2]),
    .se_cfg_flush    (cfg_flush[3]),
    .nw_sts_flushed  (corridor_flushed[0]),
    .ne_sts_flushed  (corridor_flushed[1]),
    .sw_sts_flushed  (corridor_flushed[2]),
    .se_sts_flushed  (corridor_flushed[3]),
    .pages_dirty     (pages_dirty),
    .evt_hit         (cache_hit)
  );

  // AXI4 master
  logic [27:0] map_base;
  logic        axi_error;
  logic [17:0] axi_error_segment;
  logic [1:0]  axi_error_response;
  logic        axi_error_write;
  logic        bursts_idle;
  logic        fetch_issued;
  logic        writeback_issued;

  mub_axi u_axi (
    .clk           (clk),
    .rst           (reset_port),
    .valid_clear   (axi_valid_clear),
    .map_base      (map_base),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_bank    (fetch_bank),
    .fetch_seg     (fetch_seg),
    .fetch_done    (fetch_done),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_bank       (wb_bank),
    .wb_seg        (wb_seg),
    .wb_read_done  (wb_read_done),
    .wb_done       (wb_done),
    .eng_req       (eng_req),
    .eng_we        (eng_we),
    .eng_bank      (eng_bank),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .eng_rvalid    (eng_rvalid),
    .eng_rdata     (eng_rdata),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .err_halt      (axi_halt),
    .err_valid     (axi_error),
    .err_seg       (axi_error_segment),
    .err_resp      (axi_error_response),
    .err_write     (axi_error_write),
    .bursts_idle   (bursts_idle),
    .evt_miss      (fetch_issued),
    .evt_writeback (writeback_issued)
  );

  // APB port and registers
  mub_apb u_apb (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst                (reset_apb),
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_mode          (scan_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .record_kept        (record_kept),
    .parity_event       (parity_event),
    .parity_error       (parity_error),
    .parity_record      (parity_record),
    .ingress_empty      (ingress_empty),
    .parity_clear       (parity_clear),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .flush_done         (flush_done),
    .cache_hit          (cache_hit),
    .pages_dirty        (pages_dirty),
    .fetch_issued       (fetch_issued),
    .writeback_issued   (writeback_issued),
    .bursts_idle        (bursts_idle),
    .axi_error          (axi_error),
    .axi_error_segment  (axi_error_segment),
    .axi_error_response (axi_error_response),
    .axi_error_write    (axi_error_write),
    .map_base           (map_base),
    .batch_closed       (corridor_batch),
    .partition_idle     (corridor_idle),
    .timeout            (timeout)
  );

  // host DMA bus stages
  mub_dma_pipe u_dma (
    .clk           (clk),
    .scan_en       (scan_en),
    .dma_in_valid  (dma_in_valid),
    .dma_in_data   (dma_in_data),
    .dma_out_valid (dma_out_valid),
    .dma_out_data  (dma_out_data)
  );

endmodule

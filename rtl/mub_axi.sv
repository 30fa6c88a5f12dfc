// AXI4 master that moves pages between the banks and DRAM. A fetch is one
// 256-beat read burst whose beats are written into the bank as they arrive,
// and a write-back is one 256-beat write burst whose words are read out of
// the bank ahead of the W channel into a small buffer. At most one burst of
// each kind is open, and both share the engine's single bank port, with
// fetch beats first.
module mub_axi #(
  parameter int W_BUFFER_DEPTH = 6
) (
  input  logic               clk,
  input  logic               rst,
  // Asynchronous clear of the AR, AW and W valids while rst_n is low, as AXI
  // requires of a master in reset; released while rst still holds them
  input  logic               valid_clear,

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

  // AXI4 write response; ids are ignored since one burst of each kind is open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // AXI4 read data; the master counts beats and ignores the id and RLAST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int COUNT_BITS = $clog2(W_BUFFER_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(W_BUFFER_DEPTH);

  // Fixed burst shape
  assign m_axi_awlen   = 8'd255;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_arlen   = 8'd255;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_wstrb   = 16'hFFFF;

  // Error state
  logic halt_q;
  logic error_reported_q;

  // Command acceptance
  logic fetch_open_q;
  logic wb_open_q;
  logic fetch_take;
  logic wb_take;

  assign fetch_ready = ~fetch_open_q & ~halt_q;
  assign wb_ready    = ~wb_open_q & ~halt_q;
  assign fetch_take  = fetch_valid & fetch_ready;
  assign wb_take     = wb_valid & wb_ready;

  // Read address channel
  logic [2:0]  fetch_bank_q;
  logic [17:0] fetch_seg_q;
  logic        arvalid_n_q;
  logic        arvalid_q;
  logic [39:0] araddr_q;
  logic [3:0]  arid_q;
  logic        ar_event_q;

  // The valids are held inverted, so that the inverted output of the kit's
  // only flop with an asynchronous set drives the port.
  always_ff @(posedge clk or posedge valid_clear) begin
    if (valid_clear)
      arvalid_n_q <= 1'b1;
    else if (rst)
      arvalid_n_q <= 1'b1;
    else if (fetch_take)
      arvalid_n_q <= 1'b0;
    else if (m_axi_arready)
      arvalid_n_q <= 1'b1;
  end

  assign arvalid_q = ~arvalid_n_q;

  always_ff @(posedge clk) begin
    if (rst)
      ar_event_q <= 1'b0;
    else
      ar_event_q <= arvalid_q & m_axi_arready;
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      fetch_bank_q <= fetch_bank;
      fetch_seg_q  <= fetch_seg;
      araddr_q     <= {map_base + {10'd0, fetch_seg}, 12'h000};
      arid_q       <= {1'b0, fetch_bank};
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr  = araddr_q;
  assign m_axi_arid    = arid_q;
  assign evt_miss      = ar_event_q;

  // Read data channel
  // R beats are registered as they arrive and written into the bank from
  // that register in the next cycle, so rready needs no look at the bank
  // port. Accepted beats and written beats are counted apart. An error
  // response acts at its handshake.
  logic         rready_q;
  logic [7:0]   accepted_q;
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [7:0]   beat_q;
  logic         accept;
  logic         beat_take;
  logic         beat_error;

  assign accept     = m_axi_rvalid & rready_q;
  assign beat_error = accept & m_axi_rresp[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q   <= 1'b0;
      accepted_q <= '0;
    end else if (fetch_take) begin
      rready_q   <= 1'b1;
      accepted_q <= '0;
    end else if (accept) begin
      rready_q   <= (accepted_q != 8'd255);
      accepted_q <= accepted_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    beat_data_q <= m_axi_rdata;
  end

  assign beat_take = beat_valid_q;

  always_ff @(posedge clk) begin
    if (rst)
      beat_q <= '0;
    else if (fetch_take)
      beat_q <= '0;
    else if (beat_take)
      beat_q <= beat_q + 8'd1;
  end

  assign m_axi_rready = rready_q;

  // Write address channel
  logic [2:0]  wb_bank_q;
  logic [17:0] wb_seg_q;
  logic        awvalid_n_q;
  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic [3:0]  awid_q;
  logic        aw_event_q;

  always_ff @(posedge clk or posedge valid_clear) begin
    if (valid_clear)
      awvalid_n_q <= 1'b1;
    else if (rst)
      awvalid_n_q <= 1'b1;
    else if (wb_take)
      awvalid_n_q <= 1'b0;
    else if (m_axi_awready)
      awvalid_n_q <= 1'b1;
  end

  assign awvalid_q = ~awvalid_n_q;

  always_ff @(posedge clk) begin
    if (rst)
      aw_event_q <= 1'b0;
    else
      aw_event_q <= awvalid_q & m_axi_awready;
  end

  always_ff @(posedge clk) begin
    if (wb_take) begin
      wb_bank_q <= wb_bank;
      wb_seg_q  <= wb_seg;
      awaddr_q  <= {map_base + {10'd0, wb_seg}, 12'h000};
      awid_q    <= {1'b0, wb_bank};
    end
  end

  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awaddr  = awaddr_q;
  assign m_axi_awid    = awid_q;
  assign evt_writeback = aw_event_q;

  // Write-back reads out of the bank
  // A read is issued only when the buffer has room for its word, counting the
  // words still on their way back, because the bank path cannot be stalled.
  // A word leaving the buffer in this cycle frees its room at once.
  logic                  reading_q;
  logic [7:0]            read_addr_q;
  logic [COUNT_BITS-1:0] in_flight_q;
  logic [COUNT_BITS-1:0] buffer_count_q;
  logic                  read_go;
  logic                  buffer_push;
  logic                  buffer_pop;

  assign read_go = reading_q & ~beat_take
                 & (((in_flight_q + buffer_count_q) < COUNT_BITS'(W_BUFFER_DEPTH)) | buffer_pop);
  assign buffer_push = eng_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q   <= 1'b0;
      read_addr_q <= '0;
    end else if (wb_take) begin
      reading_q   <= 1'b1;
      read_addr_q <= '0;
    end else if (read_go) begin
      reading_q   <= (read_addr_q != 8'd255);
      read_addr_q <= read_addr_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_flight_q <= '0;
    else if (read_go && !buffer_push)
      in_flight_q <= in_flight_q + 1'b1;
    else if (buffer_push && !read_go)
      in_flight_q <= in_flight_q - 1'b1;
  end

  // Bank port request register
  logic         eng_req_q;
  logic         eng_we_q;
  logic [2:0]   eng_bank_q;
  logic [7:0]   eng_addr_q;
  logic [127:0] eng_wdata_q;
  logic         eng_last_q;

  always_ff @(posedge clk) begin
    if (rst)
      eng_req_q <= 1'b0;
    else
      eng_req_q <= beat_take | read_go;
  end

  always_ff @(posedge clk) begin
    eng_we_q    <= beat_take;
    eng_bank_q  <= beat_take ? fetch_bank_q : wb_bank_q;
    eng_addr_q  <= beat_take ? beat_q : read_addr_q;
    eng_last_q  <= beat_take ? (beat_q == 8'd255) : (read_addr_q == 8'd255);
    eng_wdata_q <= beat_data_q;
  end

  assign eng_req   = eng_req_q;
  assign eng_we    = eng_we_q;
  assign eng_bank  = eng_bank_q;
  assign eng_addr  = eng_addr_q;
  assign eng_wdata = eng_wdata_q;

  // Done reports
  // Both are raised at the edge at which the bank input register captures the
  // last request, so mub_cache can move the bank to a new owner one edge
  // later. A fetch that ends after an error is not reported, so its page is
  // never granted.
  logic fetch_last;
  logic read_last;
  logic fetch_done_q;
  logic wb_read_done_q;

  assign fetch_last = eng_req_q & eng_we_q & eng_last_q;
  assign read_last  = eng_req_q & ~eng_we_q & eng_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_open_q   <= 1'b0;
      fetch_done_q   <= 1'b0;
      wb_read_done_q <= 1'b0;
    end else begin
      fetch_done_q   <= fetch_last & ~halt_q;
      wb_read_done_q <= read_last;
      if (fetch_take)
        fetch_open_q <= 1'b1;
      else if (fetch_last)
        fetch_open_q <= 1'b0;
    end
  end

  assign fetch_done   = fetch_done_q;
  assign wb_read_done = wb_read_done_q;

  // W buffer
  logic [127:0]          buffer_q [W_BUFFER_DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_q  <= '0;
      read_index_q   <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_push)
        write_index_q <= (write_index_q == INDEX_BITS'(W_BUFFER_DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      if (buffer_pop)
        read_index_q <= (read_index_q == INDEX_BITS'(W_BUFFER_DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      if (buffer_push && !buffer_pop)
        buffer_count_q <= buffer_count_q + 1'b1;
      else if (buffer_pop && !buffer_push)
        buffer_count_q <= buffer_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push)
      buffer_q[write_index_q] <= eng_rdata;
  end

  // Write data channel
  // A skid register behind the W output register takes a beat when wready is
  // low, so the buffer pop depends on registers only and wready drives just
  // the two output registers. This keeps the port's input budget.
  logic         wvalid_n_q;
  logic         wvalid_q;
  logic [127:0] wdata_q;
  logic         wlast_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic [7:0]   w_beat_q;
  logic [127:0] pop_data;
  logic         pop_last;
  logic         w_take;

  assign buffer_pop = (buffer_count_q != '0) & ~skid_valid_q;
  assign pop_data   = buffer_q[read_index_q];
  assign pop_last   = (w_beat_q == 8'd255);
  assign w_take     = wvalid_q & m_axi_wready;

  always_ff @(posedge clk) begin
    if (rst)
      w_beat_q <= '0;
    else if (buffer_pop)
      w_beat_q <= w_beat_q + 8'd1;
  end

  always_ff @(posedge clk or posedge valid_clear) begin
    if (valid_clear)
      wvalid_n_q <= 1'b1;
    else if (rst)
      wvalid_n_q <= 1'b1;
    else if (!wvalid_q || w_take)
      wvalid_n_q <= ~(skid_valid_q | buffer_pop);
  end

  assign wvalid_q = ~wvalid_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wlast_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
    end else if (!wvalid_q || w_take) begin
      wlast_q      <= skid_valid_q ? skid_last_q : (buffer_pop & pop_last);
      skid_valid_q <= 1'b0;
    end else if (buffer_pop) begin
      skid_valid_q <= 1'b1;
      skid_last_q  <= pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!wvalid_q || w_take)
      wdata_q <= skid_valid_q ? skid_data_q : pop_data;
    if (buffer_pop)
      skid_data_q <= pop_data;
  end

  assign m_axi_wvalid = wvalid_q;
  assign m_axi_wdata  = wdata_q;
  assign m_axi_wlast  = wlast_q;

  // Write response channel
  logic bready_q;
  logic wb_done_q;
  logic response_take;
  logic response_error;

  assign response_take  = m_axi_bvalid & bready_q;
  assign response_error = response_take & m_axi_bresp[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q  <= 1'b0;
      wb_open_q <= 1'b0;
      wb_done_q <= 1'b0;
    end else begin
      wb_done_q <= response_take;
      if (wb_take) begin
        bready_q  <= 1'b1;
        wb_open_q <= 1'b1;
      end else if (response_take) begin
        bready_q  <= 1'b0;
        wb_open_q <= 1'b0;
      end
    end
  end

  assign m_axi_bready = bready_q;
  assign wb_done      = wb_done_q;

  // Error capture
  // The first error response is kept, each taken at its handshake; of an R
  // and a B error at one edge the fetch's is kept. Bursts already issued run
  // to their end, and only then is the error reported.
  logic [17:0] error_seg_q;
  logic [1:0]  error_resp_q;
  logic        error_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      halt_q           <= 1'b0;
      error_reported_q <= 1'b0;
      error_seg_q      <= '0;
      error_resp_q     <= '0;
      error_write_q    <= 1'b0;
    end else begin
      if (!halt_q && beat_error) begin
        halt_q        <= 1'b1;
        error_seg_q   <= fetch_seg_q;
        error_resp_q  <= m_axi_rresp;
        error_write_q <= 1'b0;
      end else if (!halt_q && response_error) begin
        halt_q        <= 1'b1;
        error_seg_q   <= wb_seg_q;
        error_resp_q  <= m_axi_bresp;
        error_write_q <= 1'b1;
      end
      if (halt_q && !fetch_open_q && !wb_open_q)
        error_reported_q <= 1'b1;
    end
  end

  assign err_halt  = halt_q;
  assign err_valid = error_reported_q;
  assign err_seg   = error_seg_q;
  assign err_resp  = error_resp_q;
  assign err_write = error_write_q;

  assign bursts_idle = ~fetch_open_q & ~wb_open_q;

`ifndef SYNTHESIS
  // Buffer check
  // Checks start after the first reset, since the state before it is
  // arbitrary. The flag is for simulation only.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // A reset counts once it has lasted six edges, because the five stages of
  // the reset pipeline can hold at most five random ones at power-up.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd6)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      if (buffer_push && !buffer_pop)
        assert (buffer_count_q < COUNT_BITS'(W_BUFFER_DEPTH))
          else $error("W buffer overflow");
    end
  end
`endif

endmodule

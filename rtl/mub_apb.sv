// APB3 slave on pclk and its crossing into the clk register block.
//
// The pclk side holds address, direction and write data in registers and
// raises a request, which reaches the clk side through a two-flop
// synchronizer. The clk side performs the access on the register block,
// captures the read data and raises an acknowledge, which returns through
// another synchronizer and completes the transfer with apb_pready. Both sides
// then lower their signals in turn before the next access may start.
//
// presetn and rst_n each hide the request from the clk side at once, also
// while pclk is stopped, and clear it on the next pclk edge. It stays hidden
// and cleared until two pclk edges after both are high, so the clk side only
// ever sees a request that the pclk side made after both resets. An access
// that a master still holds after rst_n is requested again.
module mub_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // ingress
  input  logic        record_kept,
  input  logic        parity_event,
  input  logic        parity_error,
  input  logic [63:0] parity_record,
  input  logic        ingress_empty,
  output logic        parity_clear,

  // flush
  output logic        flush_start,
  input  logic        flush_busy,
  input  logic        flush_done,

  // cache and AXI engine
  input  logic        cache_hit,
  input  logic        pages_dirty,
  input  logic        fetch_issued,
  input  logic        writeback_issued,
  input  logic        bursts_idle,
  input  logic        axi_error,
  input  logic [17:0] axi_error_segment,
  input  logic [1:0]  axi_error_response,
  input  logic        axi_error_write,
  output logic [27:0] map_base,

  // partitions
  input  logic [3:0]  batch_closed,
  input  logic [3:0]  partition_idle,
  output logic [15:0] timeout
);

  // pclk reset, bypassed from the pin in scan mode
  logic preset_sync;
  logic preset;

  mub_rst_sync u_preset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_sync    (preset_sync)
  );

  assign preset = scan_mode ? ~presetn : preset_sync;

  // Request clear, asserted at once by either reset pin. The request register
  // takes it as a synchronous clear, so that no other pclk register sees the
  // assertion until the request register has sampled it.
  logic request_clear_n;
  logic request_clear_sync;
  logic request_clear;

  assign request_clear_n = presetn & rst_n;

  mub_rst_sync_clear u_request_clear_sync (
    .clk         (pclk),
    .rst_n_async (request_clear_n),
    .rst_clear   (request_clear_sync)
  );

  assign request_clear = scan_mode ? ~request_clear_n : request_clear_sync;

  // pclk side
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic        request;
  logic        request_write;
  logic [9:0]  request_index;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  logic        response_error;
  logic        start;
  logic        finish;

  mub_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_pclk)
  );

  // A new access waits for the acknowledge of the previous one to fall, also
  // after presetn alone, when the clk side may still be finishing.
  assign start  = apb_psel & ~request & ~apb_pready & ~acknowledge_pclk;
  assign finish = request & acknowledge_pclk & apb_psel & apb_penable;

  always_ff @(posedge pclk) begin
    if (request_clear)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (finish)
      request <= 1'b0;
  end

  // the clk side sees no request while the clear is asserted
  logic request_shown;

  assign request_shown = request & ~request_clear;

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= finish;
      apb_pslverr <= finish ? response_error : 1'b0;
      if (finish)
        apb_prdata <= response_data;
    end
  end

  // byte offset within the word is ignored
  logic unused_byte_offset;

  assign unused_byte_offset = ^apb_paddr[1:0];

  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_index <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  // clk side
  logic        request_clk;
  logic [3:0]  settle_count;
  logic        settled;
  logic        perform;
  logic [31:0] read_data;
  logic        read_error;

  mub_sync u_request_sync (
    .clk      (clk),
    .async_in (request_shown),
    .sync_out (request_clk)
  );

  // The first access after reset waits 15 clk cycles. rst_n clears the
  // request at once, so the pclk side takes no acknowledge that the reset
  // dropped, and the wait keeps response_data still for over two pclk
  // periods besides.
  assign settled = settle_count == 4'd15;
  assign perform = request_clk & ~acknowledge & settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
      acknowledge  <= 1'b0;
    end else begin
      if (~settled)
        settle_count <= settle_count + 4'd1;
      if (perform)
        acknowledge <= 1'b1;
      else if (~request_clk)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_data  <= read_data;
      response_error <= read_error;
    end
  end

  // register block
  logic irq;

  mub_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .access             (perform),
    .access_write       (request_write),
    .access_index       (request_index),
    .access_wdata       (request_wdata),
    .read_data          (read_data),
    .read_error         (read_error),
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
    .batch_closed       (batch_closed),
    .partition_idle     (partition_idle),
    .timeout            (timeout),
    .irq                (irq)
  );

  // interrupt into pclk
  mub_sync u_irq_sync (
    .clk      (pclk),
    .async_in (irq),
    .sync_out (apb_irq)
  );

endmodule

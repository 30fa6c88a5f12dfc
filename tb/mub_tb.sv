`timescale 1ns/1ps

// Self-checking top-level testbench of mub_top, one run per +test=NAME
module mub_tb;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_MAP_BASE_LO = 12'h010;
  localparam logic [11:0] REG_MAP_BASE_HI = 12'h014;
  localparam logic [11:0] REG_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_PERR_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_PERR_DATA_HI = 12'h020;
  localparam logic [11:0] REG_PERR_INDEX = 12'h024;
  localparam logic [11:0] REG_AXI_ERR_INFO = 12'h028;
  localparam logic [11:0] REG_UPDATES = 12'h02C;
  localparam logic [11:0] REG_BATCHES = 12'h030;
  localparam logic [11:0] REG_HITS = 12'h034;
  localparam logic [11:0] REG_MISSES = 12'h038;
  localparam logic [11:0] REG_WRITEBACKS = 12'h03C;

  localparam logic [31:0] BLOCK_ID = 32'h4D55_4201;
  localparam logic [31:0] IRQ_PARITY = 32'h1;
  localparam logic [31:0] IRQ_AXI = 32'h2;
  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h4;
  localparam logic [31:0] STATUS_FLUSH_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PARITY_ERR = 32'h2;
  localparam logic [31:0] STATUS_AXI_ERR = 32'h4;
  localparam logic [31:0] STATUS_IDLE = 32'h8;

  localparam int RST_MIN_CYCLES = 8;
  localparam int PRESET_MIN_CYCLES = 4;
  localparam int MAX_ERRORS = 30;

  // Run selection
  string       test = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.889;
  real         pclk_period_ns = 5.0;
  real         pclk_offset_ns;
  longint      watchdog_cycles = 400000;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint clk_cycles = 0;
  int errors = 0;

  // DUT ports
  logic         upd_valid;
  logic         upd_ready;
  logic [63:0]  upd_data;
  logic         dma_in_valid;
  logic [287:0] dma_in_data;
  logic         dma_out_valid;
  logic [287:0] dma_out_data;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [8:0]   scan_out;

  // Bench links
  logic         kept_valid;
  logic [63:0]  kept_record;
  logic         commit_valid;
  logic [39:0]  commit_addr;
  logic [127:0] commit_old;
  logic [127:0] commit_new;
  logic         axi_error_given;

  mub_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .dma_in_valid  (dma_in_valid),
    .dma_in_data   (dma_in_data),
    .dma_out_valid (dma_out_valid),
    .dma_out_data  (dma_out_data),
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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  mub_tb_upd_driver u_drv (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .kept_valid  (kept_valid),
    .kept_record (kept_record)
  );

  mub_tb_axi_mem u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awsize       (m_axi_awsize),
    .awburst      (m_axi_awburst),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .bid          (m_axi_bid),
    .bresp        (m_axi_bresp),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .commit_valid (commit_valid),
    .commit_addr  (commit_addr),
    .commit_old   (commit_old),
    .commit_new   (commit_new),
    .error_given  (axi_error_given)
  );

  mub_tb_scoreboard u_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (kept_valid),
    .record       (kept_record),
    .commit_valid (commit_valid),
    .commit_addr  (commit_addr),
    .commit_old   (commit_old),
    .commit_new   (commit_new),
    .check_enable (!axi_error_given)
  );

  mub_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  mub_tb_bus_check u_bus (
    .clk           (clk),
    .dma_in_valid  (dma_in_valid),
    .dma_in_data   (dma_in_data),
    .dma_out_valid (dma_out_valid),
    .dma_out_data  (dma_out_data)
  );

  // Helpers

  int unsigned rng = 32'h2545_F491;
  logic [17:0] segments [$];
  logic [39:0] map_base = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t mub_tb: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_drv.errors + u_mem.errors + u_score.errors + u_apb.errors + u_bus.errors;
  endfunction

  function automatic logic [63:0] make_record(input logic [17:0] segment, input logic [9:0] entry,
                                              input logic [31:0] ppa, input logic valid, input logic bad);
    logic [63:0] record;
    record = {1'b0, valid, 2'b00, segment, entry, ppa};
    record[63] = ^record;
    if (bad)
      record[63] = ~record[63];
    return record;
  endfunction

  // Reserved bits 61:60 are ignored by the block, so some runs set them at random
  logic noisy_reserved = 0;

  // With +run_length=N above 1, records come in runs of 1 to N updates of
  // one entry, to measure what sort lag costs when one partition gets bursts
  int run_length = 1;

  function automatic void queue_runs(input int count, input int unmap_pct);
    logic [17:0] segment;
    logic [9:0]  entry;
    int          length;
    for (int index = 0; index < count; ) begin
      segment = segments[next_random() % segments.size()];
      entry = 10'(next_random());
      length = 1 + int'(next_random() % run_length);
      for (int k = 0; k < length && index < count; k++) begin
        u_drv.push(make_record(segment, entry, next_random(), (next_random() % 100) >= unmap_pct, 1'b0));
        index++;
      end
    end
  endfunction

  function automatic void queue_random(input int count, input int unmap_pct);
    logic [17:0] segment;
    logic [63:0] record;
    if (run_length > 1) begin
      queue_runs(count, unmap_pct);
      return;
    end
    for (int index = 0; index < count; index++) begin
      segment = segments[next_random() % segments.size()];
      record = make_record(segment, 10'(next_random()), next_random(), (next_random() % 100) >= unmap_pct, 1'b0);
      if (noisy_reserved) begin
        record[61:60] = 2'(next_random());
        record[63] = 1'b0;
        record[63] = ^record;
      end
      u_drv.push(record);
    end
  endfunction

  function automatic void set_segments(input logic [17:0] first, input int count, input int stride);
    segments.delete();
    for (int index = 0; index < count; index++)
      segments.push_back(first + 18'(index * stride));
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Records of each partition, dealt out to the driver side by side
  logic [63:0] part_records [4][$];

  function automatic void shuffle_part(input int part);
    logic [63:0] held;
    int other;
    for (int index = part_records[part].size() - 1; index > 0; index--) begin
      other = int'(next_random() % (index + 1));
      held = part_records[part][index];
      part_records[part][index] = part_records[part][other];
      part_records[part][other] = held;
    end
  endfunction

  // The lead partition's first records go out alone, so its batch closes first
  function automatic void push_parts(input int lead_part, input int lead);
    int left;
    int part;
    for (int index = 0; index < lead && part_records[lead_part].size() > 0; index++)
      u_drv.push(part_records[lead_part].pop_front());
    forever begin
      left = 0;
      for (int p = 0; p < 4; p++)
        left += part_records[p].size();
      if (left == 0)
        break;
      part = int'(next_random() % 4);
      while (part_records[part].size() == 0)
        part = (part + 1) % 4;
      u_drv.push(part_records[part].pop_front());
    end
  endfunction

  function automatic void push_page(input logic [17:0] segment, input int count);
    for (int index = 0; index < count; index++)
      part_records[segment[1:0]].push_back(make_record(segment, 10'(next_random()), next_random(), 1'b1, 1'b0));
  endfunction

  // APB access

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic slave_error;
    logic done;
    u_apb.transfer(1'b1, address, data, unused, slave_error, done);
    if (!done)
      fail($sformatf("APB write of %h did not complete", address));
    else if (slave_error)
      fail($sformatf("APB write of %h answered with PSLVERR", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    logic done;
    u_apb.transfer(1'b0, address, 32'h0, data, slave_error, done);
    if (!done)
      fail($sformatf("APB read of %h did not complete", address));
    else if (slave_error)
      fail($sformatf("APB read of %h answered with PSLVERR", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  task automatic set_map_base(input logic [39:0] base);
    apb_write(REG_MAP_BASE_LO, {base[31:12], 12'b0});
    apb_write(REG_MAP_BASE_HI, {24'b0, base[39:32]});
    map_base = {base[39:12], 12'b0};
    u_score.map_base = map_base;
  endtask

  // Resets

  task automatic pulse_rst_n();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 0;
    #(RST_MIN_CYCLES * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_presetn();
    @(posedge pclk);
    #(0.31 * pclk_period_ns);
    presetn = 0;
    #(PRESET_MIN_CYCLES * pclk_period_ns);
    presetn = 1;
  endtask

  // The driver's records are lost with the block's at rst_n, and MAP_BASE returns to 0
  task automatic reset_block(input logic [39:0] base);
    u_drv.drop_queue();
    pulse_rst_n();
    map_base = 0;
    u_score.map_base = 0;
    set_map_base(base);
  endtask

  // rst_n sampled low at edge k resets every clk register at edge k + 4, so the
  // outputs seen at edge e must be quiet when rst_n was low at edge e - 5
  localparam int RESET_EDGES = 4;
  logic [RESET_EDGES:0] rst_n_sampled = '1;

  always @(posedge clk) begin
    clk_cycles++;
    if (!rst_n_sampled[RESET_EDGES]) begin
      if (upd_ready)
        fail("upd_ready is 1 while the clk domain is in reset");
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        fail("an AXI valid is 1 while the clk domain is in reset");
      if (m_axi_bready || m_axi_rready)
        fail("m_axi_bready or m_axi_rready is 1 while the clk domain is in reset");
    end
    rst_n_sampled <= {rst_n_sampled[RESET_EDGES-1:0], rst_n};
  end

  // presetn sampled low at edge m resets the pclk registers at edge m + 2, and
  // PSLVERR is 0 outside the cycle that completes a transfer
  int presetn_low_edges = 0;
  logic presetn_seen = 0;

  always @(posedge pclk) begin
    if (presetn)
      presetn_low_edges = 0;
    else begin
      presetn_low_edges++;
      presetn_seen = 1;
      if (presetn_low_edges > 3 && apb_pready)
        fail("apb_pready is 1 while presetn is low");
    end
    if (presetn && presetn_seen && apb_pslverr && !(apb_psel && apb_penable && apb_pready))
      fail($sformatf("apb_pslverr is 1 outside a completing transfer (psel %0d penable %0d pready %0d)", apb_psel, apb_penable, apb_pready));
  end

  // First record taken after each rst_n ends, with the driver offering throughout
  longint release_cycle = -1;
  int     first_take_latency = 0;
  int     longest_first_take = 0;
  logic   rst_n_last = 0;

  always @(posedge clk) begin
    if (rst_n && !rst_n_last)
      release_cycle = clk_cycles;
    if (!rst_n)
      release_cycle = -1;
    rst_n_last = rst_n;
    if (release_cycle >= 0 && upd_valid && upd_ready) begin
      first_take_latency = int'(clk_cycles - release_cycle);
      if (first_take_latency > longest_first_take)
        longest_first_take = first_take_latency;
      release_cycle = -1;
    end
  end

  // Traffic with parity errors served as software would

  task automatic serve_parity_error();
    logic [31:0] value;
    logic again;
    int waited;
    waited = 0;
    while (!apb_irq && waited < 200) begin
      @(posedge pclk);
      waited++;
    end
    if (!apb_irq)
      fail("no apb_irq after a record with bad parity");
    @(negedge clk);
    if (upd_ready)
      fail("upd_ready is 1 while a parity error is set");
    expect_reg(REG_STATUS, STATUS_PARITY_ERR, STATUS_PARITY_ERR, "STATUS.PARITY_ERR");
    expect_reg(REG_IRQ_STATUS, IRQ_PARITY, IRQ_PARITY, "IRQ_STATUS.PARITY");
    expect_reg(REG_PERR_DATA_LO, u_drv.bad_record[31:0], '1, "PERR_DATA_LO");
    expect_reg(REG_PERR_DATA_HI, u_drv.bad_record[63:32], '1, "PERR_DATA_HI");
    expect_reg(REG_PERR_INDEX, u_drv.kept_before_bad, '1, "PERR_INDEX");
    @(negedge clk);
    if (upd_ready)
      fail("upd_ready rose before the parity error was cleared");
    $display("parity error at record %0d served, %0d records discarded behind it",
             u_drv.kept_before_bad, u_drv.discarded.size());
    u_drv.resend();

    // A bad record among the next few resent ones may set the error again at once
    again = u_drv.bad_ahead(64);
    apb_write(REG_IRQ_STATUS, IRQ_PARITY);
    if (!again)
      expect_reg(REG_STATUS, 0, STATUS_PARITY_ERR, "STATUS.PARITY_ERR after clear");
  endtask

  task automatic run_until_drained(input longint limit);
    longint start;
    start = clk_cycles;
    while (!u_drv.drained()) begin
      @(posedge clk);
      if (u_drv.in_error)
        serve_parity_error();
      if (clk_cycles - start > limit) begin
        fail($sformatf("traffic not drained after %0d cycles, %0d records left", limit, u_drv.queue.size()));
        return;
      end
    end
  endtask

  // Flush as a barrier, so every record taken before CMD.FLUSH lands must reach DRAM

  task automatic flush_and_check(input logic traffic_running, input longint limit);
    longint start;
    logic [31:0] value;
    int polls;
    apb_write(REG_CMD, 32'h1);
    @(negedge clk);
    if (traffic_running && upd_ready)
      fail("upd_ready is still 1 after CMD.FLUSH was performed");

    // The scoreboard hears of a record one edge after its transfer
    @(posedge clk);
    @(negedge clk);
    u_score.take_snapshot();

    start = clk_cycles;
    while (!upd_ready) begin
      @(negedge clk);
      if (clk_cycles - start > limit) begin
        fail($sformatf("flush not finished after %0d cycles", limit));
        return;
      end
    end
    if (u_mem.write_open)
      fail("upd_ready rose before the last B response of the flush");
    void'(u_score.check_image(1'b1));

    polls = 0;
    do begin
      apb_read(REG_IRQ_STATUS, value);
      polls++;
    end while (!value[2] && polls < 100);
    if (!value[2])
      fail("IRQ_STATUS.FLUSH_DONE not set after the flush");
    expect_reg(REG_STATUS, 0, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after the flush");
    repeat (4) @(posedge pclk);
    if (!apb_irq)
      fail("apb_irq is 0 while IRQ_STATUS.FLUSH_DONE is set");
    apb_write(REG_IRQ_STATUS, IRQ_FLUSH_DONE);
    expect_reg(REG_IRQ_STATUS, 0, IRQ_FLUSH_DONE, "IRQ_STATUS.FLUSH_DONE after clear");
    repeat (4) @(posedge pclk);
    if (apb_irq)
      fail("apb_irq stays 1 after IRQ_STATUS was cleared");
  endtask

  // Counters against the bench's own counts since the last rst_n
  task automatic check_counters();
    expect_reg(REG_UPDATES, u_drv.kept_count, '1, "UPDATES");
    expect_reg(REG_MISSES, u_mem.ar_count, '1, "MISSES");
    expect_reg(REG_WRITEBACKS, u_mem.aw_count, '1, "WRITEBACKS");
  endtask

  // Throughput with the driver offering a record every cycle
  real window_start_ns;
  real window_end_ns;

  task automatic measure(input int settle, input int window, output int per_kcycle);
    longint taken_start;
    real start_ns;
    cycles(settle);
    taken_start = u_drv.taken_count;
    start_ns = $realtime;
    for (int cycle = 0; cycle < window; cycle++) begin
      @(posedge clk);
      if (u_drv.queue.size() == 0) begin
        fail("the driver ran out of records inside the measuring window");
        break;
      end
    end
    per_kcycle = int'((u_drv.taken_count - taken_start) * 1000 / window);
    window_start_ns = start_ns;
    window_end_ns = $realtime;
    $display("window %.1f ns to %.1f ns: %0d records in %0d cycles", start_ns, $realtime,
             u_drv.taken_count - taken_start, window);
  endtask

  // Runs

  task automatic run_workload();
    int rate;
    set_segments(18'h00100, 8, 1);
    u_bus.mode = 1;
    u_bus.beat_pct = 50;

    // Warm-up makes the eight pages resident and clean
    queue_random(4096, 3);
    run_until_drained(60000);
    flush_and_check(1'b0, 20000);

    queue_random(24000, 3);
    measure(3000, 16384, rate);
    run_until_drained(20000);
    flush_and_check(1'b0, 20000);
    check_counters();
    expect_reg(REG_MISSES, 8, '1, "MISSES with eight resident pages");
    $display("FIGURE updates_per_kcycle %0d", rate);
    $display("FIGURE window_start_ns %.1f", window_start_ns);
    $display("FIGURE window_end_ns %.1f", window_end_ns);
  endtask

  logic [63:0]  data_records [0:8191];
  logic [17:0]  data_segments [0:15];
  logic [127:0] data_pages [0:4095];
  logic [31:0]  data_meta [0:15];

  task automatic run_data();
    logic [39:0] address;
    logic [35:0] word_index;
    int mismatches;
    foreach (data_meta[index])
      data_meta[index] = 0;
    $readmemh("tests/cases/data_meta.hex", data_meta);
    $readmemh("tests/cases/data_records.hex", data_records);
    $readmemh("tests/cases/data_segments.hex", data_segments);
    $readmemh("tests/cases/data_pages.hex", data_pages);
    if (data_meta[0] == 0 || data_meta[1] == 0 || data_meta[0] > 8192 || data_meta[1] > 16) begin
      fail("tests/cases/data_meta.hex missing or out of range");
      return;
    end

    u_mem.seed = data_meta[2];
    set_map_base({data_meta[4][7:0], data_meta[3]});
    apb_write(REG_TIMEOUT, 0);
    u_bus.mode = 2;
    for (int index = 0; index < data_meta[0]; index++)
      u_drv.push(data_records[index]);
    run_until_drained(80000);
    flush_and_check(1'b0, 30000);

    mismatches = 0;
    for (int page = 0; page < data_meta[1]; page++) begin
      for (int word = 0; word < 256; word++) begin
        address = map_base + {4'b0, data_segments[page], 12'b0} + 40'(16 * word);
        word_index = address[39:4];
        if (!u_score.dram_word.exists(word_index) || u_score.dram_word[word_index] != data_pages[256 * page + word]) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("segment %h word %0d in DRAM differs from the reference model's page", data_segments[page], word));
        end
      end
    end
    $display("data run: %0d pages compared with the reference model, %0d words differ", data_meta[1], mismatches);
    expect_reg(REG_UPDATES, data_meta[5], '1, "UPDATES against the model");
    expect_reg(REG_BATCHES, data_meta[6], '1, "BATCHES against the model");
    expect_reg(REG_HITS, data_meta[7], '1, "HITS against the model");
    expect_reg(REG_MISSES, data_meta[8], '1, "MISSES against the model");
    expect_reg(REG_WRITEBACKS, data_meta[9], '1, "WRITEBACKS against the model");
    check_counters();
  endtask

  // Segment index of the sort run: digit 1 is the index, digit 2 takes every
  // value once as well, and digit 0 runs through the partition's 16 values
  function automatic logic [17:0] sort_segment(input int part, input int index);
    return {6'(5 * index), 6'(index), 4'(index % 16), 2'(part)};
  endfunction

  // Each record writes its own entry with its own PPA, so a record that the
  // sort drops or writes over another leaves an entry at its DRAM value. The
  // first batch of each partition holds 64 segments, with 7 or 9 records in
  // turn so that neighbouring buckets differ in count. The second holds 300
  // and 150 records in single buckets of every digit.
  task automatic run_sort();
    logic [17:0] segment;
    logic [9:0]  entry;
    logic [63:0] first_record;
    logic [63:0] seen [3];
    int          start;
    int          count;
    int          heavy [4] = '{300, 150, 31, 31};
    u_bus.mode = 1;
    apb_write(REG_TIMEOUT, 0);

    for (int part = 0; part < 4; part++) begin
      foreach (seen[digit])
        seen[digit] = 0;
      for (int index = 0; index < 64; index++) begin
        segment = sort_segment(part, index);
        seen[0][segment[5:0]] = 1'b1;
        seen[1][segment[11:6]] = 1'b1;
        seen[2][segment[17:12]] = 1'b1;
        count = 7 + 2 * (index % 2);
        start = int'(next_random() % 512);
        for (int k = 0; k < count; k++) begin
          entry = 10'((start + 37 * k) % 512);
          part_records[part].push_back(make_record(segment, entry, {entry, segment, 4'h5}, 1'b1, 1'b0));
        end
      end
      if ($countones(seen[0]) != 16 || seen[1] != '1 || seen[2] != '1)
        fail($sformatf("sort run: partition %0d does not reach every bucket", part));
      shuffle_part(part);
    end

    // Segment 0, whose number is the tags' value after reset, comes first
    foreach (part_records[0][index]) begin
      if (part_records[0][index][59:42] == 18'h0) begin
        first_record = part_records[0][index];
        part_records[0].delete(index);
        part_records[0].push_front(first_record);
        break;
      end
    end
    push_parts(0, 1);

    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 4; index++) begin
        segment = sort_segment(part, index + 1);
        start = int'(next_random() % 512);
        for (int k = 0; k < heavy[index]; k++) begin
          entry = 10'(512 + (start + 37 * k) % 512);
          part_records[part].push_back(make_record(segment, entry, {entry, segment, 4'h5}, 1'b1, 1'b0));
        end
      end
      shuffle_part(part);
    end
    push_parts(0, 0);

    run_until_drained(200000);
    flush_and_check(1'b0, 200000);
    check_counters();
    $display("sort run: %0d records, %0d fetches, %0d write-backs", u_drv.kept_count, u_mem.ar_count, u_mem.aw_count);
    if (u_mem.ar_count <= 256)
      fail("sort run: MISSES stayed below 256, so its second byte never counted");
  endtask

  // Misses and evictions with a slow W channel and a fast R channel, so write-backs and fetches overlap
  task automatic run_evict();
    int writebacks_before_flush;
    set_segments(18'h02000, 12, 1);
    u_mem.w_ready_period = 2;
    u_mem.r_latency = 2;
    u_mem.b_latency = 6;
    u_bus.mode = 2;
    for (int round = 0; round < 2; round++) begin
      queue_random(3000, 5);
      run_until_drained(150000);
      writebacks_before_flush = u_mem.aw_count;
      flush_and_check(1'b0, 40000);
    end
    check_counters();
    $display("evictions: %0d write-backs before the last flush, %0d fetches, %0d cycles with a fetch and a write-back of different banks open, %0d fetches into a bank under write-back",
             writebacks_before_flush, u_mem.ar_count, u_mem.overlap_cycles, u_mem.same_bank_fetches);
    if (writebacks_before_flush == 0)
      fail("no write-back on eviction happened");
    if (u_mem.overlap_cycles == 0)
      fail("no fetch overlapped a write-back of another bank");

    // Nine pages of one partition cycle through eight banks, so every request
    // evicts a dirty page, and a late B holds each write-back open
    set_segments(18'h02100, 9, 4);
    u_mem.b_latency = 600;
    queue_random(1600, 0);
    run_until_drained(150000);
    flush_and_check(1'b0, 40000);
    check_counters();
    run_cache_cases();
    check_counters();
  endtask

  logic [17:0] c8_pages [8] = '{18'h02500, 18'h02501, 18'h02505, 18'h02502, 18'h02506, 18'h0250A, 18'h02503, 18'h02507};

  // Cache cases of the protocol models
  task automatic run_cache_cases();
    logic [39:0] held_page;
    int writebacks;
    int fetches;
    int same_bank;
    u_mem.w_ready_period = 0;
    u_mem.r_latency = 2;
    u_mem.b_latency = 6;
    apb_write(REG_TIMEOUT, 0);

    // M4: a miss whose first record writes word 255, where entry 1023 keeps its DRAM value
    push_entry(18'h02300, 8'd255, 2'd0);
    push_entry(18'h02300, 8'd255, 2'd1);
    push_entry(18'h02300, 8'd255, 2'd2);
    for (int index = 0; index < 20; index++)
      push_entry(18'h02300, 8'(next_random() % 255), 2'(next_random()));
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);

    // C2: dirty victims with WREADY every fourth cycle and R beats at once after AR
    apb_write(REG_TIMEOUT, 32'h400);
    u_mem.w_ready_period = 4;
    u_mem.r_latency = 0;
    same_bank = u_mem.same_bank_fetches;
    set_segments(18'h02200, 12, 1);
    queue_random(3000, 5);
    run_until_drained(150000);
    flush_and_check(1'b0, 40000);
    $display("C2: %0d fetches into a bank whose write-back was still open", u_mem.same_bank_fetches - same_bank);
    if (u_mem.same_bank_fetches == same_bank)
      fail("C2: no fetch went into a bank while its write-back was open");
    u_mem.w_ready_period = 0;
    u_mem.r_latency = 2;

    // C3: page s is written back with its B held while its partition asks for it
    // again. Batch 1 makes s the least recently granted of eight dirty pages, and
    // in batch 2 the miss of u evicts s before s is requested. Every other bank
    // is dirty by then, so the miss of s also waits for that B to free the write
    // channel, and its AR follows the read-out of the next dirty victim. We know
    // of no sequence with a clean idle bank at that point, so the wait for the
    // write-back of the same segment is never the only thing that holds the AR.
    apb_write(REG_TIMEOUT, 200);
    push_page(18'h02404, 20);
    for (int index = 0; index < 7; index++)
      push_page(18'h02408 + 18'(4 * index), 20);
    push_parts(0, 0);
    run_until_drained(5000);
    cycles(400);
    held_page = map_base + {4'b0, 18'h02404, 12'b0};
    u_mem.hold_b_addr = held_page;
    u_mem.hold_b_cycles = 2000;
    push_page(18'h02400, 20);
    push_page(18'h02404, 20);
    push_parts(0, 0);
    run_until_drained(5000);
    flush_and_check(1'b0, 60000);
    if (u_mem.held_b_cycle <= 0)
      fail("C3: the write-back of s never had its B held");
    else if (u_mem.refetch_after_held_b < 0)
      fail("C3: s was not fetched again after its held write-back");
    else
      $display("C3: s fetched again %0d cycles after the B that was held for 2000", u_mem.refetch_after_held_b);
    if (!u_mem.fetches_of.exists(held_page) || u_mem.fetches_of[held_page] != 2)
      fail("C3: s was not fetched exactly twice");

    // C8: eight resident pages, NW merging a long batch on its page while NE misses
    apb_write(REG_TIMEOUT, 0);
    foreach (c8_pages[index])
      push_page(c8_pages[index], 4);
    push_parts(0, 0);
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);
    push_page(18'h02500, 512);
    push_page(18'h02501, 170);
    push_page(18'h02505, 170);
    push_page(18'h02509, 172);
    push_page(18'h02502, 170);
    push_page(18'h02506, 170);
    push_page(18'h0250A, 172);
    push_page(18'h02503, 256);
    push_page(18'h02507, 256);
    push_parts(0, 32);
    run_until_drained(20000);
    flush_and_check(1'b0, 40000);

    // C9: a flush while NW holds records of a page that is not cached, with every bank clean
    push_page(18'h02600, 60);
    push_parts(0, 0);
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);

    // and with every bank dirty
    apb_write(REG_TIMEOUT, 100);
    for (int index = 0; index < 8; index++)
      push_page(18'h02700 + 18'(index), 20);
    push_parts(0, 0);
    run_until_drained(5000);
    cycles(6000);
    apb_write(REG_TIMEOUT, 0);
    writebacks = u_mem.aw_count;
    fetches = u_mem.ar_count;
    push_page(18'h02604, 60);
    push_parts(0, 0);
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);
    $display("C9: flush with every bank dirty made %0d write-backs and %0d fetch", u_mem.aw_count - writebacks, u_mem.ar_count - fetches);
    if (u_mem.aw_count - writebacks != 9 || u_mem.ar_count - fetches != 1)
      fail("C9: expected one eviction, one fetch and eight flush write-backs");
    apb_write(REG_TIMEOUT, 32'h400);
  endtask

  // Random backpressure on every AXI channel and on the record stream
  task automatic run_backpressure();
    set_segments(18'h03010, 12, 3);
    u_mem.aw_ready_pct = 30;
    u_mem.w_ready_pct = 50;
    u_mem.ar_ready_pct = 40;
    u_mem.r_valid_pct = 60;
    u_mem.b_valid_pct = 30;
    u_mem.r_latency = 20;
    u_mem.b_latency = 10;
    u_drv.offer_pct = 80;
    u_drv.swap_when_stalled = 1;
    noisy_reserved = 1;
    u_bus.mode = 2;
    for (int round = 0; round < 2; round++) begin
      queue_random(2500, 5);
      run_until_drained(150000);
      flush_and_check(1'b0, 60000);
    end
    check_counters();
  endtask

  // Two hot entries in different words of one page per partition, then one hot partition
  task automatic run_hot();
    int rate;
    logic [9:0] entry;
    for (int index = 0; index < 24000; index++) begin
      entry = ((index / 4) % 2) ? 10'd9 : 10'd2;
      u_drv.push(make_record(18'h04000 + 18'(index % 4), entry, next_random(), 1'b1, 1'b0));
      if (index == 4095) begin
        run_until_drained(60000);
        flush_and_check(1'b0, 20000);
      end
    end
    measure(3000, 12288, rate);
    $display("two interleaved hot entries: %0d updates per 1000 cycles", rate);
    if (rate < 990)
      fail($sformatf("two interleaved hot entries sustain %0d updates per 1000 cycles, below 990", rate));
    run_until_drained(20000);
    flush_and_check(1'b0, 20000);

    set_segments(18'h04102, 4, 4);
    queue_random(6000, 5);
    measure(200, 4000, rate);
    $display("one hot partition: %0d updates per 1000 cycles", rate);
    run_until_drained(40000);
    flush_and_check(1'b0, 20000);
    check_counters();
    run_merge_cases();
    check_counters();
  endtask

  function automatic void push_entry(input logic [17:0] segment, input logic [7:0] word, input logic [1:0] lane);
    u_drv.push(make_record(segment, {word, lane}, next_random(), 1'b1, 1'b0));
  endfunction

  // Merge cases of the protocol models, each a batch of its own closed by the flush
  task automatic run_merge_cases();
    logic [17:0] page;
    logic [7:0]  word;
    page = 18'h04000;
    apb_write(REG_TIMEOUT, 0);

    // M1: every record of a resident page in one word
    for (int index = 0; index < 40; index++)
      push_entry(page, 8'd77, 2'(next_random()));
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);

    // M2: word a, then k other words, then word a on its next lane
    for (int k = 1; k <= 10; k++) begin
      word = 8'(20 * k);
      push_entry(page, word, 2'd0);
      for (int other = 1; other <= k; other++)
        push_entry(page, word + 8'(3 * other), 2'(other));
      push_entry(page, word, 2'd1);
      run_until_drained(5000);
      flush_and_check(1'b0, 20000);
    end

    // M3: two lanes of one word back to back, on the first page and after a page change
    push_entry(page, 8'd90, 2'd0);
    push_entry(page, 8'd90, 2'd1);
    push_entry(page + 18'd4, 8'd91, 2'd2);
    push_entry(page + 18'd4, 8'd91, 2'd3);
    run_until_drained(5000);
    flush_and_check(1'b0, 20000);

    // C1: a full batch whose last page is the first page of the next batch,
    // which holds one record and sorts while the misses of the first are served
    for (int index = 0; index < 511; index++)
      u_drv.push(make_record(18'h04200 + 18'(4 * (index % 6)), 10'(next_random()), next_random(), 1'b1, 1'b0));
    push_entry(18'h04218, 8'd200, 2'd0);
    push_entry(18'h04218, 8'd200, 2'd1);
    run_until_drained(20000);
    flush_and_check(1'b0, 40000);
    apb_write(REG_TIMEOUT, 32'h400);
  endtask

  // Parity errors with records in flight behind the bad one, and the resend
  task automatic run_parity();
    logic [17:0] segment;
    set_segments(18'h05000, 8, 1);
    u_bus.mode = 1;
    for (int index = 0; index < 4000; index++) begin
      segment = segments[next_random() % 8];
      u_drv.push(make_record(segment, 10'(next_random()), next_random(), 1'b1,
                             index == 0 || index == 700 || index == 1800 || index == 1801 || index == 3999));
    end
    run_until_drained(80000);
    flush_and_check(1'b0, 20000);
    check_counters();
    if (u_drv.kept_count != 4000)
      fail($sformatf("%0d records kept, 4000 sent", u_drv.kept_count));

    // Same again with gaps, so that often nothing is in flight behind the bad record
    u_drv.offer_pct = 40;
    for (int index = 0; index < 1500; index++) begin
      segment = segments[next_random() % 8];
      u_drv.push(make_record(segment, 10'(next_random()), next_random(), 1'b1, (index % 300) == 150));
    end
    run_until_drained(80000);
    flush_and_check(1'b0, 20000);
    check_counters();

    // One hot partition, whose stalls hold a bad record at the head of ingress
    u_drv.offer_pct = 100;
    set_segments(18'h05102, 4, 4);
    for (int index = 0; index < 2000; index++) begin
      segment = segments[next_random() % 4];
      u_drv.push(make_record(segment, 10'(next_random()), next_random(), 1'b1, (index % 400) == 399));
    end
    run_until_drained(80000);
    flush_and_check(1'b0, 20000);
    check_counters();
  endtask

  task automatic wait_axi_error(input logic on_write, input logic [1:0] response);
    logic [17:0] segment;
    longint start;
    int writebacks;
    int fetches;
    start = clk_cycles;
    while (!apb_irq && clk_cycles - start < 100000)
      @(posedge clk);
    if (!apb_irq) begin
      fail("no apb_irq after an AXI error response");
      return;
    end
    if (u_mem.busy())
      fail("apb_irq rose with a burst still open after the AXI error");
    writebacks = u_mem.aw_count;
    fetches = u_mem.ar_count;
    segment = 18'((u_mem.error_addr - map_base) >> 12);
    expect_reg(REG_STATUS, STATUS_AXI_ERR, STATUS_AXI_ERR, "STATUS.AXI_ERR");
    expect_reg(REG_IRQ_STATUS, IRQ_AXI, IRQ_AXI, "IRQ_STATUS.AXI");
    expect_reg(REG_AXI_ERR_INFO, {11'b0, on_write, response, segment}, 32'h1F_FFFF, "AXI_ERR_INFO");
    apb_write(REG_IRQ_STATUS, IRQ_AXI);
    expect_reg(REG_IRQ_STATUS, IRQ_AXI, IRQ_AXI, "IRQ_STATUS.AXI after a write of 1");
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      if (upd_ready)
        fail("upd_ready is 1 after an AXI error");
    end
    if (u_mem.busy())
      fail("a burst opened after the AXI error");

    // A flush after the error waits for rst_n
    apb_write(REG_CMD, 32'h1);
    cycles(400);
    expect_reg(REG_STATUS, STATUS_FLUSH_BUSY | STATUS_AXI_ERR, STATUS_FLUSH_BUSY | STATUS_AXI_ERR, "STATUS after a flush behind an AXI error");
    if (u_mem.busy() || u_mem.aw_count != writebacks || u_mem.ar_count != fetches)
      fail("a burst started for a flush behind an AXI error");
  endtask

  // rst_n in mid-burst, then an error on R mid-burst and an error on B, each ended by rst_n
  task automatic run_axi_error();
    longint start;
    set_segments(18'h06000, 12, 1);
    u_mem.w_ready_pct = 60;
    u_bus.mode = 2;
    set_map_base(40'h31_2345_6000);

    queue_random(6000, 5);
    start = clk_cycles;
    while (!(u_mem.read_open && u_mem.r_beat >= 64 && u_mem.write_open) && clk_cycles - start < 100000)
      @(posedge clk);
    if (!(u_mem.read_open && u_mem.write_open))
      fail("no fetch and write-back open together to reset into");
    reset_block(40'h31_2345_6000);
    queue_random(1500, 5);
    run_until_drained(60000);
    flush_and_check(1'b0, 30000);
    check_counters();

    u_mem.read_error_burst = u_mem.ar_count + 3;
    u_mem.read_error_beat = 100;
    u_mem.error_response = 2'd2;
    queue_random(6000, 5);
    wait_axi_error(1'b0, 2'd2);
    u_mem.read_error_burst = 0;
    reset_block(40'h31_2345_6000);
    expect_reg(REG_STATUS, 0, STATUS_AXI_ERR, "STATUS.AXI_ERR after rst_n");
    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after rst_n");
    queue_random(1500, 5);
    run_until_drained(60000);
    flush_and_check(1'b0, 30000);

    u_mem.write_error_burst = u_mem.aw_count + 2;
    u_mem.error_response = 2'd3;
    queue_random(8000, 5);
    wait_axi_error(1'b1, 2'd3);
    u_mem.write_error_burst = 0;
    reset_block(40'h31_2345_6000);
    queue_random(1500, 5);
    run_until_drained(60000);
    flush_and_check(1'b0, 30000);
    check_counters();

    // C7: an error on the third R beat of a fetch while a write-back is open
    u_mem.read_error_needs_write = 1;
    u_mem.read_error_burst = u_mem.ar_count + 2;
    u_mem.read_error_beat = 2;
    u_mem.error_response = 2'd2;
    queue_random(8000, 5);
    wait_axi_error(1'b0, 2'd2);
    if (!u_mem.read_error_done)
      fail("C7: the read error was not given while a write-back was open");
    u_mem.read_error_burst = 0;
    reset_block(40'h31_2345_6000);
    queue_random(1500, 5);
    run_until_drained(60000);
    flush_and_check(1'b0, 30000);
    check_counters();
  endtask

  // Idle timeout, flush under full traffic, a repeated CMD.FLUSH and an empty flush
  task automatic run_flush();
    logic [31:0] value;
    longint last_record;
    int writebacks;
    set_segments(18'h07000, 8, 1);
    u_bus.mode = 1;

    // Nothing closes with the timeout off
    apb_write(REG_TIMEOUT, 0);
    queue_random(300, 5);
    run_until_drained(5000);
    cycles(3000);
    expect_reg(REG_BATCHES, 0, '1, "BATCHES with the timeout off");
    expect_reg(REG_STATUS, 0, STATUS_IDLE, "STATUS.IDLE with records held");
    if (u_mem.ar_count != 0)
      fail("a fetch started with the timeout off and no flush");
    flush_and_check(1'b0, 20000);
    expect_reg(REG_BATCHES, 4, '1, "BATCHES after the flush closed four partial batches");
    expect_reg(REG_STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_FLUSH_BUSY, "STATUS after the flush");

    // Timeout of 600 cycles closes each partial batch once
    apb_write(REG_TIMEOUT, 600);
    queue_random(200, 5);
    run_until_drained(5000);
    last_record = clk_cycles;
    cycles(400);
    expect_reg(REG_BATCHES, 4, '1, "BATCHES before the timeout has passed");
    while (clk_cycles - last_record < 1000)
      @(posedge clk);
    expect_reg(REG_BATCHES, 8, '1, "BATCHES after the timeout");
    flush_and_check(1'b0, 20000);
    expect_reg(REG_BATCHES, 8, '1, "BATCHES after a flush with every batch closed");

    // Flush under full traffic
    queue_random(30000, 3);
    cycles(3000);
    flush_and_check(1'b1, 30000);
    cycles(2500);

    // CMD.FLUSH written twice, the second during the flush, which ignores it
    apb_write(REG_CMD, 32'h1);
    flush_and_check(1'b1, 30000);
    writebacks = u_mem.aw_count;
    cycles(2000);
    u_drv.drop_queue();
    cycles(4000);
    if (u_mem.aw_count != writebacks)
      fail("write-backs after the flush ended: the repeated CMD.FLUSH was not ignored");

    // Nothing to do
    flush_and_check(1'b0, 20000);
    writebacks = u_mem.aw_count;
    flush_and_check(1'b0, 300);
    if (u_mem.aw_count != writebacks)
      fail("a flush with nothing dirty wrote back a page");
    check_counters();

    run_stalled_flush();
    check_counters();
    run_idle_probe();
    check_counters();
  endtask

  // Time of the last record taken and of the last APB setup phase that pclk sampled
  real last_take_ns = 0;
  real setup_sampled_ns = 0;

  always @(posedge clk) begin
    if (upd_valid && upd_ready)
      last_take_ns = $realtime;
  end

  always @(posedge pclk) begin
    if (apb_psel && !apb_penable)
      setup_sampled_ns = $realtime;
  end

  // One record enters an idle block while STATUS is read, at a different
  // offset each time. The access is performed at least two clk edges after
  // pclk samples its setup phase, so when the record was taken before that
  // sample, STATUS.IDLE must read 0 even while the record is still on its way
  // to the partition.
  localparam int IDLE_PROBES = 16;

  task automatic run_idle_probe();
    logic [31:0] value;
    logic [17:0] segment;
    int judged;
    apb_write(REG_TIMEOUT, 0);
    judged = 0;
    for (int probe = 0; probe < IDLE_PROBES; probe++) begin
      expect_reg(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE before the probe record");
      segment = 18'h07100 + 18'(probe % 4);
      fork
        apb_read(REG_STATUS, value);
        begin
          @(negedge clk);
          cycles(probe % 8);
          u_drv.push(make_record(segment, 10'(next_random()), next_random(), 1'b1, 1'b0));
        end
      join
      if (last_take_ns < setup_sampled_ns - 0.05) begin
        judged++;
        if (value & STATUS_IDLE)
          fail($sformatf("STATUS.IDLE reads 1 although a record was taken %.3f ns before the read's setup phase was sampled",
                         setup_sampled_ns - last_take_ns));
      end
      flush_and_check(1'b0, 20000);
    end
    $display("idle probe: %0d of %0d reads came after their record was taken", judged, IDLE_PROBES);
    if (judged < IDLE_PROBES / 4)
      fail("idle probe: too few reads came after their record was taken");
    apb_write(REG_TIMEOUT, 32'h400);
  endtask

  // NW takes every record at full rate until its second batch waits for the
  // sort and its credits stop. Records of the other partitions sit between
  // NW's records around the one that blocks at the head of ingress, so one
  // of them waits behind it, and the flush comes during the stall. The flush
  // must not start the partitions before that record has reached its own.
  localparam int STALL_HEAD = 1035;

  function automatic logic stall_neighbour(input int index);
    return index > STALL_HEAD - 4 && index < STALL_HEAD + 6 && index % 2 != STALL_HEAD % 2;
  endfunction

  task automatic run_stalled_flush();
    int stall;
    int waited;
    longint taken_before;
    apb_write(REG_TIMEOUT, 0);
    taken_before = u_drv.taken_count;
    for (int index = 0; index < 3000; index++) begin
      if (stall_neighbour(index))
        u_drv.push(make_record(18'h07101 + 18'((index / 2) % 3), 10'(next_random()), next_random(), 1'b1, 1'b0));
      else
        u_drv.push(make_record(18'h07100 + 18'(4 * (index % 4)), 10'(next_random()), next_random(), 1'b1, 1'b0));
    end
    stall = 0;
    waited = 0;
    while (stall < 24 && waited < 20000) begin
      @(posedge clk);
      waited++;
      stall = (upd_valid && !upd_ready) ? stall + 1 : 0;
    end
    if (stall < 24 || !stall_neighbour(int'(u_drv.taken_count - taken_before) - 1))
      fail($sformatf("stalled flush: the stall came after %0d records, with no record of an idle partition behind the head",
                     u_drv.taken_count - taken_before));
    flush_and_check(1'b1, 60000);
    run_until_drained(40000);
    flush_and_check(1'b0, 40000);
  endtask

  // Registers across clocks, with random gaps between accesses
  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] data;
    logic slave_error;
    logic done;
    logic [11:0] address;
    logic [11:0] unmapped [5] = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    u_bus.mode = 2;

    // Reset values
    expect_reg(REG_ID, BLOCK_ID, '1, "ID");
    expect_reg(REG_STATUS, 0, STATUS_FLUSH_BUSY | STATUS_PARITY_ERR | STATUS_AXI_ERR, "STATUS after reset");
    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    expect_reg(REG_MAP_BASE_LO, 0, '1, "MAP_BASE_LO after reset");
    expect_reg(REG_MAP_BASE_HI, 0, '1, "MAP_BASE_HI after reset");
    expect_reg(REG_TIMEOUT, 32'h400, '1, "TIMEOUT after reset");
    for (logic [11:0] offset = REG_PERR_DATA_LO; offset <= REG_WRITEBACKS; offset += 4)
      expect_reg(offset, 0, '1, $sformatf("register %h after reset", offset));
    if (apb_irq)
      fail("apb_irq is 1 after reset");

    // Field widths and read-only registers
    apb_write(REG_MAP_BASE_LO, 32'hFFFF_FFFF);
    expect_reg(REG_MAP_BASE_LO, 32'hFFFF_F000, '1, "MAP_BASE_LO bits 11:0");
    apb_write(REG_MAP_BASE_HI, 32'hFFFF_FFFF);
    expect_reg(REG_MAP_BASE_HI, 32'h0000_00FF, '1, "MAP_BASE_HI bits 31:8");
    apb_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    expect_reg(REG_TIMEOUT, 32'h0000_FFFF, '1, "TIMEOUT bits 31:16");
    apb_write(REG_ID, 32'h0);
    expect_reg(REG_ID, BLOCK_ID, '1, "ID after a write");
    apb_write(REG_UPDATES, 32'h1234);
    expect_reg(REG_UPDATES, 0, '1, "UPDATES after a write");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after writing ones with nothing set");
    expect_reg(REG_ID | 12'h3, BLOCK_ID, '1, "ID with address bits 1:0 set");
    expect_reg(REG_CMD, 0, '1, "CMD");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      address = unmapped[index];
      u_apb.transfer(1'b0, address, 0, value, slave_error, done);
      if (!done || !slave_error || value != 0)
        fail($sformatf("read of unmapped %h: done %0d pslverr %0d data %h", address, done, slave_error, value));
      u_apb.transfer(1'b1, address, 32'hFFFF_FFFF, value, slave_error, done);
      if (!done || !slave_error)
        fail($sformatf("write of unmapped %h: done %0d pslverr %0d", address, done, slave_error));
    end
    expect_reg(REG_TIMEOUT, 32'h0000_FFFF, '1, "TIMEOUT after writes to unmapped addresses");

    // Random accesses at every phase between the clocks
    for (int access = 0; access < 160; access++) begin
      data = next_random();
      repeat (next_random() % 3) @(posedge pclk);
      case (next_random() % 3)
        0: begin
          apb_write(REG_TIMEOUT, data);
          expect_reg(REG_TIMEOUT, {16'b0, data[15:0]}, '1, "TIMEOUT");
        end
        1: begin
          apb_write(REG_MAP_BASE_LO, data);
          expect_reg(REG_MAP_BASE_LO, {data[31:12], 12'b0}, '1, "MAP_BASE_LO");
        end
        default: expect_reg(REG_ID, BLOCK_ID, '1, "ID");
      endcase
    end
    $display("APB: %0d transfers, longest wait %0d pclk cycles", u_apb.transfers, u_apb.longest_wait);
    apb_write(REG_TIMEOUT, 32'h400);
    set_map_base(0);
  endtask

  // Each reset alone and both together, at minimum length, during traffic and at every cycle of an APB transfer
  task automatic run_reset();
    logic [31:0] value;
    logic [31:0] unused;
    logic slave_error;
    logic done;
    set_segments(18'h08000, 8, 1);
    u_bus.mode = 2;
    u_mem.r_latency = 8;
    queue_random(60000, 5);

    // An access made during rst_n waits and lands on the reset registers
    fork
      pulse_rst_n();
      begin
        #(2 * period_ns);
        apb_write(REG_TIMEOUT, 32'h0123);
      end
    join
    expect_reg(REG_TIMEOUT, 32'h0123, '1, "TIMEOUT written during rst_n");

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 40; offset++) begin
        fork
          begin
            u_apb.transfer(1'b1, REG_TIMEOUT, 32'h0100 + offset, unused, slave_error, done);
            if (kind == 0 && !done)
              fail("APB write across rst_n did not complete");
          end
          begin
            repeat (offset) @(posedge clk);
            #(0.21 * period_ns);
            case (kind)
              0: begin
                rst_n = 0;
                #(RST_MIN_CYCLES * period_ns);
                rst_n = 1;
              end
              1: begin
                presetn = 0;
                #(PRESET_MIN_CYCLES * pclk_period_ns);
                presetn = 1;
              end
              default: begin
                rst_n = 0;
                presetn = 0;
                #(RST_MIN_CYCLES * period_ns);
                rst_n = 1;
                #(PRESET_MIN_CYCLES * pclk_period_ns - RST_MIN_CYCLES * period_ns);
                presetn = 1;
              end
            endcase
          end
        join

        // First access after the reset
        expect_reg(REG_ID, BLOCK_ID, '1, "ID right after a reset");
        apb_write(REG_TIMEOUT, 32'h0200 + offset);
        expect_reg(REG_TIMEOUT, 32'h0200 + offset, '1, "TIMEOUT after a reset");
        if (kind != 1 && release_cycle >= 0)
          fail($sformatf("no record taken in the %0d cycles since rst_n ended", clk_cycles - release_cycle));
      end
    end
    $display("first record after rst_n taken at most %0d cycles after the release", longest_first_take);

    u_drv.drop_queue();
    cycles(20);
    flush_and_check(1'b0, 30000);
    check_counters();
    $display("resets: %0d records lost to rst_n, %0d kept since the last one", u_drv.lost_count, u_drv.kept_count);
  endtask

  // Batch timeout lowered below the time that a partial batch has already
  // been idle. The new value applies at once, so the batch must have closed
  // by the time the next APB read is performed.
  task automatic run_timeout_change();
    u_bus.mode = 1;

    // From off to 200 after 3,000 idle cycles
    apb_write(REG_TIMEOUT, 0);
    for (int index = 0; index < 5; index++)
      u_drv.push(make_record(18'h09000, 10'(next_random()), next_random(), 1'b1, 1'b0));
    run_until_drained(2000);
    cycles(3000);
    expect_reg(REG_BATCHES, 0, '1, "BATCHES with the timeout off");
    apb_write(REG_TIMEOUT, 200);
    expect_reg(REG_BATCHES, 1, '1, "BATCHES after TIMEOUT went from 0 to 200 behind 3,000 idle cycles");
    wait_fetch_end(1, 10000, "fetch of the batch closed by the lowered timeout");
    flush_and_check(1'b0, 20000);
    expect_reg(REG_BATCHES, 1, '1, "BATCHES after a flush with the batch already closed");
    expect_reg(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the flush");

    // From 60,000 to 500 after 1,000 idle cycles
    apb_write(REG_TIMEOUT, 60000);
    for (int index = 0; index < 5; index++)
      u_drv.push(make_record(18'h09001, 10'(next_random()), next_random(), 1'b1, 1'b0));
    run_until_drained(2000);
    cycles(1000);
    expect_reg(REG_BATCHES, 1, '1, "BATCHES before TIMEOUT was lowered");
    apb_write(REG_TIMEOUT, 500);
    expect_reg(REG_BATCHES, 2, '1, "BATCHES after TIMEOUT went from 60,000 to 500 behind 1,000 idle cycles");
    wait_fetch_end(2, 10000, "fetch of the batch closed by the lowered timeout");
    flush_and_check(1'b0, 20000);
    expect_reg(REG_BATCHES, 2, '1, "BATCHES after a flush with the batch already closed");
    expect_reg(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE after the flush");
    check_counters();
  endtask

  task automatic wait_fetch_end(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while ((u_mem.r_bursts_done < count || u_mem.read_open) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.r_bursts_done < count || u_mem.read_open)
      fail($sformatf("%s: not ended after %0d cycles", what, limit));
  endtask

  // One record for each of eight segments of one partition, each sent after
  // the previous fetch has ended, so that every bank holds a dirty page
  task automatic fill_dirty_banks(input logic [17:0] first);
    int fetches;
    for (int index = 0; index < 8; index++) begin
      fetches = u_mem.r_bursts_done;
      u_drv.push(make_record(first + 18'(4 * index), 10'(next_random()), next_random(), 1'b1, 1'b0));
      wait_fetch_end(fetches + 1, 20000, $sformatf("fetch of segment %h", first + 18'(4 * index)));
    end
  endtask

  // Edges from the first AXI error response taken, and the first edge after
  // it that samples upd_ready low
  logic halt_check = 0;
  int   error_edges = -1;
  int   halt_edge = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_edges = -1;
      halt_edge = -1;
    end else if (error_edges >= 0) begin
      error_edges++;
      if (halt_edge < 0 && !upd_ready)
        halt_edge = error_edges;
      if (halt_check && error_edges >= 2 && upd_ready)
        fail($sformatf("upd_ready is 1 at edge %0d after the first AXI error response", error_edges));
    end else if ((m_axi_rvalid && m_axi_rready && m_axi_rresp[1]) || (m_axi_bvalid && m_axi_bready && m_axi_bresp[1])) begin
      error_edges = 0;
      halt_edge = upd_ready ? -1 : 0;
    end
  end

  // The B of an eviction with BRESP 3 and beat 0, 1, 128 or 255 of the next
  // fetch with RRESP 2 are taken at one edge. The fetch's error is kept.
  task automatic run_error_same_edge();
    int beats [4] = '{0, 1, 128, 255};
    longint start;
    u_bus.mode = 2;
    halt_check = 1;
    foreach (beats[round]) begin
      reset_block(40'h0);
      apb_write(REG_TIMEOUT, 8);
      fill_dirty_banks(18'h00100);
      u_mem.joint_given = 0;
      u_mem.joint_beat = beats[round];
      u_drv.push(make_record(18'h00120, 10'(next_random()), next_random(), 1'b1, 1'b0));

      start = clk_cycles;
      while (!apb_irq && clk_cycles - start < 20000)
        @(posedge clk);
      if (!apb_irq)
        fail($sformatf("beat %0d: no apb_irq after the AXI error responses", beats[round]));
      if (!u_mem.joint_given)
        fail($sformatf("beat %0d: the slave never gave the R and B errors together", beats[round]));
      else if (u_mem.r_error_cycle != u_mem.b_error_cycle)
        fail($sformatf("beat %0d: R error taken at cycle %0d, B error at cycle %0d", beats[round],
                       u_mem.r_error_cycle, u_mem.b_error_cycle));
      if (u_mem.busy())
        fail($sformatf("beat %0d: apb_irq rose with a burst still open", beats[round]));
      if (halt_edge != 1 && halt_edge != 2)
        fail($sformatf("beat %0d: upd_ready first sampled low %0d edges after the error edge", beats[round], halt_edge));
      $display("errors on beat %0d: R and B taken at one edge, upd_ready sampled low from edge %0d after it",
               beats[round], halt_edge);
      expect_reg(REG_STATUS, STATUS_AXI_ERR, STATUS_AXI_ERR, "STATUS.AXI_ERR");
      expect_reg(REG_AXI_ERR_INFO, 32'h0008_0120, '1, $sformatf("AXI_ERR_INFO with both errors on beat %0d", beats[round]));
      u_mem.joint_beat = -1;
    end
    halt_check = 0;
    reset_block(40'h0);
  endtask

  // AXI valids at every edge that samples rst_n low
  logic valid_reset_check = 0;
  int   rst_n_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n)
      rst_n_low_edges = 0;
    else
      rst_n_low_edges++;
    if (valid_reset_check && !rst_n && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
      fail($sformatf("AXI valids ar %0d aw %0d w %0d at edge k + %0d, k being the first that samples rst_n low",
                     m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, rst_n_low_edges - 1));
  end

  // rst_n falls at a random phase of clk while the master holds AWVALID and
  // WVALID, or ARVALID, towards a slave that takes nothing
  task automatic run_reset_valids();
    real phase;
    logic [17:0] first;
    u_bus.mode = 2;
    valid_reset_check = 1;
    for (int round = 0; round < 3; round++) begin
      reset_block(40'h0);
      apb_write(REG_TIMEOUT, 8);
      first = 18'h00200 + 18'(round);
      if (round < 2) begin
        fill_dirty_banks(first);
        u_mem.aw_ready_pct = 0;
        u_mem.w_ready_pct = 0;
        u_mem.ar_ready_pct = 0;
        u_drv.push(make_record(first + 18'd32, 10'(next_random()), next_random(), 1'b1, 1'b0));
      end else begin
        u_mem.aw_ready_pct = 0;
        u_mem.w_ready_pct = 0;
        u_mem.ar_ready_pct = 0;
        u_drv.push(make_record(first, 10'(next_random()), next_random(), 1'b1, 1'b0));
      end
      for (int waited = 0; waited < 20000; waited++) begin
        @(posedge clk);
        if (round < 2 ? (m_axi_awvalid && m_axi_wvalid) : m_axi_arvalid)
          break;
      end
      cycles(4 + next_random() % 16);
      if (round < 2 && !(m_axi_awvalid && m_axi_wvalid))
        fail("no AWVALID and WVALID held towards the stalled slave before rst_n");
      if (round == 2 && !m_axi_arvalid)
        fail("no ARVALID held towards the stalled slave before rst_n");

      // not on an edge: phase 0.05 to 0.95 of the period after one
      phase = 0.05 + 0.9 * real'(next_random() % 1000) / 1000.0;
      $display("round %0d: rst_n falls %.3f periods after an edge with ar %0d aw %0d w %0d", round, phase,
               m_axi_arvalid, m_axi_awvalid, m_axi_wvalid);
      u_drv.drop_queue();
      @(posedge clk);
      #(phase * period_ns);
      rst_n = 0;
      #(RST_MIN_CYCLES * period_ns);
      rst_n = 1;
      u_mem.aw_ready_pct = 100;
      u_mem.w_ready_pct = 100;
      u_mem.ar_ready_pct = 100;
      map_base = 0;
      u_score.map_base = 0;
    end
    set_map_base(40'h0);
    valid_reset_check = 0;
  endtask

  // Main sequence

  initial begin
    longint high_ps;
    longint low_ps;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_length=%d", run_length));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = rng ^ (seed * 32'h9E37_79B9);
    u_mem.rng = 32'h1234_5678 ^ (seed * 32'h85EB_CA6B);
    u_drv.rng = 32'h0BAD_5EED ^ (seed * 32'hC2B2_AE35);
    u_bus.rng = 32'h0D0A_0B0C ^ (seed * 32'h27D4_EB2F);
    u_mem.seed = 32'h5EED_0000 + seed;
    pclk_offset_ns = 1.337 + 0.173 * (seed % 7);
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    fork
      forever begin
        #(low_ps / 1000.0) clk = 1;
        #(high_ps / 1000.0) clk = 0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = 1;
          #(pclk_period_ns / 2);
          pclk = 0;
          #(pclk_period_ns / 2);
        end
      end
      begin
        wait (clk_cycles >= watchdog_cycles);
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_run();
      end
      forever begin
        cycles(1000);
        if (total_errors() >= MAX_ERRORS) begin
          $display("stopping after %0d errors", total_errors());
          finish_run();
        end
      end
    join_none

    // Self-test of the memory's initial contents against the reference model's values
    if (u_mem.init_entry(1, 0) != 32'h11FD_02EB || u_mem.init_entry(32'h5EED_0001, 40'h0A_8000_0000) != 32'hE5AF_5C45)
      fail("AXI memory contents differ from the reference model's dram_init");

    // Power-up reset of both domains at minimum length
    #(RST_MIN_CYCLES * period_ns + 0.37 * period_ns);
    rst_n = 1;
    #(PRESET_MIN_CYCLES * pclk_period_ns + pclk_offset_ns);
    presetn = 1;
    expect_reg(REG_ID, BLOCK_ID, '1, "ID");
    if (test != "apb" && test != "reset" && test != "data")
      set_map_base(40'h42_1234_5000);

    case (test)
      "workload":     run_workload();
      "data":         run_data();
      "sort":         run_sort();
      "evict":        run_evict();
      "backpressure": run_backpressure();
      "hot":          run_hot();
      "parity":       run_parity();
      "axi_error": begin
        run_axi_error();
        run_error_same_edge();
      end
      "flush": begin
        run_flush();
        reset_block(40'h42_1234_5000);
        run_timeout_change();
      end
      "apb":          run_apb();
      "reset": begin
        run_reset();
        run_reset_valids();
      end
      "timeout":      run_timeout_change();
      "error_edge":   run_error_same_edge();
      "reset_valids": run_reset_valids();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    cycles(10);
    finish_run();
  end

  task automatic finish_run();
    $display("bus: %0d beats in, %0d out; AXI: %0d fetches, %0d write-backs; %0d records taken",
             u_bus.beats_in, u_bus.beats_out, u_mem.ar_count, u_mem.aw_count, u_drv.taken_count);
    $display("FIGURE cycles %0d", clk_cycles);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule

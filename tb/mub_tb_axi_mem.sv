`timescale 1ns/1ps

// AXI4 slave memory of 4 KB map pages, with backpressure, errors and protocol checks
module mub_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  output logic         commit_valid,
  output logic [39:0]  commit_addr,
  output logic [127:0] commit_old,
  output logic [127:0] commit_new,
  output logic         error_given
);

  localparam int BEATS = 256;

  // Settings, written by the testbench
  int unsigned seed = 1;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int w_ready_period = 0;
  int ar_ready_pct = 100;
  int r_valid_pct = 100;
  int b_valid_pct = 100;
  int r_latency = 4;
  int b_latency = 2;
  int read_error_burst = 0;
  int read_error_beat = 0;
  int write_error_burst = 0;
  logic read_error_needs_write = 0;
  logic [1:0] error_response = 2'd2;

  // One write-back to this address has its B held back for hold_b_cycles
  logic [39:0] hold_b_addr = '1;
  int hold_b_cycles = 0;

  // While joint_beat is 0 or more, the B of the open write-back is held until
  // R beat joint_beat of a fetch is sent. That beat carries joint_rresp and
  // the B joint_bresp, so both handshakes fall on one edge.
  int joint_beat = -1;
  logic [1:0] joint_bresp = 2'd3;
  logic [1:0] joint_rresp = 2'd2;
  logic joint_given = 0;

  // Statistics and errors, read by the testbench
  int errors = 0;
  int ar_count = 0;
  int aw_count = 0;
  int b_count = 0;
  int r_bursts_done = 0;
  int overlap_cycles = 0;
  int same_bank_fetches = 0;
  logic [39:0] last_araddr;
  logic [39:0] last_awaddr;
  logic [39:0] error_addr;
  logic        error_on_write;
  logic        read_error_done = 0;
  int          fetches_of [logic [39:0]];
  longint      held_b_cycle = -1;
  longint      refetch_after_held_b = -1;
  longint      r_error_cycle = -1;
  longint      b_error_cycle = -1;

  logic [127:0] words [logic [35:0]];
  int unsigned  rng = 32'h1234_5678;
  longint       cycle = 0;

  function automatic logic [31:0] init_entry(input logic [31:0] init_seed, input logic [39:0] address);
    logic [31:0] x;
    x = init_seed * 32'h9E37_79B1 + address[33:2];
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] read_word(input logic [39:0] address);
    logic [127:0] word;
    if (words.exists(address[39:4]))
      return words[address[39:4]];
    for (int lane = 0; lane < 4; lane++)
      word[32*lane +: 32] = init_entry(seed, {address[39:4], 4'b0} + 40'(4 * lane));
    return word;
  endfunction

  // Words of the open write-back as they were before it, which R beats return
  // until its B, so a fetch issued too early reads stale data
  logic [127:0] before_b [logic [35:0]];

  function automatic logic [127:0] fetch_word(input logic [39:0] address);
    if (before_b.exists(address[39:4]))
      return before_b[address[39:4]];
    return read_word(address);
  endfunction

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t axi_mem: %s", $realtime, message);
  endfunction

  // Burst state
  logic         write_open;
  logic [39:0]  write_addr;
  logic [3:0]   write_id;
  int           w_beats;
  int           w_committed;
  int           b_wait;
  logic [127:0] w_queue [$];
  logic         read_open;
  logic [39:0]  read_addr;
  logic [3:0]   read_id;
  int           r_beat;
  int           r_wait;
  int           read_burst_number;
  int           write_burst_number;

  // Handshakes that the master owes from before an error response
  logic aw_owed;
  logic ar_owed;

  // Previous cycle's stalled requests, for the stability rule
  logic         aw_stalled;
  logic [57:0]  aw_held;
  logic         w_stalled;
  logic [144:0] w_held;
  logic         ar_stalled;
  logic [57:0]  ar_held;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    commit_valid = 0;
    commit_addr = 0;
    commit_old = 0;
    commit_new = 0;
    error_given = 0;
    write_open = 0;
    read_open = 0;
    aw_stalled = 0;
    w_stalled = 0;
    ar_stalled = 0;
  end

  logic joint_armed;
  logic joint_now;
  logic joint_ready;

  // rready is judged only from the fifth edge after rst_n was last sampled
  // low, since the master clears it after edge k + 4 of a reset
  int rready_quiet = 5;

  assign joint_armed = joint_beat >= 0 && !joint_given;

  always @(posedge clk) begin
    logic [127:0] word;
    logic [39:0]  address;
    cycle++;

    if (!rst_n) begin
      rready_quiet = 5;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      commit_valid <= 0;
      error_given <= 0;
      write_open = 0;
      read_open = 0;
      w_beats = 0;
      w_committed = 0;
      w_queue.delete();
      before_b.delete();
      ar_count = 0;
      aw_count = 0;
      b_count = 0;
      aw_owed = 0;
      ar_owed = 0;
      aw_stalled = 0;
      w_stalled = 0;
      ar_stalled = 0;
      r_error_cycle = -1;
      b_error_cycle = -1;
    end else begin

      // Read ready: high from the fetch's AR until its 256th beat is taken,
      // low while no fetch is open or presented. While an AR waits for its
      // handshake with no burst open, either value is allowed.
      if (rready_quiet > 0)
        rready_quiet--;
      else if (read_open && !rready)
        fail($sformatf("m_axi_rready is 0 while the read burst has beat %0d of 256 outstanding", r_beat + 1));
      else if (!read_open && !arvalid && rready)
        fail("m_axi_rready is 1 with no read burst open or presented");

      // Stability of stalled requests
      if (aw_stalled && !(awvalid && {awid, awaddr, awlen, awsize, awburst, 1'b0} == aw_held))
        fail("AW request changed or dropped before it was taken");
      if (w_stalled && !(wvalid && {wdata, wstrb, wlast} == w_held))
        fail("W beat changed or dropped before it was taken");
      if (ar_stalled && !(arvalid && {arid, araddr, arlen, arsize, arburst, 1'b0} == ar_held))
        fail("AR request changed or dropped before it was taken");
      aw_stalled = awvalid && !awready;
      aw_held = {awid, awaddr, awlen, awsize, awburst, 1'b0};
      w_stalled = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      ar_stalled = arvalid && !arready;
      ar_held = {arid, araddr, arlen, arsize, arburst, 1'b0};

      // Write address
      if (awvalid && awready) begin
        if (awlen != 8'd255 || awsize != 3'd4 || awburst != 2'd1)
          fail($sformatf("AW len %0d size %0d burst %0d, not a 256-beat INCR burst of 16 bytes", awlen, awsize, awburst));
        if (awaddr[11:0] != 0)
          fail($sformatf("AW address %h is not page aligned", awaddr));
        if (write_open)
          fail("second write burst opened before the B response of the first");
        if (error_given && !aw_owed)
          fail("write burst issued after an error response");
        aw_owed = 0;
        write_open = 1;
        write_addr = awaddr;
        write_id = awid;
        aw_count++;
        write_burst_number = aw_count;
        last_awaddr = awaddr;
        b_wait = b_latency;
        if (awaddr == hold_b_addr && hold_b_cycles > 0) begin
          b_wait = hold_b_cycles;
          hold_b_cycles = 0;
          held_b_cycle = 0;
        end
      end

      // Write data, which may come before its address
      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("W strobes %h, not all ones", wstrb));
        if (w_beats >= BEATS)
          fail("W beat beyond the 256 beats of the open write burst");
        else if (wlast != (w_beats == BEATS - 1))
          fail($sformatf("WLAST %0d on beat %0d", wlast, w_beats));
        w_queue.push_back(wdata);
        w_beats++;
      end

      // Commit one beat a cycle once the address is known
      commit_valid <= 0;
      if (write_open && w_queue.size() > 0 && w_committed < BEATS) begin
        address = write_addr + 40'(16 * w_committed);
        word = w_queue.pop_front();
        commit_valid <= 1;
        commit_addr <= address;
        commit_old <= read_word(address);
        commit_new <= word;
        if (!before_b.exists(address[39:4]))
          before_b[address[39:4]] = read_word(address);
        words[address[39:4]] = word;
        w_committed++;
      end

      // Write response
      if (bvalid && bready) begin
        bvalid <= 0;
        b_count++;
        if (bresp >= 2) begin
          if (b_error_cycle < 0)
            b_error_cycle = cycle;
          error_given <= 1;
          aw_owed = awvalid && !awready;
          ar_owed = arvalid && !(arvalid && arready);
        end
        write_open = 0;
        w_beats = w_beats - BEATS;
        w_committed = 0;
        before_b.delete();
        if (held_b_cycle == 0 && write_addr == hold_b_addr)
          held_b_cycle = cycle;
      end else if (write_open && w_committed == BEATS && !bvalid && !joint_armed) begin
        if (b_wait > 0)
          b_wait--;
        else if (chance(b_valid_pct)) begin
          bvalid <= 1;
          bid <= write_id;
          bresp <= (write_burst_number == write_error_burst) ? error_response : 2'd0;
          if (write_burst_number == write_error_burst) begin
            error_addr = write_addr;
            error_on_write = 1;
          end
        end
      end

      // Read address
      if (arvalid && arready) begin
        if (arlen != 8'd255 || arsize != 3'd4 || arburst != 2'd1)
          fail($sformatf("AR len %0d size %0d burst %0d, not a 256-beat INCR burst of 16 bytes", arlen, arsize, arburst));
        if (araddr[11:0] != 0)
          fail($sformatf("AR address %h is not page aligned", araddr));
        if (read_open)
          fail("second read burst opened before the last beat of the first");
        if (write_open && araddr == write_addr)
          fail($sformatf("fetch of %h issued before the B response of its write-back", araddr));
        if (error_given && !ar_owed)
          fail("read burst issued after an error response");
        if (write_open && arid == write_id)
          same_bank_fetches++;
        if (fetches_of.exists(araddr))
          fetches_of[araddr]++;
        else
          fetches_of[araddr] = 1;
        if (held_b_cycle > 0 && araddr == hold_b_addr && refetch_after_held_b < 0)
          refetch_after_held_b = cycle - held_b_cycle;
        ar_owed = 0;
        read_open = 1;
        read_addr = araddr;
        read_id = arid;
        r_beat = 0;
        r_wait = r_latency;
        ar_count++;
        read_burst_number = ar_count;
        last_araddr = araddr;
      end

      // Read data
      if (rvalid && rready) begin
        if (rresp >= 2 && r_error_cycle < 0)
          r_error_cycle = cycle;
        if (rresp >= 2)
          error_given <= 1;
        if (rresp >= 2 && !error_given) begin
          aw_owed = awvalid && !(awvalid && awready);
          ar_owed = arvalid && !(arvalid && arready);
        end
        rvalid <= 0;
        r_beat++;
        if (r_beat == BEATS) begin
          read_open = 0;
          r_bursts_done++;
        end
      end
      joint_now = joint_armed && read_open && r_beat == joint_beat;
      joint_ready = write_open && w_committed == BEATS && !bvalid;
      if (read_open && r_wait > 0)
        r_wait--;
      else if (read_open && (!rvalid || rready) && r_beat < BEATS && (!joint_now || joint_ready)
               && chance(r_valid_pct)) begin
        address = read_addr + 40'(16 * r_beat);
        rvalid <= 1;
        rid <= read_id;
        rdata <= fetch_word(address);
        rlast <= (r_beat == BEATS - 1);
        if (joint_now) begin
          rresp <= joint_rresp;
          bvalid <= 1;
          bid <= write_id;
          bresp <= joint_bresp;
          error_addr = read_addr;
          error_on_write = 0;
          joint_given = 1;
        end else if (!read_error_needs_write && read_burst_number == read_error_burst && r_beat == read_error_beat) begin
          rresp <= error_response;
          error_addr = read_addr;
          error_on_write = 0;
        end else if (read_error_needs_write && !read_error_done && read_error_burst > 0 && read_burst_number >= read_error_burst
                     && r_beat == read_error_beat && write_open) begin
          rresp <= error_response;
          error_addr = read_addr;
          error_on_write = 0;
          read_error_done = 1;
        end else begin
          rresp <= 2'd0;
        end
      end

      if (read_open && write_open && read_id != write_id)
        overlap_cycles++;

      // Ready backpressure
      awready <= chance(aw_ready_pct);
      arready <= chance(ar_ready_pct);
      if (w_ready_period > 0)
        wready <= (cycle % w_ready_period) == 0;
      else
        wready <= chance(w_ready_pct);
    end
  end

  function automatic logic busy();
    return write_open || read_open || w_queue.size() > 0;
  endfunction

endmodule

// Sort and merge times of one mub_part at its ports: one batch of 512
// records in distinct words, scattered over +segments segments, with pg_gnt
// one cycle after pg_req and read data six edges after mem_req.
module partition_times_tb #(
  parameter int BUCKETS = 64
);

  int segments = 8;
  int seed = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [63:0]  in_data = '0;
  logic         in_credit;
  logic         pg_req;
  logic [17:0]  pg_seg;
  logic         pg_gnt = 1'b0;
  logic         pg_rel;
  logic         pg_dirty;
  logic         mem_req;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         mem_rvalid;
  logic [127:0] mem_rdata;
  logic         sts_flushed;
  logic         sts_idle;
  logic         sts_batch;
  logic [1:0]   scan_out;

  always #0.5 clk = ~clk;

  mub_part #(.BUCKETS(BUCKETS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .pg_req      (pg_req),
    .pg_seg      (pg_seg),
    .pg_gnt      (pg_gnt),
    .pg_rel      (pg_rel),
    .pg_dirty    (pg_dirty),
    .mem_req     (mem_req),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rvalid  (mem_rvalid),
    .mem_rdata   (mem_rdata),
    .cfg_timeout (16'd0),
    .cfg_flush   (1'b0),
    .sts_flushed (sts_flushed),
    .sts_idle    (sts_idle),
    .sts_batch   (sts_batch)
  );

  // page grant one cycle after the request
  logic owned = 1'b0;

  always @(posedge clk) begin
    pg_gnt <= pg_req & ~owned & ~pg_gnt;
    if (pg_gnt)
      owned <= 1'b1;
    else if (pg_rel)
      owned <= 1'b0;
  end

  // read data six edges after the mem_req register is loaded
  logic [4:0] read_pipe = '0;

  always @(posedge clk)
    read_pipe <= {read_pipe[3:0], mem_req & ~mem_we};

  assign mem_rvalid = read_pipe[4];
  assign mem_rdata  = '0;

  // port events
  int cycle = 0;
  int batch_cycle = -1;
  int first_request = -1;
  int last_release = -1;
  int releases = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sts_batch)
      batch_cycle <= cycle;
    if (pg_req && first_request < 0 && batch_cycle >= 0)
      first_request <= cycle;
    if (pg_rel) begin
      last_release <= cycle;
      releases <= releases + 1;
    end
  end

  // 512 distinct entries, one segment after another in a shuffled order
  logic [63:0] records [512];
  int          credits = 8;
  int          other;
  logic [63:0] held;

  initial begin
    int          state;
    logic [17:0] number;
    logic [9:0]  entry;
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    for (int index = 0; index < 512; index++) begin
      number = 18'(260 * (index % segments));
      entry = 10'(4 * (index / segments));
      records[index] = {2'b01, 2'b00, number, entry, 32'(index)};
    end
    for (int index = 511; index > 0; index--) begin
      state = state * 1103515245 + 12345;
      other = int'((state >>> 8) & 32'h7FFF_FFFF) % (index + 1);
      held = records[index];
      records[index] = records[other];
      records[other] = held;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int index = 0; index < 512; ) begin
      @(posedge clk);
      if (in_credit)
        credits++;
      if (credits > 0) begin
        in_valid <= 1'b1;
        in_data <= records[index];
        credits--;
        index++;
      end else begin
        in_valid <= 1'b0;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;

    wait (batch_cycle >= 0);
    wait (first_request >= 0);
    repeat (20) @(posedge clk);
    wait (sts_idle);
    repeat (4) @(posedge clk);
    $display("FIGURE buckets %0d segments %0d seed %0d sort_cycles %0d merge_cycles %0d releases %0d",
             BUCKETS, segments, seed, first_request - batch_cycle, last_release - first_request, releases);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR time-out");
    $finish;
  end

endmodule

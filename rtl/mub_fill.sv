// Partition ingress and batch fill.
//
// Records from the ingress hop wait in an eight-entry queue and move one a
// cycle into the open fill buffer, in arrival order, returning one credit each.
// While a record is written its first sort digit is counted, so the sort can
// start with a prefix sum. The batch closes at 512 records, after cfg_timeout
// cycles without a new record, or on a flush request.
module mub_fill #(
  parameter int BUCKETS = 64
) (
  input  logic                    clk,
  input  logic                    reset,

  // ingress hop
  input  logic                    in_valid,
  input  logic [63:0]             in_data,
  output logic                    in_credit,

  // batch control
  input  logic [15:0]             cfg_timeout,
  input  logic                    flush_request,
  input  logic                    fill_open,
  output logic                    batch_close,
  output logic [9:0]              batch_length,
  output logic                    queue_empty,

  // fill buffer writes
  output logic                    buffer_write,
  output logic [8:0]              buffer_addr,
  output logic [63:0]             buffer_data,

  // first digit counts
  output logic [BUCKETS-1:0][9:0] bucket_counts
);

  localparam int DIGIT_BITS = $clog2(BUCKETS);
  localparam logic [9:0] BATCH_RECORDS = 10'd512;

  // port registers
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [15:0] timeout_q;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    timeout_q <= cfg_timeout;
  end

  // input queue
  logic [7:0][63:0] queue_data;
  logic [7:0]       write_slot;
  logic [7:0]       read_slot;
  logic [63:0]      queue_head;
  logic [3:0]       queue_count;
  logic             open;
  logic [15:0]      idle_cycles;
  logic             pop;
  logic             close_now;

  assign close_now = open & (batch_length != 10'd0) & ((batch_length == BATCH_RECORDS) | (flush_request & queue_empty) | ((timeout_q != 16'd0) & (idle_cycles >= timeout_q)));
  assign pop = open & (queue_count != 4'd0) & (batch_length != BATCH_RECORDS) & ~close_now;
  assign queue_empty = (queue_count == 4'd0) & ~in_valid_q;

  // one-hot pointers keep the 64-bit read select shallow
  for (genvar entry = 0; entry < 8; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (in_valid_q & write_slot[entry])
        queue_data[entry] <= in_data_q;
    end
  end

  always_comb begin
    queue_head = 64'd0;
    for (int entry = 0; entry < 8; entry++)
      queue_head = queue_head | (queue_data[entry] & {64{read_slot[entry]}});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 8'd1;
      read_slot <= 8'd1;
      queue_count <= 4'd0;
    end else begin
      if (in_valid_q)
        write_slot <= {write_slot[6:0], write_slot[7]};
      if (pop)
        read_slot <= {read_slot[6:0], read_slot[7]};
      queue_count <= queue_count + {3'd0, in_valid_q} - {3'd0, pop};
    end
  end

  // batch state
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      batch_length <= 10'd0;
      idle_cycles <= 16'd0;
      batch_close <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      batch_close <= close_now;
      in_credit <= pop;
      if (fill_open) begin
        open <= 1'b1;
        batch_length <= 10'd0;
        idle_cycles <= 16'd0;
      end else if (close_now) begin
        open <= 1'b0;
      end else if (pop) begin
        batch_length <= batch_length + 10'd1;
        idle_cycles <= 16'd0;
      end else if (open & (batch_length != 10'd0) & (idle_cycles != 16'hFFFF)) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk) begin
    if (reset)
      buffer_write <= 1'b0;
    else
      buffer_write <= pop;
  end

  always_ff @(posedge clk) begin
    buffer_addr <= batch_length[8:0];
    buffer_data <= queue_head;
  end

  // first digit count
  logic [DIGIT_BITS-1:0] first_digit;

  assign first_digit = buffer_data[42 +: DIGIT_BITS];

  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_count
    always_ff @(posedge clk) begin
      if (fill_open)
        bucket_counts[bucket] <= 10'd0;
      else if (buffer_write & (first_digit == bucket[DIGIT_BITS-1:0]))
        bucket_counts[bucket] <= bucket_counts[bucket] + 10'd1;
    end
  end

  // Checks wait for the first reset, because the state before it is arbitrary.
  // The flag feeds only the assertions, so its initial value never reaches
  // a netlist.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // A reset counts once it has lasted six edges, because the five stages of
  // the reset pipeline can hold at most five random ones at power-up.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd6)
      checks_armed <= 1'b1;
  end

  // queue never overflows: the top holds at most eight credits
  assert property (@(posedge clk) disable iff (reset | ~checks_armed) ~in_valid_q | (queue_count != 4'd8) | pop);

endmodule

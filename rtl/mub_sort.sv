// Stable LSD radix sort of one batch by its 18-bit segment key.
//
// Each pass turns the bucket counts into start offsets with an exclusive
// prefix sum, one bucket a cycle, and then scatters the records from the
// source buffer to the destination buffer in source order, one a cycle. The
// counts of the next digit are taken during the scatter. The buffers swap
// roles after every pass, and the first pass starts from the counts that the
// fill took.
module mub_sort #(
  parameter int BUCKETS = 64
) (
  input  logic                    clk,
  input  logic                    reset,

  // batch control
  input  logic                    start,
  input  logic [9:0]              batch_length,
  input  logic [BUCKETS-1:0][9:0] fill_counts,
  output logic                    done,
  output logic                    swap,

  // source buffer reads
  output logic                    read_request,
  output logic [8:0]              read_addr,
  input  logic [63:0]             read_data,

  // destination buffer writes
  output logic                    write_request,
  output logic [8:0]              write_addr,
  output logic [63:0]             write_data
);

  localparam int DIGIT_BITS = $clog2(BUCKETS);
  localparam int PASSES = (18 + DIGIT_BITS - 1) / DIGIT_BITS;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int READ_LATENCY = 4;
  localparam int KEY_BITS = PASSES * DIGIT_BITS;

  logic                 prefixing;
  logic                 scattering;
  logic                 draining;
  logic [PASS_BITS-1:0] pass;
  logic [9:0]           length;
  logic [DIGIT_BITS:0]  prefix_steps;
  logic [9:0]           running_sum;
  logic [9:0]           reads_issued;
  logic [9:0]           records_written;
  logic                 reads_done;
  logic                 writes_done;

  logic [BUCKETS-1:0][9:0] offsets;
  logic [BUCKETS-1:0][9:0] next_counts;

  // read pipeline
  logic [READ_LATENCY-2:0] read_pending;
  logic [63:0]             record;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= '0;
    else
      read_pending <= {read_pending[READ_LATENCY-3:0], read_request};
  end

  always_ff @(posedge clk) begin
    record <= read_data;
  end

  // digit select, one register ahead of the scatter
  logic [KEY_BITS-1:0]   key;
  logic [DIGIT_BITS-1:0] digit;
  logic [DIGIT_BITS-1:0] next_digit;
  logic                  last_pass;
  logic [BUCKETS-1:0]    bucket_hot;
  logic [BUCKETS-1:0]    next_hot;

  assign key = KEY_BITS'(read_data[59:42]);
  assign last_pass = (pass == PASS_BITS'(PASSES - 1));

  always_comb begin
    digit = key[DIGIT_BITS-1:0];
    next_digit = key[DIGIT_BITS-1:0];
    for (int p = 0; p < PASSES; p++) begin
      if (pass == PASS_BITS'(p))
        digit = key[p*DIGIT_BITS +: DIGIT_BITS];
      if ((p < PASSES - 1) && (pass == PASS_BITS'(p)))
        next_digit = key[(p+1)*DIGIT_BITS +: DIGIT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUCKETS; i++) begin
      bucket_hot[i] <= (digit == DIGIT_BITS'(i));
      next_hot[i] <= (next_digit == DIGIT_BITS'(i)) & ~last_pass;
    end
  end

  // offsets
  logic       load_fill;
  logic       load_next;
  logic       prefix_step;
  logic       scatter_step;
  logic [9:0] selected_offset;

  assign load_fill = start;
  assign prefix_step = prefixing;

  // The scatter step and the load of the next counts fan out to every bucket,
  // so both come straight from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      scatter_step <= 1'b0;
      load_next <= 1'b0;
    end else begin
      scatter_step <= scattering & read_pending[READ_LATENCY-2];
      load_next <= scattering & writes_done & ~last_pass;
    end
  end

  // One-hot select keeps the fanout of each select bit at one bucket. A bucket
  // is read and incremented in the same cycle, so back-to-back records of one
  // bucket see each other's increment without a bypass.
  always_comb begin
    selected_offset = 10'd0;
    for (int i = 0; i < BUCKETS; i++)
      selected_offset = selected_offset | (offsets[i] & {10{bucket_hot[i]}});
  end

  // The prefix sum rotates the offsets down by one bucket a cycle, so after
  // BUCKETS steps every bucket holds the sum of the counts below it without a
  // bucket select in the adder path.
  for (genvar i = 0; i < BUCKETS; i++) begin : g_bucket
    logic [9:0] rotate_in;

    if (i == BUCKETS - 1) begin : g_last
      assign rotate_in = running_sum;
    end else begin : g_inner
      assign rotate_in = offsets[i+1];
    end

    always_ff @(posedge clk) begin
      if (load_fill)
        offsets[i] <= fill_counts[i];
      else if (load_next)
        offsets[i] <= next_counts[i];
      else if (prefix_step)
        offsets[i] <= rotate_in;
      else if (scatter_step & bucket_hot[i])
        offsets[i] <= offsets[i] + 10'd1;
    end

    always_ff @(posedge clk) begin
      if (prefix_step)
        next_counts[i] <= 10'd0;
      else if (scatter_step & next_hot[i])
        next_counts[i] <= next_counts[i] + 10'd1;
    end
  end

  // pass sequence
  assign reads_done = (reads_issued == length);
  assign writes_done = (records_written == length);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefixing <= 1'b0;
      scattering <= 1'b0;
      draining <= 1'b0;
      pass <= '0;
      done <= 1'b0;
      swap <= 1'b0;
    end else begin
      done <= 1'b0;
      swap <= 1'b0;
      draining <= scattering & writes_done;
      if (scattering & writes_done)
        scattering <= 1'b0;
      else if (prefixing & (prefix_steps == (DIGIT_BITS+1)'(BUCKETS - 1)))
        scattering <= 1'b1;
      if (start) begin
        prefixing <= 1'b1;
        pass <= '0;
      end else if (prefixing & (prefix_steps == (DIGIT_BITS+1)'(BUCKETS - 1))) begin
        prefixing <= 1'b0;
      end else if (draining & last_pass) begin
        done <= 1'b1;
      end else if (draining) begin
        prefixing <= 1'b1;
        swap <= 1'b1;
        pass <= pass + PASS_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      length <= batch_length;
  end

  // prefix sum
  always_ff @(posedge clk) begin
    if (~prefixing) begin
      prefix_steps <= '0;
      running_sum <= 10'd0;
    end else begin
      prefix_steps <= prefix_steps + (DIGIT_BITS+1)'(1);
      running_sum <= running_sum + offsets[0];
    end
  end

  // source reads
  always_ff @(posedge clk) begin
    if (reset)
      read_request <= 1'b0;
    else
      read_request <= scattering & ~reads_done;
  end

  always_ff @(posedge clk) begin
    if (~scattering)
      reads_issued <= 10'd0;
    else if (~reads_done)
      reads_issued <= reads_issued + 10'd1;
  end

  always_ff @(posedge clk) begin
    read_addr <= reads_issued[8:0];
  end

  // scatter writes
  always_ff @(posedge clk) begin
    if (reset)
      write_request <= 1'b0;
    else
      write_request <= scatter_step;
  end

  always_ff @(posedge clk) begin
    write_addr <= selected_offset[8:0];
    write_data <= record;
  end

  always_ff @(posedge clk) begin
    if (prefixing)
      records_written <= 10'd0;
    else if (scatter_step)
      records_written <= records_written + 10'd1;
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

  // the control starts an idle sort only, and offsets stay inside the batch
  assert property (@(posedge clk) disable iff (reset | ~checks_armed) ~start | ~(prefixing | scattering | draining));
  assert property (@(posedge clk) disable iff (reset | ~checks_armed) ~scatter_step | (selected_offset < length));

endmodule

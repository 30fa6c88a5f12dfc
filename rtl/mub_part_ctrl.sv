// Batch hand-off between fill, sort and merge, and partition status.
//
// A closed batch moves to the sort once the sort is idle, and a sorted batch
// moves to the merge once the merge is idle. Each move is a command to the
// buffer roles, and we issue at most one command every other cycle so that
// the free-buffer flag seen here has already taken the last command in.
module mub_part_ctrl (
  input  logic       clk,
  input  logic       reset,

  // flush and status ports
  input  logic       cfg_flush,
  output logic       sts_flushed,
  output logic       sts_idle,
  output logic       sts_batch,

  // fill
  input  logic       batch_close,
  input  logic [9:0] fill_length,
  input  logic       queue_empty,
  output logic       fill_open,
  output logic       flush_request,

  // sort
  output logic       sort_start,
  output logic [9:0] sort_length,
  input  logic       sort_done,

  // merge
  output logic       merge_start,
  output logic [9:0] merge_length,
  input  logic       merge_done,
  output logic       merge_free,

  // buffers
  input  logic       buffer_free
);

  typedef enum logic [1:0] {
    FILL_NONE,
    FILL_OPEN,
    FILL_CLOSED
  } fill_state_t;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_BUSY,
    STAGE_DONE
  } stage_state_t;

  fill_state_t  fill_state;
  stage_state_t sort_state;
  stage_state_t merge_state;
  logic         command_sent;

  // flush level
  always_ff @(posedge clk) begin
    if (reset)
      flush_request <= 1'b0;
    else
      flush_request <= cfg_flush;
  end

  // commands, in order of priority
  logic issue_merge_free;
  logic issue_merge_start;
  logic issue_sort_start;
  logic issue_fill_open;

  assign issue_merge_free = ~command_sent & (merge_state == STAGE_DONE);
  assign issue_merge_start = ~command_sent & ~issue_merge_free & (sort_state == STAGE_DONE) & (merge_state == STAGE_IDLE);
  assign issue_sort_start = ~command_sent & ~issue_merge_free & ~issue_merge_start & (fill_state == FILL_CLOSED) & (sort_state == STAGE_IDLE) & buffer_free;
  assign issue_fill_open = ~command_sent & ~issue_merge_free & ~issue_merge_start & ~issue_sort_start & (fill_state == FILL_NONE) & buffer_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_free <= 1'b0;
      merge_start <= 1'b0;
      sort_start <= 1'b0;
      fill_open <= 1'b0;
    end else begin
      merge_free <= issue_merge_free;
      merge_start <= issue_merge_start;
      sort_start <= issue_sort_start;
      fill_open <= issue_fill_open;
    end
  end

  assign command_sent = merge_free | merge_start | sort_start | fill_open;

  // stage states
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_NONE;
      sort_state <= STAGE_IDLE;
      merge_state <= STAGE_IDLE;
    end else begin
      if (issue_fill_open)
        fill_state <= FILL_OPEN;
      else if (issue_sort_start)
        fill_state <= FILL_NONE;
      else if (batch_close)
        fill_state <= FILL_CLOSED;

      if (issue_sort_start)
        sort_state <= STAGE_BUSY;
      else if (issue_merge_start)
        sort_state <= STAGE_IDLE;
      else if (sort_done)
        sort_state <= STAGE_DONE;

      if (issue_merge_start)
        merge_state <= STAGE_BUSY;
      else if (issue_merge_free)
        merge_state <= STAGE_IDLE;
      else if (merge_done)
        merge_state <= STAGE_DONE;
    end
  end

  // batch lengths
  always_ff @(posedge clk) begin
    if (issue_sort_start)
      sort_length <= fill_length;
    if (issue_merge_start)
      merge_length <= sort_length;
  end

  // status
  logic records_held;
  logic all_merged;

  assign records_held = ~queue_empty | (fill_state == FILL_CLOSED) | ((fill_state == FILL_OPEN) & (fill_length != 10'd0)) | (sort_state != STAGE_IDLE) | (merge_state != STAGE_IDLE);
  assign all_merged = ~records_held & ~command_sent & ~batch_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_flushed <= 1'b0;
      sts_idle <= 1'b0;
      sts_batch <= 1'b0;
    end else begin
      sts_flushed <= flush_request & (sts_flushed | all_merged);
      sts_idle <= all_merged;
      sts_batch <= batch_close;
    end
  end

endmodule

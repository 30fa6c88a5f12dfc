// Read-merge-write of a sorted batch into the cached map pages.
//
// Records leave the merge buffer in segment order through a short queue into
// a head register. For each segment we request the page, and every record then
// either combines into the in-flight slot that holds its word or opens a slot
// and reads the word. A word is written at the edge after its read data
// arrives, with the pending lanes laid over it, and the page is released with
// its last write at the earliest.
module mub_merge (
  input  logic         clk,
  input  logic         reset,

  // batch control
  input  logic         start,
  input  logic [9:0]   batch_length,
  output logic         done,

  // merge buffer reads
  output logic         read_request,
  output logic [8:0]   read_addr,
  input  logic [63:0]  read_data,

  // page
  output logic         pg_req,
  output logic [17:0]  pg_seg,
  input  logic         pg_gnt,
  output logic         pg_rel,
  output logic         pg_dirty,

  // word
  output logic         mem_req,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic         mem_rvalid,
  input  logic [127:0] mem_rdata
);

  localparam int SLOTS = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int READ_LATENCY = 4;
  localparam int RETURN_EDGES = 6;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic        first;
    logic [17:0] segment;
    logic [7:0]  word;
    logic [1:0]  lane;
    logic [31:0] value;
  } entry_t;

  // port registers
  logic         gnt_q;
  logic         rvalid_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      gnt_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      gnt_q <= pg_gnt;
      rvalid_q <= mem_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= mem_rdata;
  end

  // batch reads
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_GRANT,
    MERGE,
    FINISH
  } phase_t;

  phase_t                  phase;
  logic [9:0]              length;
  logic [9:0]              reads_issued;
  logic [9:0]              records_taken;
  logic [READ_LATENCY-2:0] read_pending;
  logic [2:0]              outstanding;
  logic                    issue_read;
  logic                    arrive;

  assign issue_read = (phase != IDLE) & (phase != FINISH) & (reads_issued != length) & (outstanding != 3'(QUEUE_DEPTH));
  assign arrive = read_pending[READ_LATENCY-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      read_pending <= '0;
    end else begin
      read_request <= issue_read;
      read_pending <= {read_pending[READ_LATENCY-3:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      reads_issued <= 10'd0;
    else if (issue_read)
      reads_issued <= reads_issued + 10'd1;
  end

  always_ff @(posedge clk) begin
    read_addr <= reads_issued[8:0];
  end

  // record queue and head register
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               queue_count;
  entry_t                   incoming;
  entry_t                   head;
  logic                     first_of_batch;
  logic [17:0]              last_segment;
  logic                     head_valid;
  logic                     consumed;
  logic                     head_take;
  logic                     queue_pop;
  logic                     bypass;

  // parity was checked at ingress, and the reserved bits carry nothing
  logic unused_record_bits;

  assign unused_record_bits = ^{read_data[63], read_data[61:60]};
  assign incoming.first = first_of_batch | (read_data[59:42] != last_segment);
  assign incoming.segment = read_data[59:42];
  assign incoming.word = read_data[41:34];
  assign incoming.lane = read_data[33:32];
  assign incoming.value = read_data[62] ? read_data[31:0] : 32'hFFFF_FFFF;

  assign head_take = consumed | ~head_valid;
  assign queue_pop = head_take & (queue_count != 3'd0);
  assign bypass = head_take & (queue_count == 3'd0) & arrive;

  always_ff @(posedge clk) begin
    if (arrive & ~bypass)
      queue[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      head <= queue[read_pointer];
    else if (bypass)
      head <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      head_valid <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, arrive & ~bypass};
      read_pointer <= read_pointer + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, arrive & ~bypass} - {2'd0, queue_pop};
      if (head_take)
        head_valid <= queue_pop | bypass;
      outstanding <= outstanding + {2'd0, issue_read} - {2'd0, queue_pop | bypass};
    end
  end

  // Records arrive sorted, so each one is marked as it arrives when its
  // segment differs from the record before it. This keeps the segment compare
  // off the combine path. A marked head belongs to the next page until that
  // page has been requested.
  logic head_requested;

  always_ff @(posedge clk) begin
    if (start)
      first_of_batch <= 1'b1;
    else if (arrive)
      first_of_batch <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (arrive)
      last_segment <= incoming.segment;
  end

  always_ff @(posedge clk) begin
    if (phase == REQUEST)
      head_requested <= 1'b1;
    else if (queue_pop | bypass)
      head_requested <= 1'b0;
  end

  // in-flight slots
  logic [SLOTS-1:0]                       slot_busy;
  logic [SLOTS-1:0][7:0]                  slot_word;
  logic [SLOTS-1:0][3:0]                  slot_mask;
  logic [SLOTS-1:0][3:0][31:0]            slot_data;
  logic [RETURN_EDGES-1:0][SLOT_BITS-1:0] read_slot;
  logic [SLOTS-1:0]                       return_hot;
  logic                                   returning;

  // head record against the slots
  logic                 in_page;
  logic [SLOTS-1:0]     word_match;
  logic [SLOTS-1:0]     hit;
  logic [SLOTS-1:0]     free_slot;
  logic [SLOT_BITS-1:0] free_index;
  logic                 same_word;
  logic                 combine;
  logic                 allocate;
  logic [3:0]           head_lane_hot;

  assign in_page = (phase == MERGE) & head_valid & (~head.first | head_requested);
  assign head_lane_hot = 4'b0001 << head.lane;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      word_match[s] = slot_busy[s] & (slot_word[s] == head.word);
      hit[s] = word_match[s] & ~(returning & return_hot[s]);
    end
  end

  // lowest free slot
  always_comb begin
    free_slot = '0;
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (~slot_busy[s]) begin
        free_slot = '0;
        free_slot[s] = 1'b1;
        free_index = SLOT_BITS'(s);
      end
    end
  end

  // A record whose word returns in this cycle waits one cycle and reads again,
  // because its lane would miss the write data formed this cycle.
  assign same_word = |word_match;
  assign combine = in_page & (|hit);
  assign allocate = in_page & ~same_word & (|free_slot) & ~returning;
  assign consumed = combine | allocate;

  // The port returns no tag, so the slot of each read rides along a delay line
  // that matches the six edges from mem_req to the mem read data register. The
  // last stage is one-hot to keep the decode off the combine path.
  always_ff @(posedge clk) begin
    read_slot[0] <= free_index;
    for (int stage = 1; stage < RETURN_EDGES; stage++)
      read_slot[stage] <= read_slot[stage-1];
    for (int slot = 0; slot < SLOTS; slot++)
      return_hot[slot] <= (read_slot[RETURN_EDGES-1] == SLOT_BITS'(slot));
  end

  assign returning = rvalid_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset)
        slot_busy[s] <= 1'b0;
      else if (allocate & free_slot[s])
        slot_busy[s] <= 1'b1;
      else if (returning & return_hot[s])
        slot_busy[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (allocate & free_slot[s]) begin
        slot_word[s] <= head.word;
        slot_mask[s] <= head_lane_hot;
      end else if (combine & hit[s]) begin
        slot_mask[s] <= slot_mask[s] | head_lane_hot;
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (consumed & (hit[s] | (allocate & free_slot[s])) & head_lane_hot[lane])
          slot_data[s][lane] <= head.value;
      end
    end
  end

  // word requests: a returned word's write first, else the head record's read
  logic [3:0]       return_mask;
  logic [3:0][31:0] return_lanes;
  logic [7:0]       return_word;
  logic [127:0]     merged;

  always_comb begin
    return_mask = '0;
    return_lanes = '0;
    return_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      return_mask = return_mask | (slot_mask[slot] & {4{return_hot[slot]}});
      return_lanes = return_lanes | (slot_data[slot] & {128{return_hot[slot]}});
      return_word = return_word | (slot_word[slot] & {8{return_hot[slot]}});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_merged
    assign merged[32*lane +: 32] = return_mask[lane] ? return_lanes[lane] : rdata_q[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_req <= returning | allocate;
      mem_we <= returning;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= returning ? return_word : head.word;
    mem_wdata <= merged;
  end

  // page sequence
  logic segment_done;
  logic table_drained;
  logic wrote;

  assign segment_done = (phase == MERGE) & ~consumed & ((records_taken == length) | (head_valid & ~in_page));
  assign table_drained = (slot_busy & ~({SLOTS{returning}} & return_hot)) == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      pg_req <= 1'b0;
      pg_rel <= 1'b0;
      done <= 1'b0;
    end else begin
      pg_rel <= 1'b0;
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start)
            phase <= REQUEST;
        end
        REQUEST: begin
          if (head_valid) begin
            pg_req <= 1'b1;
            phase <= WAIT_GRANT;
          end
        end
        WAIT_GRANT: begin
          if (gnt_q) begin
            pg_req <= 1'b0;
            phase <= MERGE;
          end
        end
        MERGE: begin
          if (segment_done & table_drained) begin
            pg_rel <= 1'b1;
            if (records_taken == length)
              phase <= FINISH;
            else
              phase <= REQUEST;
          end
        end
        FINISH: begin
          done <= 1'b1;
          phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == REQUEST)
      pg_seg <= head.segment;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length <= batch_length;
      records_taken <= 10'd0;
    end else if (consumed) begin
      records_taken <= records_taken + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (phase == REQUEST))
      wrote <= 1'b0;
    else if (returning)
      wrote <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pg_dirty <= 1'b0;
    else
      pg_dirty <= wrote | returning;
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

  // reads return only to busy slots, and words leave only while a page is owned
  assert property (@(posedge clk) disable iff (reset | ~checks_armed) ~returning | (|(slot_busy & return_hot)));
  assert property (@(posedge clk) disable iff (reset | ~checks_armed) ~mem_req | (phase == MERGE) | pg_rel);

endmodule

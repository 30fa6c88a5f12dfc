// Page cache tags, grant and release, miss and flush sequencing
module mub_cache (
  input  logic               clk,
  input  logic               rst,

  // NW page port, from and to the partition's pg_* pins
  input  logic               nw_pg_req,
  input  logic [17:0]        nw_pg_seg,
  output logic               nw_pg_gnt,
  input  logic               nw_pg_rel,
  input  logic               nw_pg_dirty,

  // NE page port
  input  logic               ne_pg_req,
  input  logic [17:0]        ne_pg_seg,
  output logic               ne_pg_gnt,
  input  logic               ne_pg_rel,
  input  logic               ne_pg_dirty,

  // SW page port
  input  logic               sw_pg_req,
  input  logic [17:0]        sw_pg_seg,
  output logic               sw_pg_gnt,
  input  logic               sw_pg_rel,
  input  logic               sw_pg_dirty,

  // SE page port
  input  logic               se_pg_req,
  input  logic [17:0]        se_pg_seg,
  output logic               se_pg_gnt,
  input  logic               se_pg_rel,
  input  logic               se_pg_dirty,

  // Bank owners to mub_xbar, one-hot per bank: bit 0 NW, 1 NE, 2 SW, 3 SE,
  // 4 engine, all zero for none
  output logic [7:0][4:0]    bank_owner,

  // Fetch commands to mub_axi
  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [2:0]         fetch_bank,
  output logic [17:0]        fetch_seg,
  input  logic               fetch_done,

  // Write-back commands to mub_axi
  output logic               wb_valid,
  input  logic               wb_ready,
  output logic [2:0]         wb_bank,
  output logic [17:0]        wb_seg,
  input  logic               wb_read_done,
  input  logic               wb_done,

  // AXI error seen, no new commands
  input  logic               err_halt,

  // Flush barrier
  input  logic               flush_start,
  input  logic               ingress_drained,
  output logic               flush_busy,
  output logic               flush_done,
  output logic               nw_cfg_flush,
  output logic               ne_cfg_flush,
  output logic               sw_cfg_flush,
  output logic               se_cfg_flush,
  input  logic               nw_sts_flushed,
  input  logic               ne_sts_flushed,
  input  logic               sw_sts_flushed,
  input  logic               se_sts_flushed,

  // Status and counter events
  output logic               pages_dirty,
  output logic               evt_hit

);

  localparam int PARTS  = 4;
  localparam int BANKS  = 8;
  localparam int OWNERS = 5;
  localparam int ENGINE = 4;

  localparam logic [OWNERS-1:0] OWNER_ENGINE = OWNERS'(1) << ENGINE;

  // Corridor registers of the page ports, 0 NW, 1 NE, 2 SW, 3 SE
  logic [PARTS-1:0] req_q;
  logic [17:0]      seg_q [PARTS];
  logic [PARTS-1:0] rel_q;
  logic [PARTS-1:0] rel_dirty_q;
  logic [PARTS-1:0] flushed_q;
  logic [PARTS-1:0] gnt_q;
  logic [PARTS-1:0] cfg_flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q     <= '0;
      rel_q     <= '0;
      flushed_q <= '0;
    end else begin
      req_q     <= {se_pg_req, sw_pg_req, ne_pg_req, nw_pg_req};
      rel_q     <= {se_pg_rel, sw_pg_rel, ne_pg_rel, nw_pg_rel};
      flushed_q <= {se_sts_flushed, sw_sts_flushed, ne_sts_flushed, nw_sts_flushed};
    end
  end

  always_ff @(posedge clk) begin
    seg_q[0]    <= nw_pg_seg;
    seg_q[1]    <= ne_pg_seg;
    seg_q[2]    <= sw_pg_seg;
    seg_q[3]    <= se_pg_seg;
    rel_dirty_q <= {se_pg_dirty, sw_pg_dirty, ne_pg_dirty, nw_pg_dirty};
  end

  assign nw_pg_gnt = gnt_q[0];
  assign ne_pg_gnt = gnt_q[1];
  assign sw_pg_gnt = gnt_q[2];
  assign se_pg_gnt = gnt_q[3];

  assign nw_cfg_flush = cfg_flush_q[0];
  assign ne_cfg_flush = cfg_flush_q[1];
  assign sw_cfg_flush = cfg_flush_q[2];
  assign se_cfg_flush = cfg_flush_q[3];

  // Tags
  logic [BANKS-1:0]  valid_q;
  logic [17:0]       tag_q   [BANKS];
  logic [BANKS-1:0]  dirty_q;
  logic [OWNERS-1:0] owner_q [BANKS];
  logic [2:0]        rank_q  [BANKS];
  logic [BANKS-1:0]  idle;

  for (genvar b = 0; b < BANKS; b++) begin : g_owner
    assign bank_owner[b] = owner_q[b];
    assign idle[b]       = (owner_q[b] == '0);
  end

  // Partitions as clients: waiting for a fetch, or holding a grant
  logic [PARTS-1:0] client_miss_q;
  logic [PARTS-1:0] client_granted_q;
  logic [2:0]       client_bank_q [PARTS];
  logic [2:0]       misses_open;

  always_comb begin
    misses_open = '0;
    for (int p = 0; p < PARTS; p++)
      misses_open = misses_open + {2'd0, client_miss_q[p]};
  end

  // Flush candidate: a dirty page that nobody owns
  logic [BANKS-1:0] flush_candidate;
  logic [2:0]       flush_bank_d;

  assign flush_candidate = valid_q & dirty_q & idle;

  always_comb begin
    flush_bank_d = '0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (flush_candidate[b])
        flush_bank_d = 3'(b);
  end

  // Sequencer state
  localparam logic [1:0] S_SELECT  = 2'd0;
  localparam logic [1:0] S_COMPARE = 2'd1;
  localparam logic [1:0] S_ACT     = 2'd2;
  localparam logic [1:0] S_FLUSH   = 2'd3;

  localparam logic [2:0] F_IDLE      = 3'd0;
  localparam logic [2:0] F_DRAIN     = 3'd1;
  localparam logic [2:0] F_PARTS     = 3'd2;
  localparam logic [2:0] F_WRITEBACK = 3'd3;
  localparam logic [2:0] F_END       = 3'd4;

  logic [1:0]       state_q;
  logic [2:0]       flush_state_q;
  logic [1:0]       turn_q;
  logic [2:0]       flush_bank_q;
  logic [BANKS-1:0] flush_onehot_q;
  logic [1:0]       look_part_q;
  logic [PARTS-1:0] look_onehot_q;
  logic [17:0]      look_seg_q;
  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0] victim_q;
  logic             hit_idle_q;
  logic             victim_dirty_q;
  logic             miss_room_q;

  // Tag compare
  logic [BANKS-1:0] hit_d;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      hit_d[b] = valid_q[b] && (tag_q[b] == look_seg_q);
  end

  // Round-robin pick among waiting partitions
  logic [PARTS-1:0] waiting;
  logic             pick_valid;
  logic [1:0]       pick_part;

  assign waiting = req_q & ~client_miss_q & ~client_granted_q & ~rel_q;

  always_comb begin
    pick_valid = 1'b0;
    pick_part  = turn_q;
    for (int i = PARTS - 1; i >= 0; i--) begin
      if (waiting[turn_q + 2'(i)]) begin
        pick_valid = 1'b1;
        pick_part  = turn_q + 2'(i);
      end
    end
  end

  // Hit and victim as indices
  logic [2:0] hit_bank;
  logic [2:0] victim_bank;

  always_comb begin
    hit_bank    = '0;
    victim_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (hit_q[b])
        hit_bank = 3'(b);
      if (victim_q[b])
        victim_bank = 3'(b);
    end
  end

  // Engine channels as seen from here
  logic             fetch_valid_q;
  logic [2:0]       fetch_bank_q;
  logic [17:0]      fetch_seg_q;
  logic [BANKS-1:0] fetch_onehot_q;
  logic [PARTS-1:0] fetch_part_onehot_q;
  logic             fetch_busy_q;
  logic             wb_valid_q;
  logic [2:0]       wb_bank_q;
  logic [BANKS-1:0] wb_onehot_q;
  logic [17:0]      wb_seg_q;
  logic             wb_busy_q;
  logic             wb_reading_q;
  logic             wb_flush_q;

  assign fetch_valid = fetch_valid_q;
  assign fetch_bank  = fetch_bank_q;
  assign fetch_seg   = fetch_seg_q;
  assign wb_valid    = wb_valid_q;
  assign wb_bank     = wb_bank_q;
  assign wb_seg      = wb_seg_q;

  // Victim: the idle bank with the lowest key, invalid banks first, then by
  // LRU rank. Ranks are a permutation of 0 to 7, so keys never tie. While a
  // write-back is open only clean banks qualify, so a miss does not wait for
  // its B when a clean bank is free.
  logic [BANKS-1:0] victim_pool;
  logic [BANKS-1:0] victim_d;
  logic [3:0]       victim_key [BANKS];

  assign victim_pool = idle & ~(dirty_q & {BANKS{wb_busy_q}});

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      victim_key[b] = {valid_q[b], rank_q[b]};
    for (int b = 0; b < BANKS; b++) begin
      victim_d[b] = victim_pool[b];
      for (int c = 0; c < BANKS; c++)
        if (c != b && victim_pool[c] && victim_key[c] < victim_key[b])
          victim_d[b] = 1'b0;
    end
  end

  // Fetch pick: a miss whose victim is read out and whose segment has no
  // write-back waiting for its B response. Eligibility is registered, and
  // only the miss flag is taken live, because a waiting miss can only gain
  // eligibility while it waits.
  logic [PARTS-1:0] fetch_eligible_q;
  logic [PARTS-1:0] fetch_ready_parts;
  logic             fetch_pick_valid;
  logic [1:0]       fetch_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_eligible_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++)
        fetch_eligible_q[p] <= client_miss_q[p]
                             & ~(wb_reading_q & (wb_bank_q == client_bank_q[p]))
                             & ~(wb_busy_q & (wb_seg_q == seg_q[p]));
    end
  end

  assign fetch_ready_parts = fetch_eligible_q & client_miss_q;

  always_comb begin
    fetch_pick_valid = 1'b0;
    fetch_pick       = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (fetch_ready_parts[p]) begin
        fetch_pick_valid = 1'b1;
        fetch_pick       = 2'(p);
      end
    end
  end

  // Decisions of this cycle
  logic       hit_grant;
  logic       miss_claim;
  logic       claim_dirty;
  logic       flush_start_pick;
  logic       flush_issue;
  logic       fetch_issue;
  logic       touch;
  logic [2:0] touch_bank;

  assign hit_grant        = (state_q == S_ACT) && (hit_q != '0) && hit_idle_q && !fetch_done;
  assign claim_dirty      = victim_dirty_q;
  assign miss_claim       = (state_q == S_ACT) && (hit_q == '0) && (victim_q != '0)
                          && miss_room_q && !err_halt && !(claim_dirty && wb_busy_q);
  assign flush_start_pick = (state_q == S_SELECT) && (flush_state_q == F_WRITEBACK)
                          && (flush_candidate != '0) && !wb_busy_q;
  assign flush_issue      = (state_q == S_FLUSH) && !err_halt;
  assign fetch_issue      = !fetch_busy_q && fetch_pick_valid && !err_halt;
  assign touch            = fetch_done || hit_grant;
  assign touch_bank       = fetch_done ? fetch_bank_q : hit_bank;

  // The LRU update lags the grant by one cycle to keep it off the grant
  // path. A bank that was just granted is owned, so it cannot be a victim
  // before its rank is updated.
  logic       touch_q;
  logic [2:0] touch_bank_q;

  always_ff @(posedge clk) begin
    if (rst)
      touch_q <= 1'b0;
    else
      touch_q <= touch;
  end

  always_ff @(posedge clk) begin
    touch_bank_q <= touch_bank;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= S_SELECT;
      turn_q         <= '0;
      look_part_q    <= '0;
      look_onehot_q  <= '0;
      flush_bank_q   <= '0;
      flush_onehot_q <= '0;
      hit_q          <= '0;
      victim_q       <= '0;
      hit_idle_q     <= 1'b0;
      victim_dirty_q <= 1'b0;
      miss_room_q    <= 1'b0;
    end else begin
      case (state_q)
        S_SELECT: begin
          if (flush_start_pick) begin
            flush_bank_q   <= flush_bank_d;
            flush_onehot_q <= BANKS'(1) << flush_bank_d;
            state_q        <= S_FLUSH;
          end else if (pick_valid) begin
            look_part_q   <= pick_part;
            look_onehot_q <= PARTS'(1) << pick_part;
            state_q       <= S_COMPARE;
          end
        end
        S_COMPARE: begin
          hit_q          <= hit_d;
          victim_q       <= victim_d;
          hit_idle_q     <= ((hit_d & idle) != '0);
          victim_dirty_q <= ((victim_d & dirty_q) != '0);
          miss_room_q    <= (misses_open < 3'd2);
          state_q        <= S_ACT;
        end
        S_ACT: begin
          turn_q  <= look_part_q + 2'd1;
          state_q <= S_SELECT;
        end
        default: begin
          state_q <= S_SELECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_SELECT)
      look_seg_q <= seg_q[pick_part];
  end

  // Tags and owners. Every update is decoded from a one-hot bank mask, and a
  // release finds its bank through the owner bits.
  logic [BANKS-1:0] release_mask;
  logic [BANKS-1:0] release_dirty_mask;

  for (genvar b = 0; b < BANKS; b++) begin : g_release
    assign release_mask[b]       = (owner_q[b][PARTS-1:0] & rel_q & client_granted_q) != '0;
    assign release_dirty_mask[b] = (owner_q[b][PARTS-1:0] & rel_q & client_granted_q & rel_dirty_q) != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      dirty_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        owner_q[b] <= '0;
        rank_q[b]  <= 3'(b);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (release_mask[b])
          owner_q[b] <= '0;
        if (release_dirty_mask[b])
          dirty_q[b] <= 1'b1;

        if (hit_grant && hit_q[b])
          owner_q[b] <= {1'b0, look_onehot_q};

        if (miss_claim && victim_q[b]) begin
          valid_q[b] <= 1'b0;
          dirty_q[b] <= 1'b0;
          owner_q[b] <= OWNER_ENGINE;
        end

        // a flushed page stays valid
        if (flush_issue && flush_onehot_q[b]) begin
          dirty_q[b] <= 1'b0;
          owner_q[b] <= OWNER_ENGINE;
        end

        if (wb_read_done && wb_flush_q && wb_onehot_q[b])
          owner_q[b] <= '0;

        // a fetched page is granted at once
        if (fetch_done && fetch_onehot_q[b]) begin
          valid_q[b] <= 1'b1;
          owner_q[b] <= {1'b0, fetch_part_onehot_q};
        end
      end

      // LRU
      if (touch_q) begin
        for (int b = 0; b < BANKS; b++) begin
          if (3'(b) == touch_bank_q)
            rank_q[b] <= 3'd7;
          else if (rank_q[b] > rank_q[touch_bank_q])
            rank_q[b] <= rank_q[b] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (fetch_done && fetch_onehot_q[b])
        tag_q[b] <= fetch_seg_q;
  end

  // Clients and grants
  always_ff @(posedge clk) begin
    if (rst) begin
      client_miss_q    <= '0;
      client_granted_q <= '0;
      gnt_q            <= '0;
      for (int p = 0; p < PARTS; p++)
        client_bank_q[p] <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        gnt_q[p] <= 1'b0;

        if (rel_q[p] && client_granted_q[p])
          client_granted_q[p] <= 1'b0;

        if (hit_grant && look_onehot_q[p]) begin
          client_granted_q[p] <= 1'b1;
          client_bank_q[p]    <= hit_bank;
          gnt_q[p]            <= 1'b1;
        end

        if (miss_claim && look_onehot_q[p]) begin
          client_miss_q[p] <= 1'b1;
          client_bank_q[p] <= victim_bank;
        end

        if (fetch_done && fetch_part_onehot_q[p]) begin
          client_miss_q[p]    <= 1'b0;
          client_granted_q[p] <= 1'b1;
          gnt_q[p]            <= 1'b1;
        end
      end
    end
  end

  // Write-back channel
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q   <= 1'b0;
      wb_busy_q    <= 1'b0;
      wb_reading_q <= 1'b0;
      wb_flush_q   <= 1'b0;
      wb_bank_q    <= '0;
      wb_onehot_q  <= '0;
      wb_seg_q     <= '0;
    end else begin
      if (wb_valid_q && wb_ready)
        wb_valid_q <= 1'b0;
      if (wb_read_done)
        wb_reading_q <= 1'b0;
      if (wb_done)
        wb_busy_q <= 1'b0;
      if ((miss_claim && claim_dirty) || flush_issue) begin
        wb_valid_q   <= 1'b1;
        wb_busy_q    <= 1'b1;
        wb_reading_q <= 1'b1;
        wb_flush_q   <= flush_issue;
        wb_bank_q    <= flush_issue ? flush_bank_q : victim_bank;
        wb_onehot_q  <= flush_issue ? flush_onehot_q : victim_q;
        wb_seg_q     <= flush_issue ? tag_q[flush_bank_q] : tag_q[victim_bank];
      end
    end
  end

  // Fetch channel
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q       <= 1'b0;
      fetch_busy_q        <= 1'b0;
      fetch_bank_q        <= '0;
      fetch_seg_q         <= '0;
      fetch_onehot_q      <= '0;
      fetch_part_onehot_q <= '0;
    end else begin
      if (fetch_valid_q && fetch_ready)
        fetch_valid_q <= 1'b0;
      if (fetch_done)
        fetch_busy_q <= 1'b0;
      if (fetch_issue) begin
        fetch_valid_q       <= 1'b1;
        fetch_busy_q        <= 1'b1;
        fetch_bank_q        <= client_bank_q[fetch_pick];
        fetch_seg_q         <= seg_q[fetch_pick];
        fetch_onehot_q      <= BANKS'(1) << client_bank_q[fetch_pick];
        fetch_part_onehot_q <= PARTS'(1) << fetch_pick;
      end
    end
  end

  // Flush barrier
  logic flush_busy_q;
  logic flush_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state_q <= F_IDLE;
      flush_busy_q  <= 1'b0;
      flush_done_q  <= 1'b0;
      cfg_flush_q   <= '0;
    end else begin
      flush_done_q <= 1'b0;
      case (flush_state_q)
        F_IDLE: begin
          if (flush_start) begin
            flush_busy_q  <= 1'b1;
            flush_state_q <= F_DRAIN;
          end
        end
        F_DRAIN: begin
          if (ingress_drained) begin
            cfg_flush_q   <= '1;
            flush_state_q <= F_PARTS;
          end
        end
        F_PARTS: begin
          if (flushed_q == '1)
            flush_state_q <= F_WRITEBACK;
        end
        F_WRITEBACK: begin
          if (dirty_q == '0 && !wb_busy_q && !flush_issue) begin
            cfg_flush_q   <= '0;
            flush_state_q <= F_END;
          end
        end
        default: begin
          if (flushed_q == '0) begin
            flush_busy_q  <= 1'b0;
            flush_done_q  <= 1'b1;
            flush_state_q <= F_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_busy_q;
  assign flush_done = flush_done_q;

  // Status and events
  logic pages_dirty_q;
  logic hit_event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pages_dirty_q <= 1'b0;
      hit_event_q   <= 1'b0;
    end else begin
      pages_dirty_q <= (dirty_q != '0);
      hit_event_q   <= hit_grant;
    end
  end

  assign pages_dirty = pages_dirty_q;
  assign evt_hit     = hit_event_q;

`ifndef SYNTHESIS
  // Protocol checks: a message that the state does not expect is an error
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
      for (int p = 0; p < PARTS; p++)
        if (rel_q[p])
          assert (client_granted_q[p])
            else $error("pg_rel from partition %0d, which holds no grant", p);
      if (fetch_done)
        assert (fetch_busy_q && !fetch_valid_q)
          else $error("fetch done with no fetch open");
      if (wb_read_done)
        assert (wb_reading_q && !wb_valid_q)
          else $error("write-back read done with no write-back reading");
      if (wb_done)
        assert (wb_busy_q && !wb_reading_q)
          else $error("write-back response with no write-back open");
    end
  end
`endif

endmodule

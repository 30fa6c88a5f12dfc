// Update ingress: port buffer, parity check, steering and credit hops.
//
// The FTL's records land in a two-entry skid buffer, which lets upd_ready come
// from a register without losing a record. The head record is checked for
// parity and sent to partition segment[1:0] through a register hop into the
// corridor across from that partition, as long as we hold one of its eight
// credits. A bad record is captured instead, the buffer is emptied and ingress
// stays stopped until software clears the error.
module mub_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  // FTL port
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_data,

  // NW partition pins
  output logic        nw_in_valid,
  output logic [63:0] nw_in_data,
  input  logic        nw_in_credit,

  // NE partition pins
  output logic        ne_in_valid,
  output logic [63:0] ne_in_data,
  input  logic        ne_in_credit,

  // SW partition pins
  output logic        sw_in_valid,
  output logic [63:0] sw_in_data,
  input  logic        sw_in_credit,

  // SE partition pins
  output logic        se_in_valid,
  output logic [63:0] se_in_data,
  input  logic        se_in_credit,

  // stop conditions
  input  logic        flush_busy,
  input  logic        axi_halt,

  // parity error
  input  logic        parity_clear,
  output logic        parity_error,
  output logic        parity_event,
  output logic [63:0] parity_record,

  // status and counter event
  output logic        record_kept,
  output logic        empty,
  output logic        drained
);

  localparam int         PARTS   = 4;
  localparam logic [3:0] CREDITS = 4'd8;

  // skid buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        take;

  assign take = upd_valid & upd_ready;

  // steering decision
  logic [1:0]       target;
  logic             parity_bad;
  logic [PARTS-1:0] credit_available;
  logic             pop;
  logic             send;
  logic             reject;

  assign target     = head_data[43:42];
  assign parity_bad = ^head_data;
  assign pop        = head_valid & ~parity_error & credit_available[target];
  assign send       = pop & ~parity_bad;
  assign reject     = pop & parity_bad;

  // A rejected record waits for a credit of its partition like a good one,
  // which keeps parity out of the pop path. On reject the whole buffer is
  // dropped, together with a record taken at the same edge.
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;
  logic parity_error_next;
  logic ready_next;

  assign head_free         = ~head_valid | pop;
  assign head_valid_next   = ~reject & (spare_valid | take | ~head_free);
  assign spare_valid_next  = ~head_free & (spare_valid | take);
  assign parity_error_next = reject | (parity_error & ~parity_clear);
  assign ready_next        = ~(head_valid_next & spare_valid_next) & ~parity_error_next & ~flush_busy & ~axi_halt;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      spare_valid  <= spare_valid_next;
      parity_error <= parity_error_next;
    end
  end

  // upd_ready takes its reset one edge ahead of the rest, so that no record is
  // taken at the edge where the buffer is cleared, and the first record after
  // reset lands at the first edge where the buffer runs again
  always_ff @(posedge clk) begin
    if (rst_port)
      upd_ready <= 1'b0;
    else
      upd_ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (head_free & spare_valid)
      head_data <= spare_data;
    else if (head_free & take)
      head_data <= upd_data;
  end

  always_ff @(posedge clk) begin
    if (take)
      spare_data <= upd_data;
  end

  // credits
  logic [PARTS-1:0]      sent;
  logic [PARTS-1:0]      credit_return;
  logic [PARTS-1:0][3:0] credit_count;
  logic [PARTS-1:0][3:0] credit_count_next;

  for (genvar p = 0; p < PARTS; p++) begin : g_credit
    assign sent[p]              = send & (target == 2'(p));
    assign credit_count_next[p] = credit_count[p] - {3'd0, sent[p]} + {3'd0, credit_return[p]};

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[p]     <= CREDITS;
        credit_available[p] <= 1'b1;
      end else begin
        credit_count[p]     <= credit_count_next[p];
        credit_available[p] <= credit_count_next[p] != 4'd0;
      end
    end
  end

  // steering register
  logic [PARTS-1:0] steer_valid;
  logic [63:0]      steer_data;

  always_ff @(posedge clk) begin
    if (rst)
      steer_valid <= '0;
    else
      steer_valid <= sent;
  end

  always_ff @(posedge clk) begin
    if (send)
      steer_data <= head_data;
  end

  // corridor hops
  mub_ingress_hop u_hop_nw (
    .clk           (clk),
    .rst           (rst),
    .send_valid    (steer_valid[0]),
    .send_data     (steer_data),
    .credit_return (credit_return[0]),
    .in_valid      (nw_in_valid),
    .in_data       (nw_in_data),
    .in_credit     (nw_in_credit)
  );

  mub_ingress_hop u_hop_ne (
    .clk           (clk),
    .rst           (rst),
    .send_valid    (steer_valid[1]),
    .send_data     (steer_data),
    .credit_return (credit_return[1]),
    .in_valid      (ne_in_valid),
    .in_data       (ne_in_data),
    .in_credit     (ne_in_credit)
  );

  mub_ingress_hop u_hop_sw (
    .clk           (clk),
    .rst           (rst),
    .send_valid    (steer_valid[2]),
    .send_data     (steer_data),
    .credit_return (credit_return[2]),
    .in_valid      (sw_in_valid),
    .in_data       (sw_in_data),
    .in_credit     (sw_in_credit)
  );

  mub_ingress_hop u_hop_se (
    .clk           (clk),
    .rst           (rst),
    .send_valid    (steer_valid[3]),
    .send_data     (steer_data),
    .credit_return (credit_return[3]),
    .in_valid      (se_in_valid),
    .in_data       (se_in_data),
    .in_credit     (se_in_credit)
  );

  // parity capture
  always_ff @(posedge clk) begin
    if (rst)
      parity_record <= '0;
    else if (reject)
      parity_record <= head_data;
  end

  // status and events
  logic all_credits_home;

  always_comb begin
    all_credits_home = 1'b1;
    for (int p = 0; p < PARTS; p++)
      all_credits_home = all_credits_home & (credit_count[p] == CREDITS);
  end

  // drained also needs upd_ready low, so that no record can slip in after the
  // flush sequencer has seen it
  always_ff @(posedge clk) begin
    if (rst) begin
      record_kept  <= 1'b0;
      parity_event <= 1'b0;
      empty        <= 1'b1;
      drained      <= 1'b0;
    end else begin
      record_kept  <= send;
      parity_event <= reject;
      empty        <= ~head_valid & ~spare_valid & all_credits_home;
      drained      <= ~head_valid & ~spare_valid & all_credits_home & ~upd_ready;
    end
  end

endmodule

// Update ingress: port buffer, parity check, steering and credit hops.
//
// The FTL's records land in a two-entry buffer, which lets upd_ready come from
// a register without losing a record. The head record is checked for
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

  // Two-entry buffer. The entry under the write pointer is free whenever
  // upd_ready is 1, so it loads upd_data on upd_ready alone and the port's
  // data path sees no logic of ours. Only the valid bits and the pointer
  // depend on upd_valid.
  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry_data;
  logic             write_pointer;
  logic             read_pointer;
  logic             take;
  logic             head_valid;
  logic [63:0]      head_data;

  assign take       = upd_valid & upd_ready;
  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (upd_ready & (write_pointer == 1'(i)))
        entry_data[i] <= upd_data;
    end
  end

  // steering decision
  logic [1:0]       target;
  logic             parity_bad;
  logic [PARTS-1:0] credit_available;
  logic             pop;
  logic             send;
  logic             reject;

  // Parity and the credit lookup are worked out for both entries ahead of the
  // read pointer, to keep the pointer's large fanout out of the pop and
  // reject paths.
  logic [1:0] entry_credit;
  logic [1:0] entry_parity_bad;

  for (genvar i = 0; i < 2; i++) begin : g_lookup
    assign entry_credit[i]     = credit_available[entry_data[i][43:42]];
    assign entry_parity_bad[i] = ^entry_data[i];
  end

  assign target     = head_data[43:42];
  assign parity_bad = entry_parity_bad[read_pointer];
  assign pop        = head_valid & ~parity_error & entry_credit[read_pointer];
  assign send       = pop & ~parity_bad;
  assign reject     = pop & parity_bad;

  // A rejected record waits for a credit of its partition like a good one and
  // spends it, which keeps parity out of the pop path and the credit counters.
  // The credit is refunded from the steering register one cycle later. On
  // reject the whole buffer is dropped, together with a record taken at the
  // same edge.
  logic [1:0] entry_valid_next;
  logic       parity_error_next;
  logic       ready_next;

  for (genvar i = 0; i < 2; i++) begin : g_valid
    assign entry_valid_next[i] = ~reject & ((entry_valid[i] & ~(pop & (read_pointer == 1'(i)))) | (take & (write_pointer == 1'(i))));
  end

  assign parity_error_next = reject | (parity_error & ~parity_clear);
  assign ready_next        = ~(&entry_valid_next) & ~parity_error_next & ~flush_busy & ~axi_halt;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (reject) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      parity_error <= 1'b0;
    end else begin
      entry_valid  <= entry_valid_next;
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

  // Credits. Returns and refunds are added first, so that the late spent
  // signal only selects between two precomputed counts.
  logic [PARTS-1:0]      spent;
  logic [PARTS-1:0]      refund;
  logic [PARTS-1:0]      credit_return;
  logic [PARTS-1:0][3:0] credit_count;
  logic [PARTS-1:0][3:0] credit_base;
  logic [PARTS-1:0][3:0] credit_less;
  logic [63:0]           steer_data;

  for (genvar p = 0; p < PARTS; p++) begin : g_credit
    assign spent[p]       = pop & (target == 2'(p));
    assign refund[p]      = parity_event & (steer_data[43:42] == 2'(p));
    assign credit_base[p] = credit_count[p] + {3'd0, credit_return[p]} + {3'd0, refund[p]};
    assign credit_less[p] = credit_base[p] - 4'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[p]     <= CREDITS;
        credit_available[p] <= 1'b1;
      end else if (spent[p]) begin
        credit_count[p]     <= credit_less[p];
        credit_available[p] <= credit_less[p] != 4'd0;
      end else begin
        credit_count[p]     <= credit_base[p];
        credit_available[p] <= credit_base[p] != 4'd0;
      end
    end
  end

  // steering register, which also holds a rejected record until it is captured
  logic [PARTS-1:0] steer_valid;

  always_ff @(posedge clk) begin
    if (rst)
      steer_valid <= '0;
    else
      steer_valid <= spent & {PARTS{~parity_bad}};
  end

  always_ff @(posedge clk) begin
    if (pop)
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
    else if (parity_event)
      parity_record <= steer_data;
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
      empty        <= ~(|entry_valid) & all_credits_home;
      drained      <= ~(|entry_valid) & all_credits_home & ~upd_ready;
    end
  end

endmodule

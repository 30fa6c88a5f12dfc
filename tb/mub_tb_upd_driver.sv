`timescale 1ns/1ps

// FTL side of the upd_ stream, which after a parity error resends from the bad
// record, corrected, in the original order
module mub_tb_upd_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [63:0] upd_data,
  output logic        kept_valid,
  output logic [63:0] kept_record
);

  // Settings, written by the testbench
  int offer_pct = 100;
  logic swap_when_stalled = 0;

  // State and results, read by the testbench
  logic [63:0] queue [$];
  int errors = 0;
  longint taken_count = 0;
  int kept_count = 0;
  int lost_count = 0;
  logic in_error = 0;
  logic [63:0] bad_record = 0;
  int kept_before_bad = 0;
  logic [63:0] discarded [$];
  longint first_take_cycle = -1;
  longint cycle = 0;

  int unsigned rng = 32'h0BAD_5EED;
  int offered_index = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t upd_driver: %s", $realtime, message);
  endfunction

  function automatic logic parity_good(input logic [63:0] data);
    return ^data == 1'b0;
  endfunction

  function automatic void push(input logic [63:0] data);
    queue.push_back(data);
  endfunction

  function automatic logic drained();
    return queue.size() == 0 && !in_error;
  endfunction

  function automatic logic bad_ahead(input int count);
    for (int index = 0; index < count && index < queue.size(); index++)
      if (!parity_good(queue[index]))
        return 1;
    return 0;
  endfunction

  // Software has cleared the parity error: resend from the bad record, corrected
  function automatic void resend();
    logic [63:0] replay [$];
    replay.push_back(bad_record ^ 64'h8000_0000_0000_0000);
    foreach (discarded[index])
      replay.push_back(discarded[index]);
    queue = {replay, queue};
    discarded.delete();
    in_error = 0;
    offered_index = 0;
  endfunction

  function automatic void drop_queue();
    queue.delete();
    discarded.delete();
    offered_index = 0;
  endfunction

  initial begin
    upd_valid = 0;
    upd_data = 0;
    kept_valid = 0;
    kept_record = 0;
  end

  always @(posedge clk) begin
    logic [63:0] data;
    cycle++;
    kept_valid <= 0;

    // Transfer at this edge
    if (upd_valid && upd_ready) begin
      data = upd_data;
      queue.delete(offered_index);
      offered_index = 0;
      taken_count++;
      if (first_take_cycle < 0)
        first_take_cycle = cycle;
      if (!rst_n) begin
        lost_count++;
      end else if (in_error) begin
        discarded.push_back(data);
        if (discarded.size() > 2)
          fail($sformatf("%0d records taken after the bad record, at most two allowed", discarded.size()));
      end else if (!parity_good(data)) begin
        in_error = 1;
        bad_record = data;
        kept_before_bad = kept_count;
        discarded.delete();
      end else begin
        kept_valid <= 1;
        kept_record <= data;
        kept_count++;
      end
    end

    if (!rst_n) begin
      kept_count = 0;
      in_error = 0;
      discarded.delete();
    end

    // Next offer; the record may change while upd_ready is low
    if (queue.size() > 0 && (next_random() % 100) < offer_pct) begin
      if (swap_when_stalled && !upd_ready && queue.size() > 1 && next_random()[0])
        offered_index = 1;
      else
        offered_index = 0;
      upd_valid <= 1;
      upd_data <= queue[offered_index];
    end else begin
      offered_index = 0;
      upd_valid <= 0;
      upd_data <= {next_random(), next_random()};
    end
  end

endmodule

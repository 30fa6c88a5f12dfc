`timescale 1ns/1ps

// Flush timing at the ports of one mub_part, bound into every instance
module part_flush_check (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_flush,
  input  logic pg_req,
  input  logic pg_gnt,
  input  logic pg_rel,
  input  logic sts_idle,
  input  logic sts_flushed
);

  // Edge 0 is the edge that samples a port high (or low, for a fall)
  localparam int RELEASE_TO_FLUSHED = 5;
  localparam int FLUSH_TO_FLUSHED = 2;
  localparam int FLUSH_LOW_TO_LOW = 2;

  string name;

  int errors = 0;
  int flushes = 0;
  int merged_checked = 0;
  int empty_checked = 0;
  int cut_short = 0;
  int falls_checked = 0;

  longint edges = 0;
  longint low_edges = 0;
  logic   armed = 0;
  logic   owned = 0;
  logic   idle_seen = 0;
  logic   flush_before = 0;
  logic   idle_before = 0;
  logic   flushed_before = 0;
  logic   in_flush = 0;
  logic   flushed_seen = 0;
  logic   in_fall = 0;
  logic   stray_reported = 0;
  longint flush_edge = 0;
  longint fall_edge = 0;
  longint release_edge = -1000;

  initial name = $sformatf("%m");

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t part_flush_check %s: %s", $realtime, name, message);
  endfunction

  // The flush had records to merge when the partition released a page at or
  // after two edges before cfg_flush was sampled high. We judge this from
  // pg_rel alone, because a merge that released its page at edge F - 2 or
  // F - 1 still holds its buffer at F and finishes five edges after that
  // release, so both rules then agree on max(F + 2, last release + 5).
  function automatic void judge_rise();
    longint expected;
    logic   merged;
    merged = release_edge + RELEASE_TO_FLUSHED > flush_edge + FLUSH_TO_FLUSHED;
    expected = merged ? release_edge + RELEASE_TO_FLUSHED : flush_edge + FLUSH_TO_FLUSHED;
    if (edges != expected) begin
      if (merged)
        fail($sformatf("sts_flushed rose %0d edges after the last pg_rel, expected %0d",
                       edges - release_edge, RELEASE_TO_FLUSHED));
      else
        fail($sformatf("empty partition: sts_flushed rose %0d edges after cfg_flush, expected %0d",
                       edges - flush_edge, FLUSH_TO_FLUSHED));
    end
    else if (merged && (!sts_idle || idle_before))
      fail($sformatf("sts_flushed rose at edge %0d after the last pg_rel, but sts_idle %s",
                     RELEASE_TO_FLUSHED, idle_before ? "was already 1" : "did not rise with it"));
    else if (!merged && idle_seen && !sts_idle)
      fail("empty partition: sts_flushed rose while sts_idle is 0");
    else if (merged)
      merged_checked++;
    else
      empty_checked++;
  endfunction

  always @(posedge clk) begin
    edges++;

    if (!rst_n) begin
      if (in_flush)
        cut_short++;
      armed = 0;
      owned = 0;
      idle_seen = 0;
      in_flush = 0;
      flushed_seen = 0;
      in_fall = 0;
      low_edges = 0;
      release_edge = -1000;
    end
    else begin

      // one release for each grant
      if (pg_gnt) begin
        if (owned || !pg_req)
          fail(owned ? "pg_gnt while a page is owned" : "pg_gnt without pg_req");
        owned = 1;
      end
      if (pg_rel) begin
        if (!owned)
          fail("pg_rel while no page is owned");
        owned = 0;
        release_edge = edges;
        if (flushed_seen && cfg_flush)
          fail("pg_rel after sts_flushed rose, with cfg_flush still high");
      end

      // rise of cfg_flush
      if (armed && cfg_flush && !flush_before) begin
        flushes++;
        in_flush = 1;
        flushed_seen = 0;
        stray_reported = 0;
        flush_edge = edges;
      end

      // rise of sts_flushed
      if (in_flush && sts_flushed && !flushed_before) begin
        judge_rise();
        in_flush = 0;
        flushed_seen = 1;
      end
      else if (flushed_seen && cfg_flush && !sts_flushed)
        fail("sts_flushed fell while cfg_flush is high");

      // sts_flushed with cfg_flush low
      low_edges = cfg_flush ? 0 : low_edges + 1;
      if (low_edges > FLUSH_LOW_TO_LOW && sts_flushed && !in_fall && !stray_reported) begin
        fail($sformatf("sts_flushed is 1 with cfg_flush low for %0d edges", low_edges));
        stray_reported = 1;
      end

      // fall of cfg_flush after a completed flush
      if (flushed_seen && !cfg_flush && flush_before) begin
        in_fall = 1;
        flushed_seen = 0;
        fall_edge = edges;
      end
      if (in_fall) begin
        if (edges < fall_edge + FLUSH_LOW_TO_LOW && !sts_flushed) begin
          fail($sformatf("sts_flushed fell %0d edges after cfg_flush, expected %0d",
                         edges - fall_edge, FLUSH_LOW_TO_LOW));
          in_fall = 0;
        end
        else if (edges == fall_edge + FLUSH_LOW_TO_LOW) begin
          if (sts_flushed) begin
            fail($sformatf("sts_flushed still 1 %0d edges after cfg_flush fell", FLUSH_LOW_TO_LOW));
            stray_reported = 1;
          end
          else
            falls_checked++;
          in_fall = 0;
        end
      end

      // A flush that cfg_flush or rst_n ends before sts_flushed rises is not
      // judged. The top lowers cfg_flush that early only in its own reset,
      // which reaches rst_n here a few edges later.
      if (in_flush && !cfg_flush) begin
        in_flush = 0;
        cut_short++;
      end

      if (sts_idle)
        idle_seen = 1;
      if (!cfg_flush)
        armed = 1;
    end

    flush_before = cfg_flush;
    idle_before = sts_idle;
    flushed_before = sts_flushed;
  end

  final begin
    if (in_flush)
      fail("the run ended before sts_flushed rose");
    $display("part_flush_check %s: %0d flushes, %0d with records, %0d empty, %0d cut short, %0d falls, %0d errors",
             name, flushes, merged_checked, empty_checked, cut_short, falls_checked, errors);
  end

endmodule

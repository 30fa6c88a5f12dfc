`timescale 1ns/1ps

// Source and checker of the 288-bit pass-through bus, where a beat sampled at
// edge k must leave exactly once and reach the next block at edge k + 2
module mub_tb_bus_check (
  input  logic         clk,
  output logic         dma_in_valid,
  output logic [287:0] dma_in_data,
  input  logic         dma_out_valid,
  input  logic [287:0] dma_out_data
);

  // 0 idle, 1 random beats at beat_pct, 2 bursts of 1 to 4 beats with gaps of 0 to 5
  int mode = 0;
  int beat_pct = 50;

  int errors = 0;
  longint beats_in = 0;
  longint beats_out = 0;

  int unsigned  rng = 32'h0D0A_0B0C;
  longint       edges = 0;
  logic         sampled_valid [2];
  logic [287:0] sampled_data [2];
  logic         have_last = 0;
  logic [287:0] last_beat;
  int           burst_left = 0;
  int           gap_left = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t bus_check: %s", $realtime, message);
  endfunction

  initial begin
    dma_in_valid = 0;
    dma_in_data = 0;
    sampled_valid[0] = 0;
    sampled_valid[1] = 0;
  end

  always @(posedge clk) begin
    logic [287:0] data;
    logic beat;
    edges++;

    // Output now shows what the input held two edges ago
    if (edges >= 3) begin
      if (dma_out_valid != sampled_valid[1])
        fail($sformatf("dma_out_valid %0d, expected %0d", dma_out_valid, sampled_valid[1]));
      else if (dma_out_valid) begin
        beats_out++;
        if (dma_out_data != sampled_data[1])
          fail("dma_out_data differs from the beat taken two edges earlier");
      end else if (have_last && dma_out_data != last_beat)
        fail("dma_out_data changed between beats");
      if (sampled_valid[1]) begin
        have_last = 1;
        last_beat = sampled_data[1];
      end
    end
    sampled_valid[1] = sampled_valid[0];
    sampled_data[1] = sampled_data[0];
    sampled_valid[0] = dma_in_valid;
    sampled_data[0] = dma_in_data;
    if (dma_in_valid)
      beats_in++;

    // Next beat
    case (mode)
      1: beat = (next_random() % 100) < beat_pct;
      2: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = 1 + next_random() % 4;
          gap_left = next_random() % 6;
        end
        if (burst_left > 0) begin
          beat = 1;
          burst_left--;
        end else begin
          beat = 0;
          gap_left--;
        end
      end
      default: beat = 0;
    endcase
    for (int word = 0; word < 9; word++)
      data[32*word +: 32] = next_random();
    dma_in_valid <= beat;
    dma_in_data <= data;
  end

endmodule

// Two pass-through stages of the host DMA write-data bus
module mub_dma_pipe (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         dma_in_valid,
  input  logic [287:0] dma_in_data,
  output logic         dma_out_valid,
  output logic [287:0] dma_out_data
);

  // The valid flops run on the free clock and have no reset, so every beat
  // leaves exactly once and rst_n never drops a beat of the host DMA path.
  // Only the wide data flops sit behind a gate, opened by the incoming valid.

  // stage 1
  logic         stage1_valid;
  logic [287:0] stage1_data;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    stage1_valid <= dma_in_valid;
  end

  mub_icg u_icg_stage1 (
    .clk         (clk),
    .enable      (dma_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= dma_in_data;
  end

  // stage 2
  logic         stage2_valid;
  logic [287:0] stage2_data;
  logic         stage2_clk;

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
  end

  mub_icg u_icg_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign dma_out_valid = stage2_valid;
  assign dma_out_data  = stage2_data;

endmodule

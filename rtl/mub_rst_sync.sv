// Reset synchronizer: samples an asynchronous active-low reset into a
// synchronous active-high reset two edges later. Scan flops of the kit have
// no asynchronous reset, so the reset is synchronous everywhere.
module mub_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
  end

  assign rst_sync = ~stage2_n;

endmodule

// Reset synchronizer with asynchronous assertion: an active-low reset sets
// the active-high output at once, also while the clock is stopped, and
// releases it on the second edge that samples the reset high. It serves
// registers that must stop before the clock has sampled the reset. These
// flops have no scan twin in the kit and stay out of the scan chains.
module mub_rst_sync_clear (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_clear
);

  logic stage1_n;
  logic stage2_n;

  // The same pin also feeds a synchronous-reset synchronizer elsewhere.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign rst_clear = ~stage2_n;

endmodule

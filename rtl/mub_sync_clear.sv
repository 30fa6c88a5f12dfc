// Two-flop synchronizer with an asynchronous clear. The clear must be
// released only while the input is low, so that release never meets a
// changing input.
module mub_sync_clear (
  input  logic clk,
  input  logic clear,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule

// Ingress corridor registers across from one partition's input pins
module mub_ingress_hop (
  input  logic        clk,
  input  logic        rst,

  // from the steering stage
  input  logic        send_valid,
  input  logic [63:0] send_data,
  output logic        credit_return,

  // partition pins
  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        in_credit
);

  // record hop
  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= send_valid;
  end

  always_ff @(posedge clk) begin
    if (send_valid)
      in_data <= send_data;
  end

  // credit return
  always_ff @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= in_credit;
  end

endmodule

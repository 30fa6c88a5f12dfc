// XOR2 cell for the ingress parity trees (synth_keep_top.tcl)
module \$_XOR_ (input A, input B, output Y);
  XOR2x1_ASAP7_75t_R _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module cells_slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  XOR2x1_ASAP7_75t_SL u_xor (.A(n1), .B(a), .Y(n2));
  INVx2_ASAP7_75t_R u_inv (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule

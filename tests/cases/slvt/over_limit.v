// Three SLVT cells of ten, one tap and one macro: 30% SLVT, over the limit.
module over_limit (input a, output y);
  wire [8:0] n;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n[1]), .B(a), .Y(n[2]));
  INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u8 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_L u9 (.A(n[8]), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  fakeram_256x64 ram0 ();
endmodule
